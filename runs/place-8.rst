Fifth pass: placement with the allocator cluster spread, clock tree, first global route
=======================================================================================

Input: the synthesis of the frozen RTL (79,393 cells, unchanged), then the stages of
commit 502d01d from the floorplan on, with the global-route stage of commit 7859daf for
grt-8; 4 threads to placement, 8 for the clock tree and global route.

The outline is now 6,488 sites by 808 rows (core 350.352 x 218.16 um), 52.0% of the
cells, taps and macros that signoff-4 measured. The rest of the pass aims at the misses
of signoff-4: the router's cluster of markers among the slot allocator's bitmap logic,
the macro clock advance, hold at the dm_in flops, reset removal in shift mode and the
slew of long nets.

The allocator cluster
---------------------

route-4 and route-5 left their last markers at x 270 to 300 um, y 100 to 140 um. On
place-7 the 10 um tiles there held 16 to 17 signal pins per um2 at a cell density of
about 0.5, against 14 to 15 in the busiest tiles elsewhere, so the problem is pins and
wires rather than area. Three trials on place-7's database, each read in an own session
and not kept:

.. code-block:: text

   trial                                        tiles over 16 pins/um2   worst tile
   place-7 as it was                             6                        17.2
   2-site padding of their cells, legalised       5                        17.0 (cells moved 1.8 um at most)
   partial blockage at 35% over the box           0 in the box             28.2 at its west edge
   placement with -routability_use_grt            2                        17.4 (inflation 8.8% against 4.2%)

The blockage only moved the cluster against its edges. The global router's congestion
spread it best, and took placement from 19 to 31 minutes on that floorplan. The stage
now uses it, and also marks the cells of every tile over 16 pins per um2 with a database
property, so that each later legalisation keeps two empty sites beside them
(``flow/padding.tcl``).

Results
-------

.. code-block:: text

   place-8    cells 11,373.4 um2, taps 351.2, macros 26,685.1, core 76,432.8
              utilization 50.25%, WNS 0.0 ps, TNS 0.0 ps (place-7: -20.3, -26.1)
              routability inflation 3.08%; 5 pin-dense tiles, 2,181 cells padded
              routing estimate: 602 overflowing edges after five rounds (place-7: 689)
              worst tile 17.2 signal pins per um2, at x 310 to 320 um, y 130 to 140 um
   scan       16 chains of 788 or 789 flops, one lockup latch; floorplan check passes
   cts-8      clk skew 22.9 ps SS, 16.9 ps FF; reg_clk 42.5 ps SS, 9.2 ps FF
              macro advance at FF 43.6 to 53.2 ps (aim 42 to 54; cts-7: 29.3 to 39.4)
              2,344 slew buffers, 3,095 hold buffers (cts-7: 2,090)
              setup -99.1 to +15.2 ps, hold -91.6 to +10.0 ps (placement estimates)

On the new floorplan the router-driven placement inflated only 3.08%, and five tiles
stayed over the limit, against two in the trial. Whether the padding and the lower
density are enough will show in the detailed route.

The larger macro advance first cost setup at the metadata macros' clock-gate enables
(-99.1 ps), which sizing and threshold swaps closed. The hold buffers grew by about a
thousand, mostly from the dm_in margin of 25 ps (15 before).

grt-7: stopped at the buffer limit
----------------------------------

The global route itself left no overflow. The stage then repaired reset removal in
shift mode, new in this pass, over every shift-mode endpoint to a margin of 30 ps. Only
four endpoints, the reset synchronizers' asynchronous pins, were below zero (-13.7 ps),
but 14,957 scan paths were below 30 ps, and the repair inserted 1,046 buffers on them
before it stopped the stage:

.. code-block:: text

   [INFO RSZ-0046] Found 14957 endpoints with hold violations.
       final |       0 |    1046 |            0 |    +0.2% |  13.153 |   0.000 | u_issue.sqa_data[63]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The repair now sees only the paths from ``rst_n`` and ``reg_rst_n``: every other input
and every register is a false path for hold while it runs, and the exceptions are
removed after it. A trial on cts-8's database took 8 buffers for the four endpoints
(-22.3 to +34.6 ps on placement estimates). The procedure lives in the mode procedures
that every stage loads, and only the global-route and ECO repair stages call it, so the
earlier stages were not run again for this change; their stamps were renewed by hand.

grt-8
-----

With the removal repair restricted, the stage ran through in 49 minutes (grt-6: 73).

.. code-block:: text

   global route        0 overflow (0 in the data mover band)
   electrical repair   1,673 buffers on 960 nets, repeaters on wires over 120 um
   functional repair   setup -147.9 to +15.0 ps on 1,076 endpoints (scan_en at 0),
                       worst at first data bank 1 lane 3 write data; hold 116 buffers
   BIST repair         nothing to repair
   removal in shift    4 endpoints, 7 buffers, -13.7 to +37.0 ps
   own session, sign-off modes' constraints on global-route estimates:
                       func setup +14.6 ps, TNS 0; bist setup +16.1 ps; hold +10.0 ps

grt-6 had left func at -32.4 ps, because its setup repair worked on scan_en paths; the
repair of commit 8b42874, which holds scan_en at 0 for setup, now closes it in the stage.
The congestion map (``grt-8-congestion.png``) still has its darkest area right of centre
at the top of the spine, broader and lighter than grt-6's. The stage's own closing report
(``7_slack.rpt``) times with scan_en free and so reads the scan-enable paths at the
functional period (-426 ps); the own session above is the figure that counts.
