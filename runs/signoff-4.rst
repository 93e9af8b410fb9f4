Fourth sign-off run of the whole design
=======================================

Input: the final database, GDS and views of run eco-5 (route-5 with 718
threshold-voltage swaps), made by ``make signoff FIRST_ROUTE=single
ECO_INPUT=build/pnr/8_route.odb SIGNOFF_FLAGS=--record`` on the sources of commit
4c0879d, sign-off with 8 jobs, all three modes at SS, TT and FF with sign-off's own
extraction, and the IR feed from ``signoff/bumps.toml``. The layout had no ECO repair
and no second detailed route.

.. code-block:: text

   SIGNOFF OPEN tickseed (not signed off): 23 passed; open: mutants, routing, drc,
   lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

Every failing check was on the pending list, so the verdict is OPEN, not FAIL. The run
took 125 minutes (20:04 to 22:09 UTC): the timing audits of each mode at SS ran one
after another for about 19 minutes each, and the routing check ended last, at 7,527 s.
Passed: lock, rebuilt, size, structure, design, equiv, bench, coverage, rtl, gatesim
(24 of 24), crossings, power, grid, placement, ir, parasitics, corners, exceptions,
clocks, constrained, sdc, macros and goals. ``make signoff`` then exited with an error,
as it must, since the own metrics check failed (below).

.. code-block:: text

   ir          2 of 2     static drop VDD 1.87%, VSS 1.86% (limit 3%), 97.3 mW
   lvs         6 of 7     19 shorts: one to VSS, the rest among u_alloc.g_half[1]'s
                          free-bit nets and their neighbours
   drc         3 of 5     M4.AUX.3 (4) and M4.S.1 (6) at x 284 to 296 um, y 116 to 122 um
   slack       58 of 66   setup func and bist SS -9.8 ps, 1 endpoint (u_ingress.dw_pair
                          to u_data.g_bank[1].g_lane[2] wd_in[103]);
                          hold func, bist and shift FF -1.5 ps, 6 endpoints, dm_in to
                          u_dm_north; removal shift SS -19.5, TT -25.2, FF -26.0 ps,
                          reg_rst_n to u_reg_reset.sync_stage[1]
   electrical  10 of 19   slew in each mode: SS 35 pins (worst output1888/A 511 ps,
                          limit 320), TT 5, FF 4; no capacitance miss
   routing     4 of 16    75 markers: shorts M2 24, M4 7; metal spacing M2 2, M3 8, M4 7,
                          M6 3; end-of-line keep-out M2 15, M3 3; end-of-line spacing
                          M2 3; cut spacing V3 2, V4 1; all at x 273 to 296 um,
                          y 116 to 131 um and nearby, some against VDD and VSS on M4
   mutants     1 of 2     25 of 30 caught (bar 26), the same five survivors

Against signoff-3, the M5 strap pairs at the grid's pitch across the data mover band
took the static drop from 5.15% and 4.71% to 1.87% and 1.86%, close to the own estimate
of ir-estimate-1 (1.57% and 1.73%). The shorts and DRC faults lie in route-5's marker
cluster; the three macro-corner markers of route-2 and route-3 are gone with the new
floorplan. The removal misses in shift come back because this pass had no ECO repair,
which had met them on route-2 (repair-1).

Own checks of the same ``make signoff``: the scan shift simulation passes through all
16 chains (1,594 shifts at 10 ns), all 19 control outputs are known from the 8th clk
edge after reset, SLVT is 8.01% of 91,267 cells, and the chains are 788 or 789 flops
long. ``make metrics`` fails on utilization (52.73% of the routed core against 51.5 to
52.5) and on the macro clock advance at FF (five macros at 32.7 to 39.5 ps, under 40);
clk skew is 38.8 ps at SS and 27.3 ps at FF, and reg_clk's mean insertion is +15.2 ps
(SS) and -17.2 ps (FF) against clk's.
