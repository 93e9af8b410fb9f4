Sixth pass: macro clock trim and hold swaps on the routed layout (eco-8)
=======================================================================

Input: route-7 (``8_route.odb``, zero router markers) and its extraction, with the
ECO of commit 2c0802f (``flow/eco.tcl``), through
``make gds FIRST_ROUTE=single ECO_INPUT=build/pnr/8_route.odb``, which commit 5ca6ecc
made the defaults.

Why
---

The whole sign-off of eco-7 (signoff-6, runs/signoff-6.rst) and its own metrics left
two things that a change of flavour can reach without a new route:

.. code-block:: text

   FAIL u_data.g_bank[1].g_lane[0].u_ram.u_macro/clk is 63.7 ps ahead of the mean flop clock at the fast corner, not 40 to 60
   ...
   FAIL u_meta.g_bank[1].u_ram.u_macro/clk is 80.0 ps ahead of the mean flop clock at the fast corner, not 40 to 60
   clock_tree: 6 failures

and one hold path that eco-7 could not slow: u_regs.w_data[16] (reg_clk) to
u_regs.nexus_lo[16] (clk), -1.7 ps at FF, whose two gates between the registers were
already of the slowest flavour.

Trial: an ECO route in a new session (stopped)
----------------------------------------------

Sixteen hold buffers were inserted on route-7's extraction in a new session, the
touched nets' wires removed and the global route run with ``-start_incremental`` and
``-end_incremental``, then ``detailed_route``. The detailed router read a guide for every
net and assigned tracks to the whole block:

.. code-block:: text

   ECO: 16 new or resized cells, 32 nets touched, 0 wires removed
   [INFO DRT-0157] Number of guides:     1026261
   [INFO DRT-0184] Done with 467304 vertical wires in 13 frboxes and 345274 horizontal wires in 8 frboxes.

At four threads the session held 34 GB, beside the sign-off run of signoff-6, and was
stopped in the first pass. As eco-1 found, a detailed route in a new session routes the
whole block again, so this pass adds no cells after the route, and what needs a buffer
waits for a pass that repairs before its route.

Hold: the launch register one flavour slower
--------------------------------------------

In a session with only the nexus_lo[16] path changed, the launch register
u_regs.w_data[16] SDFHx1 L to R moved the path from -1.7 ps to +7.0 ps; the setup slack
at the register's input stayed 759 ps. Scan registers stay barred from new cells, but
the hold swaps may now take a path's launch register one flavour slower where its setup
slack allows (30 ps), as for any other cell.

Two crashes shaped the hold step. With the hold target at 3 ps instead of 0, the
session stopped in the hold round after the setup swaps:

.. code-block:: text

   stl_vector.h:1149: ... Assertion '__n < this->size()' failed.
   ... sta::Path::prevArc ... sta::PathExpanded::expand ... sta::Properties::getProperty

It stopped the same way with the delays and arrivals invalidated before each round, and
in a new session on the setup phase's database. Reading the nine hold paths alone did
not stop it. The cause is the setup slack read between paths: each read searches again,
and the hold paths found before it then point at stale arcs. The hold step now reads
every path's cells first and the setup slacks after, and runs in a session of its own
(``ECO_PHASE=hold``), which reads only slacks after its swaps.

Macro clock advance by flavour
------------------------------

The macro tree from clk_macro_buffer down drives only the 22 macro clock gates, so its
cells can change flavour without a new route. Measured on route-7's extraction at FF:

.. code-block:: text

   BUFx2 delay buffer L to R (metadata bank 1)        80.0 to 74.5 ps   (-5.5)
   ICGx4 clock gate L to R (metadata bank 1)          74.5 to 70.1 ps   (-4.4)
   BUFx16f wire13956 SL to L (six north macros)       -1.9 ps each
   BUFx16f wire13956 L to R                           -3.9 ps more

A first version slowed only the cells nearest each macro and stopped with the two
metadata macros at 64.3 and 61.8 ps and bank 1 lane 3 at 58.1 ps, with nothing left
that did not also pull other macros under the aim. The stage now works in rounds on the
extracted clock arrivals: for each macro over 57 ps it slows the cell farthest up its
branch whose macros all stay 6 ps over the 46 ps floor of the aim, and a macro that
blocks such a cell gets one of its own cells one flavour faster first. A cell moves one
way only. On route-7:

.. code-block:: text

   macro clock advance at FF, round 1: 44.8 to 80.0 ps, 7 macros over 57.0
   macro clock advance at FF, round 4: 49.9 to 70.3 ps, 3 macros over 57.0
   macro clock advance at FF, round 7: 52.5 to 60.3 ps, 2 macros over 57.0
     clk_macro_buffer BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R
   macro clock advance at FF, round 8: 47.6 to 55.5 ps, 0 macros over 57.0
   ECO: 47 macro clock cells one flavour slower or faster

The figures are those of the own metric's method (the same extraction and arrivals:
eco-7's layout read 63.7 to 80.0 ps in both).

Result
------

.. code-block:: text

   before the ECO, func: setup 11.9 ps, hold -1.6 ps, SLVT 6.77%      (after the clock trim)
   ECO: 0 swaps for setup
   hold: 8 paths under 3.0 ps, 9 cells chosen so far
   hold: u_regs.w_data\[16\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   ...
   after the hold swaps, func: setup 11.9 ps, hold 3.0 ps, SLVT 6.77%
   after the hold swaps, bist: setup 30.4 ps, hold 3.0 ps, SLVT 6.77%
   after the hold swaps, shift (functional periods): setup -608.7 ps, hold 3.0 ps, SLVT 6.77%
   ECO: 9 swaps for hold, 8 of them launch registers

Func setup rose from eco-7's +6.6 ps to +11.9 ps with no setup swap: the later macro
clocks of the north tier give the paths into the macros more time. Extraction 2 min, the
two ECO sessions 8 min, finishing and GDS 5 min (8 threads).

What the flow does not see
--------------------------

signoff-6 found seven hold misses at FF from input ports (down to -5.0 ps at scan_in[12]
to u_ingress.beat_data[605]/SI). The port budgets count from the register nearest the
mean clock arrival, and sign-off's session at FF picks a register whose early arrival
is 288.0 ps, where the flow's session picks one at 297.7 ps: the flow reads the same
path at +4.8 ps. A capture register one flavour slower gave 2.9 ps at such an endpoint
(trial), which would not take the worst. These misses need hold repair of the input
ports before the route, with a margin for that spread, and stay open on this layout.
