Fifth pass: threshold-voltage ECO and the whole sign-off (eco-6, signoff-5)
=========================================================================

Input: route-6 (one detailed route of eleven passes, 41 router markers) on the flow of
commit 7859daf, taken straight to the threshold-voltage swaps with
``make gds FIRST_ROUTE=single ECO_INPUT=build/pnr/8_route.odb``, then
``make signoff`` with ``SIGNOFF_FLAGS=--record`` on the sources of commit bea7f40
(RTL, bench and constraints as frozen, and the locked limits with the die-area goal).

eco-6
-----

The swaps are timed on the routed database's own extraction, in the sign-off modes'
case analysis. Three endpoints were left that no swap reaches:

.. code-block:: text

   before the ECO, func: setup -96.5 ps, hold 2.8 ps, SLVT 6.30%
   setup round 1: 152 paths, 307 swaps so far
   ...
   setup round 12: 3 paths, 333 swaps so far
   after the ECO, func: setup -13.4 ps, hold 2.8 ps, SLVT 6.37%
   after the ECO, bist: setup 3.9 ps, hold 2.8 ps, SLVT 6.37%

ECO, finishing and GDS took 15 minutes at 8 threads.

signoff-5
---------

.. code-block:: text

   SIGNOFF OPEN tickseed (not signed off): 23 passed; open: mutants, routing, drc, lvs,
   slack, electrical; not applicable: frozen, antenna, levels, faults, record

.. code-block:: text

   check        signoff-4                                   signoff-5
   slack        setup -9.8 ps SS (1 endpoint)               setup -13.4 ps SS func (3 endpoints,
                hold -1.5 ps FF (6 dm_in endpoints)           u_ingress.aq_head to u_meta.n_word)
                removal in shift -26.0 ps FF                hold passes in every mode (+2.0 ps FF)
                                                            removal in shift passes (+30.3 ps FF)
                                                            bist setup +0.8 ps (hs_data[36])
   electrical   35 slew pins SS (worst 511 ps, port buffer) 48 slew pins SS (worst 426 ps), 1 cap pin
   routing      75 markers                                  41 markers, 11 shorts
   drc          10 M4 faults                                4 (2 M4.S.2, 2 M6.AUX.3)
   lvs          19 shorts                                   10 shorts
   mutants      25 of 30                                    25 of 30 (same five survivors)
   ir           1.87% / 1.86%                               passes
   power        97.3 mW                                     97.7 mW
   die          77,832 um2                                  78,907 um2 (goal 78,500 to 79,300: passes)

Every routing, DRC and LVS item but three lies in the allocator box at x 260 to 307 um,
y 119 to 129 um. The three others are the M4 spacing at the stacked macros' seams
(nexus and both metadata stacks). The 48 slew pins are the 63 loads of one repair
buffer's net (net15099, BUFx16f) that spans x 264 to 307 um in the same box. The flow
repairs slew only on estimates up to global route, and this pass had no repair on
extracted parasitics. The hs_data ports, signoff-4's worst slew, now pass: repeaters on wires over
120 um took them.

The mutants figure is that of the bench as it stood at bea7f40. A test-mode phase added
to the bench's mbist run since catches survivor 29, and a mutants run on those sources
(mutants-2) gives 26 of 30 (see runs/runs.csv).

Own checks of the same ``make signoff``
---------------------------------------

.. code-block:: text

   PASS scan shift: 16 chains, 1594 shifts at 10 ns
   PASS reset xprop: 19 control outputs known at every clk edge from 8 to 40 after the resets fell
   utilization 52.29% (cells, taps and macros over the core)                   outline: all passed
   reg_clk mean insertion +33.1 ps against clk at the slow corner              FAIL (at most 30)
   macro clock advance at FF 40.9 to 68.5 ps, eight macros over 60             FAIL (40 to 60)
   clk skew 29.1 ps SS, 21.1 ps FF; reg_clk 46.8 ps SS, 10.9 ps FF
   SLVT share 7.19% of 92,534 standard cells                                   slvt_share: all passed
   chain lengths 788 to 789 flops, spread 0.13%                                scan_chains: all passed

The tree stage had measured 43.6 to 53.2 ps of advance on placement estimates (cts-8).
The routes of grt-8, read again with global-route parasitics, already gave 43.1 to
65.9 ps, within 8.5 ps of the extracted figures; the north tier's macros gained most.

Run time
--------

The sign-off run took 9,871 s (2 h 45 min) at ``-j 8``, with placement and clock-tree
runs of the next pass beside it; signoff-4 took 125 minutes alone. The routing check
(9,871 s) and the IR check (8,703 s) were the last to end.

Not run: the ECO repair on extracted parasitics and the second detailed route
(``FIRST_ROUTE=route``), which would take the slew and setup misses.
