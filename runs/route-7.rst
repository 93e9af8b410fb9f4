Sixth pass: clock trees, global route and detailed route (cts-9, grt-9, route-7)
==============================================================================

Input: place-9 (runs/place-9.rst), then the stages of branch rel as merged at
commit eb889f7: the tree aimed at 44 to 54 ps of macro advance and reg_clk 20 ps behind
clk, the global-route stage as in the fifth pass, and one detailed route of eleven
passes (``FIRST_ROUTE=single``) on 14 threads.

cts-9
-----

.. code-block:: text

   clk      slow  mean 504.7 ps  skew 45.8 ps      fast  mean 303.4 ps  skew 35.8 ps
   reg_clk  slow  mean 543.2 ps  skew 40.4 ps      fast  mean 297.7 ps  skew 11.2 ps
   macro advance at FF 44.0 to 52.4 ps (aim 44 to 54), on placement parasitics
   2,825 slew buffers, setup +15.1 ps with scan_en at 0, 2,959 hold buffers
   24 minutes at 8 threads

The clk skew is twice cts-8's (22.9 ps SS). Which flops are the latest was not looked
at; the status slot registers, now held at the west pins 175 um from the tree's root,
are a candidate.

grt-9 and the allocator cluster
-------------------------------

The stage routed without overflow (0 in the data mover band), repaired slew with 1,443
buffers, func setup to +15.2 ps with scan_en at 0, hold to +10.0 ps with 119 buffers and
shift-mode reset removal to +32.1 ps with 6 buffers, all on global-route parasitics, in
43 minutes.

``make congestion-map`` routes a database again with the stage's layer adjustments and
writes the GUI's heat maps. On grt-8 and grt-9, in the box where route-6 left 38 of its
41 markers (x 261 to 307 um, y 119 to 129 um):

.. code-block:: text

                                   grt-8 (place-8)     grt-9 (place-9)
   routing usage, mean             86.4%               70.0%
   gcells at 90% or more           366 of 1,377        12 of 1,377
   routing usage, max              100.0%              94.4%
   pin density, max                17.7 pins/um2       13.3 pins/um2
   densest tile of the block       18.2 (x 182-192,    15.4 (x 2-12, y 92-102,
                                   y 92-102)           the status slot registers)
   busiest tiles by usage          x 150-200, y 40-80 (the data mover band over the
                                   south tier), 91.5 to 92.6% in both

The box is no longer a hot spot on the congestion map (runs/grt-9-congestion.png),
and the placement fills the east and west corners (runs/place-9.png).

A second trim of the macro clock advance on the global route's own parasitics was
tried in this stage first (grt-8's routes had read 43.1 to 65.9 ps against the tree
stage's 43.6 to 53.2). It put the delay buffers in, and the next repair_design then
stopped the stage twice:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: groute.tcl, 117 EST-0104

once with the trim routing its buffers incrementally itself, once with their routing
left to the repair's incremental route. The trim is not in the flow, and the stage
times above are of the third start.

route-7
-------

The detailed route reached zero markers in its tenth pass and stopped there, in 73
minutes of the stage (the router's own 69 minutes), against route-6's 41 markers after
eleven passes in 126 minutes:

.. code-block:: text

   pass        1       2       3      4     5    6    7    8    9   10   11
   route-6  43,424   9,997   8,212  1,005  336  259  176  149  117   81   41
   route-7  36,695   6,717   5,022    397   81   40   26   22   22    0

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1359066 um.   (route-6: 1301773 um)
   Total number of vias = 1146024.
   [INFO DRT-0267] cpu time = 11:48:52, elapsed time = 01:08:58, memory = 28558.69 (MB), peak = 36186.84 (MB)

No marker of the later passes was in the allocator box. After the sixth pass the last
40 sat in three spots of the spine's data mover band (x 155, 187 and 200 um, y 115 to
121 um, several of them against VDD and VSS shapes) and one at x 317 um on a
scan-enable tree net, and the stubborn-tiles pass cleared them. The
antenna check found nothing (the kit has no antenna rules). No seam marker came back at
the opened stacks.

eco-7
-----

The threshold-voltage ECO on route-7's own extraction, in the sign-off modes' case
analysis (``make gds FIRST_ROUTE=single ECO_INPUT=build/pnr/8_route.odb``):

.. code-block:: text

   before the ECO, func: setup -20.4 ps, hold -1.7 ps, SLVT 6.74%
   setup round 1: 15 paths, 38 swaps so far
   after the ECO, func: setup 6.6 ps, hold -1.7 ps, SLVT 6.76%
   before the ECO, bist: setup 30.4 ps, hold 2.1 ps, SLVT 6.76%
   ECO: 38 swaps for setup, 0 for hold

   u_regs.nexus_lo[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  336.31  334.61   -1.69 (VIOLATED)

On eco-6 the same timing gave -13.4 ps, as sign-off did. The hold swaps found no cell on
the one failing hold path to slow.

Not yet measured on this layout: electrical on extracted parasitics, the macro clock
advance, and every sign-off check. A whole ``make signoff`` on eco-7 is next.

The sixth pass ran in a working copy whose placement scripts differed from the
committed ones only in comments, two unused settings and an unused procedure (the
corner anchors of the busy bitmap), and whose clock-tree and global-route stages ran
before two comment and argument changes. The databases kept for the next run were
given stamps of the committed scripts without running those stages again. eco-7,
finishing and GDS took 9.5 minutes at 8 threads; the stage times are in
``build/pnr/stage_times.txt``.
