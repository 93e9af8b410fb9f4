Route fix, ECO and sign-off of the clean build (signoff-13)
===========================================================

The first route of the clean build clean-1 (runs/clean-1.rst: a clean checkout of 36c9c2c,
global route and detailed route at e5b6db2) finished with zero router markers after 13 passes.
Two faults stood between it and a sign-off:

- the route-fix stage stopped on its one resize: ``place10768`` stands at its listed place
  (328.536 68.310), but ``place10333`` abuts it four sites east, and BUFx12f needs ten more;
- the flow's own extraction of the first route read 13 pins of two nets over the 320 ps slew
  limit at SS (``net11815``, up to 330.8 ps; ``_053191_``, 323.5 ps), and no stage after the
  first route repaired slew on the default path.

Mends
-----

- bace0d3: a resized cell keeps its lower left corner and grows east where the sites east of
  it are free, and otherwise keeps its right edge and grows west
  (``flow/route_fix_place.tcl``); a resize with no room on either side is not applied, and
  ``8_fix_lists.rpt`` names the cells in the way. ``make check-flow-cases`` tests the place
  on the placed database (a cell with room east, one with room only west, one with none,
  each against the place that its row's cells give) and shows the test failing on an
  east-only place (``tests/cases/route_fix_place_east_only.tcl``).
- ffaab3d: the ECO's setup phase swaps the driver of every signal net whose worst pin is over
  305 ps at SS one flavour faster, in rounds, clock nets aside, and writes what is left to
  ``build/pnr/reports/8_eco_slew.rpt``; the hold phase does not slow a cell whose net is over
  280 ps.

Stages
------

``make signoff`` in the clean build's folder, the stages before the route fix up to date (their
scripts are those of 36c9c2c and e5b6db2). The route fix ran at bace0d3's scripts; the ECO,
final database, GDS and sign-off at ffaab3d's (the first ECO attempt, with the scripts of
bace0d3, was stopped to take the second mend). So the layout was built by the scripts of
ffaab3d, stage by stage in one build folder, not by one ``make signoff`` from an empty one.

.. code-block:: text

   route fix   15:00 to 15:04 UTC   resize place10768: applied at (328.536 68.310), as
                                    BUFx12f_ASAP7_75t_L growing west to (327.996 68.310)
                                    round 1: 0 router markers, 0 markers of the rule check
   ECO         15:19 to 15:38       macro clock advance 48.7 to 60.0 ps at FF after 11 rounds
                                    ("no cell left to change"); setup -21.5 -> +10.9 ps func
                                    with 96 swaps; slew: 4 swaps (place11815 BUFx4 L to SL,
                                    _112144_, _107330_, _105096_ AO21x1 R to L), net11815 left
                                    at 308.7 ps; hold 1.8 -> 3.5 ps with 1 swap
   final, GDS  15:38 to 15:45
   sign-off    15:45 to 18:08       with the own checks and views beside it

Sign-off
--------

.. code-block:: text

   PASS  routing      6 of 6 items passed, 8560 s
   OPEN  mutants      1 of 2 items passed, 3270 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN tickseed (not signed off): 29 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +10.9 ps at SS in func (``u_ingress.aq_head[0]`` to ``op_c_nsid[12]``), +16.7 ps
       in bist; hold +3.5 ps at FF in func and shift (``u_regs.w_data[16]`` to
       ``nexus_lo[16]``), +4.2 ps in bist; shift setup +3.68 ns, removal +25.8 ps at FF
   * - electrical
     - 0 pins over; worst slew 308.7 ps of 320 at SS (``_111552_/A`` on ``net11815``, the
       flow's figure too), worst capacitance 16.3 of 23.04 fF
   * - routing
     - 0 router violations, no open or short, wire length 1,401,248 um
   * - drc, lvs, ir, power
     - DRC 0, LVS pass, IR 1.81% on VDD and 1.68% on VSS, 97.72 mW
   * - record
     - every figure within 2% of runs/signoff.csv (signoff-12's figures): setup 10.9 against
       0.08 ps within 23.5 ps, wire length 1,401,248 against 1,399,309 um
   * - mutants
     - open on its pending 'tool:' row: 25 of 30 (bar 26), control 19 of 20

Own checks (beside the sign-off run): scan shift through 16 chains of 785 or 786 flops, a
capture through each of the 22 macro bypasses, four-state reset (19 control outputs known),
BIST on RTL and netlist, utilization 52.34%, SLVT 6.10%, clock skew clk 50.8 ps SS and
36.9 ps FF, reg_clk 46.0 and 11.9 ps, reg_clk insertion +12.9 ps at SS and -20.4 ps at FF:
all pass. One fails::

   u_meta.g_bank[1].u_ram.u_macro/clk                           75.4         60.0
   FAIL u_meta.g_bank[1].u_ram.u_macro/clk is 60.0 ps ahead of the mean flop clock at the fast corner, not 40 to 60

The other 21 macros lie at 48.7 to 56.3 ps. The ECO's trim of the macro branch by flavour
reached the same 60.0 ps and had no cell left to change. Every view was written and read back.
``make signoff`` exited 2, on that own check; the sign-off run itself exited 0 (SIGNOFF OPEN).

The layout picture is runs/signoff-13.png (``build/pnr/reports/9_final.png``, scaled).
