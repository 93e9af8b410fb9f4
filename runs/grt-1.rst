Global route of the clock-tree database
=======================================

Input: the database of run cts-3, 8 threads, FastRoute with 50 rounds of rip-up at most.

The first attempt kept a quarter of every layer back, as at placement, and the clock nets
kept the tree's double-spacing rule. It was stopped after about ten rounds, some 40 minutes in. The
second gave M5 to M7 part of their reserve back and was stopped after 20 rounds in 34
minutes, at two minutes a round. A side run of ten rounds on 4 threads showed why the
rounds slowed: after each ten the router drops the rule of one clock net and starts ten
more (``GRT-0273 Disabled NDR (to reduce congestion) for net: clknet_0_clk_root``).
Another side run, without the rule and with M5 to M7 at 0.15 and 0.1, left 839 edges
over after ten rounds (2,031 after five at placement), all of them horizontal and almost
all on M6:

.. code-block:: text

   M2             1224197        344402           28.13%             2 /  0 / 41
   M4             1329626        408285           30.71%             4 /  0 / 91
   M6             1803016        473299           26.25%             6 /  0 / 706
   Total          9765586       2360153           24.17%            13 /  0 / 839

Over both macro tiers M6 is the only east-west layer, since the macros block M1 to M4 and
M5 and M7 run north-south. The overflow sat in the columns at x = 150 to 160 um and 190
to 200 um, the two edges of the data mover band, where the spine's east-west traffic
meets the station slices and the macro columns beside the gap. The CUGR router, tried
once on the same database, left 29,270 units of overflow and was not pursued.

The stage then took the tree's rule off every clock net and set the adjustments to 0.15,
0.2, 0.1, 0.1, 0, 0.05 on M2 to M7 (run grt-1, the stage of commit 2f7a529 with M2 and M4
at 0.15 and 0.1). Fifty rounds took 77 minutes and left 21 edges over by
one, every one on M6 in the gcell column at x = 155.04 um over the north-west central
macro (bank 0 lane 3), from y = 135 to 211 um:

.. code-block:: text

   M6             2032799        443174           21.80%             1 /  0 / 21
   Total         10473931       2365697           22.59%             1 /  0 / 21
   data mover band 147.1 to 200.5 um: overflow 21 of 21

The stage stops on any overflow, so detailed routing was not started. An incremental
reroute of the 128 nets through those edges from the saved database did nothing, because
the router's usage map is not kept in the database (``GRT-0009 rerouting 0 nets``).

A second run (grt-2) with M2 at 0.1 and M4 at 0.05 gave the spine more of its east-west
tracks, so that traffic could leave the tier. Fifty rounds took 65 minutes and left 11
edges over by one, in the same column and tier:

.. code-block:: text

   M6             2032799        421236           20.72%             1 /  0 / 11
   Total         10661482       2353900           22.08%             1 /  0 / 11

The column at x = 155.04 um lies on the centre line of bank 0 lane 3, where the band's
only M5 strap pair of that macro runs and meets the M8 mesh. The router's resource table
shows no reduction on M6. The grid database shows why the column is short all the same:
each of the 67 crossings of that pair with an M8 strap is a full stack of cuts under the
1.6 um strap, which leaves an M6 pad 1.536 um tall:

.. code-block:: text

   M6 box 155.457 210.992 155.511 212.528      (full stack, 20 rows of cuts)
   M6 box 155.457 211.616 155.511 211.904      (with -max_rows 4)

So about half of the column's M6 height is taken by supply pads. The grid stage now limits
the M5-to-M8 stacks to four rows of cuts. The south tier's central macro column, with the
same straps but no nexus traffic through its tier, showed no overflow. Detailed routing has
still not been started. With the new grid (commit 9315881, a CI run in a clean clone) the
placement stage's five-round estimate fell from 2,031 overflow edges to 519, and placed
setup closed (WNS 0.0 ps against -13.1 ps); the clock trees and global route have not been
run on it yet.
