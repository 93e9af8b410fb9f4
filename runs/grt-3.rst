Global route on the four-row via stacks
=======================================

Input: the database of run cts-4 (placement of commit 9315881, clock trees of commit
90643c0), the global-route stage of this commit, 8 threads.

With the M5 to M8 stacks limited to four rows, the M6 pads that had closed the column at
x = 155 um over bank 0 lane 3 are gone, and FastRoute needed five rounds of rip-up. The
router itself took 75 seconds (65 to 77 minutes in runs grt-1 and grt-2), and the whole
stage with repair and antenna check took 16 minutes.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1548494        360095           23.25%             0 /  0 /  0
   M3             1774183        509832           28.74%             0 /  0 /  0
   M4             1631831        353174           21.64%             0 /  0 /  0
   M5             1835077        345901           18.85%             0 /  0 /  0
   M6             2072309        520150           25.10%             0 /  0 /  0
   M7             1842659        103617            5.62%             0 /  0 /  0
   Total         10704553       2192769           20.48%             0 /  0 /  0
   data mover band 147.1 to 200.5 um: overflow 0 of 0

The first attempt of this run stopped with "11 overflowing edges" although the router's
table above showed none. The router writes its edge report only when an edge overflows,
so the stage had read the report left by run grt-2. The stage now deletes the report
first, takes the total from the last Total row of the router's own table, and stops when
that row is missing.

The congestion map (``grt-3-congestion.png``) shows the spine between the macro tiers as
the busiest region, densest where the data mover band crosses it in the central gap.

Repair on global-route parasitics inserted 274 buffers for 178 slew misses, resized 293
cells, and inserted 487 hold buffers. The stage's reports, with scan_en free as in the
flow's constraints:

.. code-block:: text

   worst slack max -19.2
   worst slack min -1.6
   tns max -115.8

Every one of the five worst setup paths of each group starts at scan_en and ends at a
macro clock gate's SE pin or a register's scan enable. The sign-off modes hold scan_en
constant (0 in func and bist, 1 in shift), so none of these paths is timed at sign-off.
The functional paths' own worst slack at this stage was not reported separately.
