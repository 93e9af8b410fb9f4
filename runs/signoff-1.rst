First whole sign-off run
========================

Input: the final database, GDS and views of run route-1 (finished without the ECO, see
eco-1), made by ``make signoff FINISH_INPUT=build/pnr/8_route.odb SIGNOFF_FLAGS=--record``
on the sources of commit c81a9ac, sign-off with 8 jobs. All three modes (func, bist,
shift) at SS, TT and FF with sign-off's own extraction, and the IR feed from
``signoff/bumps.toml``. The verdict is SIGNOFF FAIL.

The run took 62 minutes. Power with the bench's workload is 96.45 mW.

Passed: lock, rebuilt, size, structure, design, bench, coverage, crossings, equiv, grid,
placement, rtl, macros, parasitics, corners, power, exceptions, constrained, sdc and
goals. Mutants stays open on its earlier row (25 of 30). The kit has no antenna rules.

Missed, each with a row in ``signoff/pending``:

.. code-block:: text

   gatesim     2 of 24   from ones: ERROR [cycle 2] sqa: beat 0 with last set
   lvs         6 of 7    82 shorts
   drc         3 of 13   M4.S.2 32, M4.S.1 16, M4.AUX.3 14, M6.AUX.3 8, M5.S.2 6, M6.S.2 6,
                         V4.S 5, V5.S 4, M7.S.1 2, V6.S 2, all at x = 144 to 158 um, y = 89 to 95 um
   electrical  1 of 19   slew: 4301 pins over at SS, worst _094009_/A1 1.168 ns (0.32)
   slack       56 of 66  setup/func/SS -155.9 ps (560 endpoints), setup/bist/SS -100.2 ps,
                         output_setup -50.1 ps, hold/func/FF -14.5 ps, hold/bist/FF -7.5 ps,
                         removal/shift -17.8 ps at FF (reg_rst_n into its synchronizer)
   ir          0 of 2    VDD 6.21%, VSS 6.21% (limit 3), worst at x = 173 um, y = 89 um
   clocks      21 of 24  one clock pin at 67.3 ps against 60 at TT
   routing     4 of 33   router markers at x = 144 to 156 um, y = 87 to 105 um

The gate-level failures were the bench's. The gate-level runs start every flop at one,
and the bench judged the submission ports from the first cycle, before the first core
reset acts at the 3rd edge after rst_n falls, as *Tickseed-MPF interface* (Resets at the
ports) gives it. The controller models now start with the first reset window. With
that change alone, ``signoff run --only bench,gatesim`` passed 16 of 16 bench items
and 24 of 24 gate-level runs on the same netlists. The whole run was not repeated.

The DRC and LVS misses lie in the cluster that detailed routing left (route-1). Setup,
slew and hold disagree with the flow's own extracted timing of the same database
(setup +137.2 ps, hold -70.3 ps at FF in the finish stage), so the flow's parasitics
read far less than sign-off's. The cause has not been traced yet. The IR drop is worst
in the spine centre, where the cells are densest and the grid's M5 to M8 stacks were
cut to four rows for routing (grt-1, grt-3).

Own checks of ``make signoff`` on the same database: scan shift through all 16 chains and
the four-state reset check pass; the metrics fail utilization (53.06%), reg_clk insertion
(-41.4 ps at SS, -48.6 ps at FF against clk) and the macro clock advance (63.0 to 84.3 ps
at FF); SLVT share (7.32%) and the scan chains (788 to 789 flops) pass.
