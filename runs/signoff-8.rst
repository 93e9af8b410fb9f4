Seventh pass: whole sign-off (signoff-8, on eco-9)
==================================================

Input: the seventh pass (grt-10b, route-8, eco-9; runs/grt-10.rst, runs/eco-9.rst), from
``make signoff`` on the sources of commit 627d030, with ``signoff/pending`` empty. The
stages up to the clock tree are those of the sixth pass (place-9, cts-9), reused because
their inputs' content was unchanged. It ran from 18:27:56 to 19:59:45 UTC (1 h 32 min) at
``-j 8``; a CI run of a clean clone of 627d030 (at nice 19) and the own checks shared the
machine for its first half hour. It was not run with ``--record``.

Verdict
-------

.. code-block:: text

   SIGNOFF PASS tickseed: 30 passed; not applicable: frozen, antenna, levels, faults

The block is signed off on this layout. It is not the release run: that needs one
``make signoff`` from a clean checkout, which this run was not (the placement and clock
tree came from an earlier build).

Against signoff-7
-----------------

.. code-block:: text

   check               signoff-7 (eco-8)                        signoff-8 (eco-9)
   setup, SS           func +11.9 ps, bist +16.4 ps             func +1.9 ps, bist +1.9 ps
   hold, FF            -5.0 ps, 7 endpoints (input ports)       func +3.1 ps, bist +4.1 ps, shift +3.1 ps
   removal, shift      +21.0 ps                                 +24.2 ps (FF), +84.6 ps (SS)
   slew                59 pins (worst 399 ps FF)                0 pins (worst 310.6 ps SS, 312.0 ps FF; limit 320)
   capacitance         passes                                   passes (worst 17.5 fF of 23.04)
   routing, DRC, LVS   pass                                     pass (0 router markers, 0 shorts, 0 opens)
   IR drop             2.17% VDD, 1.91% VSS                     2.14% VDD, 1.98% VSS
   power               98.7 mW                                  98.6 mW
   mutants             26 of 30, control 20 of 20               26 of 30, control 20 of 20
   cell area           13,154.5 um2                             13,070.6 um2
   standard cells      93,590                                   93,391

The sign-off command's own lines (``report.json`` of the run):

.. code-block:: text

   setup/func/SS   0.001946 ns, u_ingress.dw_pair$_SDFF_PP0_/QN to u_data.g_bank[0].g_lane[1].u_ram.u_macro/wd_in[80]
   hold/func/FF    0.003067 ns, u_regs.w_data[30]$_DFFE_PP_/QN to u_regs.nexus_lo[30]$_DFFE_PP_/D
   hold/bist/FF    0.004125 ns, u_match_b.st_data[98]$_DFFE_PP_/QN to u_meta.n_word[226]$_DFF_P_/SI
   removal/shift/FF 0.024212 ns, reg_rst_n to u_reg_reset.sync_stage[0]$_DFF_PN0_/RESETN
   slew/func/SS    0 pins over; worst _112760_/B 0.3106 ns (at most 0.32)
   slew/func/FF    0 pins over; worst _108990_/A1 0.312 ns (at most 0.32)
   drop/VDD        2.1373 % (at most 3), 13.5 mV at hold17476 (203.985, 176.31)
   drop/VSS        1.983 % (at most 3), 12.5 mV at wire13971 (134.568, 69.12)
   total           98.65 mW on the run test=workload, mode func, corner SS
   port_skew/func/SS/clk  0.02269 ns (at most 0.0588); 0 of 4714 port registers over

The seven input-port hold paths of signoff-7 no longer appear: the ten worst hold paths
of func at FF (``timing/func/FF/hold.rpt``) are all register to register, the tenth at
+10.9 ps. The DRC deck ran on 166 of the die's 828 windows, as the command draws them.

Thin margins
------------

Every check passes, but three by little: setup at SS by 1.9 ps on one macro write-data
path (eco-8 left 11.9 ps there; the 674 hold buffers of the input margin and the
second electrical repair cost setup that the ECO's 31 swaps won back only in part), hold
at FF by 3.1 ps (the ECO's hold target), and the worst slew at 312 ps of 320 ps. The slew
pins read up to about 20% more on the extraction than the global route's repair aimed
at (256 ps at a 20% margin); the global-route stage's report had no violator.

Own checks of the same make signoff
-----------------------------------

The first scan shift and capture of ``make signoff`` failed because the seventh pass's
build folder lacked the scan stage's chain report:

.. code-block:: text

   FAIL scan shift: cannot read build/pnr/reports/scan_chains.rpt
   FAIL scan capture: cannot read build/pnr/reports/scan_chains.rpt

The report was copied from the build that made the same scan database (``5_scan.odb``,
written by the same stage run) and both were run again on the final netlist:

.. code-block:: text

   PASS scan shift: 16 chains, 1594 shifts at 10 ns
   PASS scan capture: 22 macros, 2512 bits through the bypass in 4 captures

Every other own check passed in the first run:

.. code-block:: text

   PASS reset xprop: 19 control outputs known at every clk edge from 8 to 40 after the resets fell
   PASS bist on the rtl: pass, abort, fault_even and fault_odd
   PASS bist on the netlist: pass, abort, fault_even and fault_odd
   utilization 52.47% (cells, taps and macros over the core)
   clock    corner registers   mean_ps    min_ps    max_ps   skew_ps
   clk      slow       12522     503.8     488.9     539.2      50.3
   clk      fast       12522     304.8     292.8     331.9      39.1
   reg_clk  slow         103     521.0     516.2     561.9      45.8
   reg_clk  fast         103     288.5     283.9     296.3      12.5
   reg_clk mean insertion +17.3 ps against clk at the slow corner
   reg_clk mean insertion -16.3 ps against clk at the fast corner
   clock_tree: all passed
   SLVT share 7.29% of 93391 standard cells
   chain lengths 788 to 789 flops, spread 0.13% of the shortest
   views: every view written to build/views and read back

The clock check's table of the 22 macros reads 47.8 ps (u_data.g_bank[0].g_lane[3]) to
53.9 ps (u_meta.g_bank[1]) of advance at FF, within 40 to 60 ps.

With the scan checks failed, ``make signoff`` itself ended with an error; its sign-off run
printed SIGNOFF PASS.
