Sixth pass after the macro clock trim: whole sign-off (signoff-7, on eco-8)
=========================================================================

Input: the sixth pass with eco-8 (runs/eco-8.rst), from ``make signoff
SIGNOFF_FLAGS=--record`` on the sources of commit 5ca6ecc, whose defaults are the single
route and the ECO that built the layout. The pending rows were those of signoff-6, less
routing, DRC and LVS. It ran from 13:46 to 15:39 (1 h 53 min) at ``-j 8``; a CI run of a clean clone
(commit 7bff6c1, 1,919 s, passed) and the own checks shared the machine for part of it.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN tickseed (not signed off): 27 passed; open: slack, electrical; not applicable:
   frozen, antenna, levels, faults, record

Against signoff-6
-----------------

.. code-block:: text

   check               signoff-6 (eco-7)                        signoff-7 (eco-8)
   setup, SS           func +6.6 ps, bist +6.6 ps               func +11.9 ps, bist +16.4 ps
   hold, FF            -5.0 ps, 8 endpoints                     -5.0 ps, 7 endpoints (input ports)
   removal, shift      +21.0 ps                                 +21.0 ps
   slew                59 pins (worst 399 ps FF)                59 pins (worst 399 ps FF)
   routing, DRC, LVS   pass (stale pending rows failed)         pass
   IR drop             passes                                   2.17% VDD, 1.91% VSS
   power               98.7 mW                                  98.7 mW
   macro advance, FF   44.8 to 80.0 ps, six over 60             47.6 to 55.5 ps
   reg_clk vs clk      +18.8 ps SS, -17.4 ps FF                 +18.8 ps SS, -17.3 ps FF
   utilization         52.58%                                   52.58%

The register path that eco-7 left (u_regs.w_data[16] to u_regs.nexus_lo[16], -1.7 ps)
passes with its launch register one flavour slower. The seven hold misses left are
signoff-6's input-port paths, unchanged to 0.01 ps:

.. code-block:: text

   fail hold/func/FF: -0.005039 ns (at least 0), scan_in[12] to u_ingress.beat_data[605]$_DFFE_PP_/SI; 7 of 27916 endpoints miss, by 0.01493 ns in all

The slew misses are the same 59 loads of place12004 and place11806; the macro clock trim
changed no data net.

Own checks
----------

The own checks of the ``make signoff`` run stopped at compilation: eco-8 swaps macro clock
gates to ICGx4 R and SL, and the scan simulations' clock gate model named only the L
flavour.

.. code-block:: text

   build/sim_checks/scan_shift/netlist.v:352639: error: Unknown module type: ICGx4_ASAP7_75t_SL
   FAIL scan shift: compilation failed (log build/sim_checks/scan_shift/compile.log)

With the model in every flavour (commit 205c9c5) ``make -k -j 2 own-checks views`` ran on
the same layout from 14:50 to 15:04:

.. code-block:: text

   PASS scan shift: 16 chains, 1594 shifts at 10 ns
   PASS scan capture: 22 macros, 2512 bits through the bypass in 4 captures
   PASS reset xprop: 19 control outputs known at every clk edge from 8 to 40 after the resets fell
   PASS bist on the rtl: pass, abort, fault_even and fault_odd
   PASS bist on the netlist: pass, abort, fault_even and fault_odd
   FAIL utilization 52.58% is not 52% (51.5 to 52.5)
   reg_clk mean insertion +18.8 ps against clk at the slow corner
   reg_clk mean insertion -17.3 ps against clk at the fast corner
   clock_tree: all passed          (macro clock advance 47.6 to 55.5 ps at FF)
   SLVT share 7.65% of 93590 standard cells
   chain lengths 788 to 789 flops, spread 0.13% of the shortest
   views: every view written to build/views and read back

Cause of the slew misses
------------------------

The two nets come from placement's repair with their loads (place12004 drives 53 in
4_place.odb). The global-route stage's repair_design ended with none left over
(``Found 737 slew violations``, ``Inserted 1443 buffers in 843 nets``, 0 remaining), but
its database, read again with global-route parasitics, has the same pins over the limit:

.. code-block:: text

   _127796_/A2                           320.00  383.56  -63.56 (VIOLATED)
   _100001_/A2 slew SS 345.355316

The setup repair runs after the electrical repair in that stage and resized 572
instances (96 of them up), and nothing repairs slew after it. Larger loads on these nets
are the likely cause, though which of the loads were resized was not read. Either way a
second electrical repair after the timing repair at the global route would see them.

Not done
--------

Nothing after the route can add a cell here (runs/eco-8.rst), so the input-port hold
misses and the slew misses wait for a pass that repairs them before its detailed route,
and the utilization miss for one that spends less cell area on the spread placement.
