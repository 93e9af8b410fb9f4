March C- on the RTL and on the final netlist
============================================

Input: the frozen RTL (sources of commit c462f13) and the netlist ``final.v`` of run
eco-6, the final database of the fifth pass (route-6 with the ECO stage), copied into
``build/pnr/`` (MD5 40c7a03d). The bench ``scripts/sim/bist_tb.sv`` drives the block
from its ports alone: clocks at 1.176 and 2.352 ns, both resets, the test pins and an AXI
read master, with every functional input idle. The macros are the behavioural models of
``tb/macros``. ``make bist-rtl`` and ``make bist-netlist`` build the bench with Verilator
5.046 (the netlist with the cell models that ``scripts/sim/cell_models.tcl`` proves
against the Liberty) and run it four times, each from random flop and memory values.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Stimulus
     - Checked
   * - pass
     - enter bist mode under ``rst_n``, two-cycle start pulse, then a second pulse
       after done
     - done edge, flags, MBIST, MBIST_MAP, operations at every macro, no second run
   * - abort
     - start pulse, ``rst_n`` low for 8 cycles after edge 2,002 of the run with
       ``mbist_mode`` kept at 1, 200 idle cycles, then a new start pulse
     - no operation at any macro from the 4th edge of the reset, flags 0, MBIST 0,
       then a whole new run
   * - fault_even
     - ``mbist_start`` held through the reset release, a stuck-at-0 bit in row 5
       of eleven macros
     - MBIST_MAP 0 before done, then exactly the eleven bits
   * - fault_odd
     - the same with the other eleven macros
     - as fault_even

All four runs pass on both designs with the same figures. The netlist runs printed
these lines (the 22 per-macro lines of each run are shortened to one here):

.. code-block:: text

   built the netlist model of build/pnr/final.v in 215 s
   pass: mbist_done at edge 5124 of the run (target 5124, limit 20000)
   pass: mbist_fail 0, MBIST_MAP 0x000000, expected 0x000000
   pass: macro  0 u_data.g_bank[0].g_lane[0]         2560 reads 2560 writes, fail 0
   pass: a second start before the reset gave no operation
   PASS bist pass
   abort: rst_n fell after edge 2002 of the run, low for 8 cycles, then 200 cycles without a start
   abort: no operation from the 4th edge after the fall, mbist_done and mbist_fail stay 0
   abort, new start: mbist_done at edge 5124 of the run (target 5124, limit 20000)
   abort, new start: mbist_fail 0, MBIST_MAP 0x000000, expected 0x000000
   PASS bist abort
   fault: mbist_done at edge 5124 of the run (target 5124, limit 20000)
   fault: mbist_fail 1, MBIST_MAP 0x15a5a5, expected 0x15a5a5
   PASS bist fault
   fault: mbist_done at edge 5124 of the run (target 5124, limit 20000)
   fault: mbist_fail 1, MBIST_MAP 0x2a5a5a, expected 0x2a5a5a
   PASS bist fault
   PASS bist on the netlist: pass, abort, fault_even and fault_odd

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - RTL
     - Netlist of eco-6
   * - edges from start to ``mbist_done``
     - under 20,000 (5,124 in the specification)
     - 5,124 in each of the four whole runs
     - 5,124 in each of the four whole runs
   * - operations at each of the 22 macros
     - 2,560 reads and 2,560 writes
     - all 22, every run
     - all 22, every run
   * - ``mbist_fail`` and MBIST_MAP, no fault
     - 0 and 0
     - 0, 0x000000
     - 0, 0x000000
   * - fault_even
     - the eleven planted macros
     - 1, 0x15a5a5
     - 1, 0x15a5a5
   * - fault_odd
     - the other eleven
     - 1, 0x2a5a5a
     - 1, 0x2a5a5a
   * - second start before the reset
     - ignored
     - no operation
     - no operation
   * - ``rst_n`` in mid-run
     - run ends, no resume
     - as required
     - as required

The start edge counts as edge 1. In the fault runs ``mbist_start`` was held through the
reset release, and ``mbist_done`` rose at the 5,128th edge after ``rst_n`` rose, which is
edge 5,124 counted from the 5th edge after the release, as *Tickseed-MPF interface*
states. Each macro was flagged in one fault run and clear in the other:

.. list-table::
   :header-rows: 1

   * - Macro
     - MBIST_MAP bit
     - Stuck bit
     - Flagged in
   * - data bank 0, lanes 0 to 3
     - 0, 1, 2, 3
     - 0, 5, 127, 100
     - even, odd, even, odd
   * - data bank 1, lanes 0 to 3
     - 4, 5, 6, 7
     - 127, 64, 2, 77
     - odd, even, odd, even
   * - data bank 2, lanes 0 to 3
     - 8, 9, 10, 11
     - 1, 77, 126, 64
     - even, odd, even, odd
   * - data bank 3, lanes 0 to 3
     - 12, 13, 14, 15
     - 31, 33, 96, 90
     - odd, even, odd, even
   * - metadata banks 0 to 3
     - 16, 17, 18, 19
     - 0, 44, 63, 7
     - even, odd, even, odd
   * - nexus halves 0 and 1
     - 20, 21
     - 47, 0
     - even, odd

The runs confirm the procedure in *Integration notes* (Memory BIST on the tester) step by
step: entry under ``rst_n``, a start by pulse and by a level held through the release,
``mbist_done`` and ``mbist_fail`` at the pins, the fail map over AXI, one run per reset, a
reset that ends a run for good, and the exit under ``rst_n`` with every flag and register
back at 0.

Bad input
---------

``make bist-cases`` ties the D input of metadata bank 1's sticky fail flag to 0 in a copy
of the same netlist. Only fault_odd plants a fault there, and only that run must fail,
on bit 17 of the map:

.. code-block:: text

   bist_stuck_fail_flag: check failed as it must
   FAIL fault: MBIST_MAP 0x285a5a (response 0), expected 0x2a5a5a
   FAIL bist fault: 1 errors
   FAIL bist: runs failed: fault_odd

What was not run
----------------

These are zero-delay, two-state simulations, so they show the sequence, the compare and
the fail map, not timing. Whether the bist mode holds 850 MHz on eco-6 is for the sign-off
run, which has not been made on it. The bench's own ``test=mbist`` and ``test=mbist_fault``
runs were not repeated on this netlist here (the sign-off's gate-level check runs them).
The macro model can plant only a stuck-at-0 bit in row 5, one per macro, so the runs show
that every collar compares and reports, not what else March C- finds. The operation counts
come from the macro pins in the simulation, which a tester cannot see. A reset in mid-run
was tried at one point of the run only, ``reg_rst_n`` during a run not at all, and a change
of ``mbist_mode`` outside reset is undefined and not tried.
