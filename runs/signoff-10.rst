Resize of the slew net and sign-off (signoff-10)
================================================

The layout of signoff-9 with one routed ECO: the route-fix stage (``flow/route_fix.tcl``,
``flow/route_fix_resizes.txt``) made ``place10768`` a BUFx12f in the free rows east of it and
routed its two nets again with every other wire held (zero router markers after 11 passes).
The ECO swaps, final database and GDS followed (``make gds`` at commit 53e92ce in a copy of
signoff-9's build folder, 15 minutes), and ``make signoff SIGNOFF_FLAGS=--record`` ran at
53e92ce, with doc/pins/west.txt of commit 9ad033f pulled in while it ran (05:33 to 06:54 UTC).

.. code-block:: text

   SIGNOFF FAIL tickseed (not signed off): 27 passed; failed: routing; open: mutants;
   not applicable: frozen, antenna, levels, faults, record
   fail rules/Corner_Spacing/M4: 1 ... net10768 and net14518 at 334.312 61.428 um

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - pass: worst slew 309.2 ps of 320 at SS (signoff-9: 27 pins over, 342.9 ps)
   * - routing
     - **fail**: one M4 corner-spacing violation on the rerouted ``net10768``, which the
       route fix's own router did not report; no open or short
   * - slack
     - setup +0.08 ps at SS in func and bist, hold +2.85 ps at FF (bist +3.48 ps), shift
       setup +3.72 ns with ``scan_en`` free, shift removal +25.7 ps at FF
   * - drc, lvs
     - pass (the DRC deck on 166 of 828 windows)
   * - ir, power
     - VDD 1.91%, VSS 1.71%; 97.67 mW
   * - mutants
     - open on its pending row: 25 of 30, control 19 of 20
   * - record
     - renewed: runs/signoff.csv now holds this run's figures

Own checks, all passed: scan shift (16 chains, 785 or 786 flops), capture through the 22
macro bypasses, four-state reset (19 outputs known), BIST on RTL and netlist (5,124 cycles),
utilization 52.32%, SLVT 6.10%, clock skew and reg_clk insertion as in signoff-9, macro clock
advance 48.9 to 56.8 ps at FF. Every hand-off view was written and read back, the pin orders
included.

Open: the corner-spacing violation needs another pass of the route fix (with the held
neighbour ``net14518`` routed again too) or a route that repairs the slew before the detailed
route; neither was run.
