Route fix in rounds and sign-off (signoff-11, signoff-12)
==========================================================

Signoff-10 failed on one M4 corner-spacing violation between ``net10768``, which the route fix
had routed again around the resized ``place10768``, and the held ``net14518``. The route fix's
router had reported zero markers. A fresh OpenROAD session running the router's own rule check
(``drt::check_drc``) on the route fix's database marked it, while the same check in the
session that had routed with held wires did not.

Change (commit c87c16c): the route fix runs in rounds (``flow/route_fix.sh``). After each
route it writes its database, and ``flow/route_fix_check.tcl`` runs the router's rule check
on it in a session of its own, over the touched nets and 2 um around them, in gcells of 2 um.
(On the global route's gcells of 0.57 um the check marked ends of untouched M2 wires at gcell
edges, which sign-off does not report.) The nets of any marker are routed again in the next
round, which starts from the first route's database once more. A second ``detailed_route`` in
one session stopped with DRT-0218, so each round has a session of its own.

Run fix-3
---------

On the first route of signoff-9 and signoff-10 (route-11), in the build folder of
signoff-10, at commit c87c16c:

.. code-block:: text

   route fix round 1: 0 markers, wires of 2 nets removed: net19523 net10768
   route fix round 1: 0 router markers after the repair
   marker: Corner Spacing on M4 at (334.3070 61.4160) - (334.3160 61.4400), nets net10768 net14518
   route fix round 1: nets for the next round: net14518
   route fix round 2: 0 markers, wires of 3 nets removed: net19523 net10768 net14518
   route fix round 2: 0 router markers after the repair
   route fix round 2: 0 markers of the rule check in (312.701 44.039) - (351.637 83.389)
   route fix: clean after round 2

The stage took 6.3 minutes, the extraction, ECO, final database and GDS after it 14.4
(15:29 to 15:50 UTC).

Run signoff-11
--------------

``make signoff SIGNOFF_FLAGS=--record`` at c87c16c on that layout, 15:50 to 17:17 UTC:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 4784 s
           fail pending/rules: nothing fails under the pending row tickseed:routing:rules: remove the row
   SIGNOFF FAIL tickseed (not signed off): 27 passed; failed: routing; open: mutants;
   not applicable: frozen, antenna, levels, faults, record

The routing check found 0 router violations and no open or short; it failed only because the
pending row of the violation now had nothing under it. Every other figure equalled
signoff-10's, and runs/signoff.csv was written again with the same values. The row was
removed (commit ca5dc33).

Run signoff-12
--------------

``make signoff SIGNOFF_FLAGS=--record`` at ca5dc33 on the same layout, 17:18 to 18:38 UTC
(80 minutes, own checks and views beside it):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4797 s
   OPEN  mutants      1 of 2 items passed, 1773 s
   SIGNOFF OPEN tickseed (not signed off): 28 passed; open: mutants;
   not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - pass: 0 router violations, no open or short, wire length 1,399,309 um
   * - electrical
     - pass: worst slew 309.2 ps of 320 at SS
   * - slack
     - setup +0.08 ps at SS in func and bist, hold +2.85 ps at FF (bist +3.48 ps), shift
       setup +3.72 ns with ``scan_en`` free
   * - drc, lvs, ir, power
     - pass; VDD 1.91%; 97.67 mW
   * - mutants
     - open on its pending row ('tool:'): 25 of 30, control 19 of 20
   * - record
     - runs/signoff.csv written again, with the same 17 figures as signoff-10

Own checks, all passed (63 PASS lines in the make log, no FAIL): scan shift (16 chains, 785 or
786 flops), capture through the 22 macro bypasses, four-state reset (19 outputs known), BIST
on RTL and netlist (5,124 cycles), utilization 52.32%, SLVT 6.10%, clock skew clk 45.9/37.4 ps
and reg_clk 46.1/11.9 ps (SS/FF), reg_clk insertion +3.5/-26.6 ps, macro clock advance 48.9
to 56.8 ps at FF. Every hand-off view was written and read back, the pin orders included.

The verdict is SIGNOFF OPEN, not PASS: the only item left is the mutants row, which stands
on the command's fixed CPU limit for survivor 24 (see the pending row and mutants-6).

