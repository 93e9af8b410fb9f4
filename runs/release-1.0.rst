Release 1.0 (run release-1.0, clean checkout of 01c552f)
========================================================

Input: a fresh clone of commit 01c552f with ``build`` linked to an empty folder, and
``make signoff`` started there at 22:15:52 UTC on 2026-12-27. It ran every stage from
synthesis to the GDS, then the whole sign-off run in func, bist and shift at ``-j 8``
with the own checks and the hand-off views beside it (``make -k -j 2 own-checks
views``). ``make views`` ran afterwards in the same folder. ``signoff run
signoff/tickseed.toml --release -j 6 --out build/signoff/release`` ran on the same
layout beside the sign-off run, from 00:36:32 UTC. ``signoff/pending`` is empty. No run
used ``--record``: ``runs/signoff.csv`` keeps record-8's figures of the same layout.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS tickseed: 30 passed; not applicable: frozen, antenna, levels, faults     (make signoff, build/signoff/full)
   SIGNOFF PASS tickseed: 30 passed; not applicable: frozen, antenna, levels, faults     (--release, build/signoff/release)

Both runs exited 0. The release run's ``report.json`` reads verdict PASS with release
true and no check left out, and its figures equal those of the sign-off run except the
bench's simulation time. It ran from 00:36:32 to 02:34:06 UTC (1 h 58 min at ``-j 6``).
The block is signed off and released at commit 01c552f.

Stage times
-----------

From ``build/pnr/stage_times.txt`` of the run (synthesis from the log's first line):

.. code-block:: text

   stage                      begin (UTC)   end (UTC)    minutes
   synthesis                  22:15:52      22:17:47       2
   floorplan and grid         22:17:47      22:19:45       2
   placement                  22:19:45      22:37:54      18
   scan stitching             22:37:54      22:38:23       0.5
   clock tree                 22:38:23      22:54:39      16
   global route               22:54:39      23:28:57      34
   detailed route (14 thr.)   23:28:57      00:19:21      50
   ECO extraction and ECO     00:19:21      00:27:15       8
   final database and GDS     00:27:15      00:30:40       3.5
   sign-off, own checks,      00:30:41      02:23:31      113
   views beside
   total                      22:15:52      02:23:31      248

The stages to the GDS took 2 h 15 min. The detailed route took 50 minutes against route-8's
41 with the same nine passes and the same markers in each (36,102, 6,797, 4,840, 258,
48, 15, 13, 13, 0).
The sign-off run took 1 h 53 min against signoff-8's 1 h 32 min: the release run
shared the machine from its sixth minute, and the sign-off command then started some jobs
late (the IR check's VDD job began 39 minutes after its script was written). ``make
signoff`` ended with exit status 0 after 4 h 8 min in all. ``make views`` then found
every view up to date and printed the read-back of the views built beside the sign-off
run (2 s).

The layout repeats the seventh pass
-----------------------------------

The clean run gave the same layout as eco-9, on which signoff-8 ran:

.. code-block:: text

   build/pnr/6_cts.odb   84b0e35b132c86196b1b043c2665d650   the same bytes as cts-9's
   7_grt.odb as DEF      e7a54bae415a306279649878d102225f   the same as grt-10b's DEF
   build/pnr/final.def   e92e9710a53f2a5cbd85cae5457f314e   the same as eco-9's
   build/pnr/final.v     6b5eda55b4310d74c5a5f81b06a99e82   the same as eco-9's
   build/pnr/final.gds   differs from eco-9's in the dates of the library and of
                         216 structures only (22,575,759 records read and compared)

``4_place.odb`` differs in its bytes from place-9's; its DEF was not compared, and the
clock-tree database that follows it is the same. Every timing report of the sign-off
run (``timing/*/*/*.rpt``) has the same bytes as signoff-8's, and of the views only the
databases, the GDS and the dates in the SPEF headers differ from those of signoff-8's
``make views``.

Each check's figure
-------------------

From ``report.json`` of the sign-off run (build/signoff/full):

.. code-block:: text

   lock  pass     design  pass    bench  pass     coverage  pass    mutants  pass
   gatesim  pass  size  pass      equiv  pass     rtl  pass         structure  pass
   crossings pass placement pass  macros pass     grid  pass        routing  pass
   power  pass    ir  pass        drc  pass       lvs  pass         corners  pass
   parasitics pass slack pass     clocks  pass    electrical pass   sdc  pass
   constrained pass exceptions pass rebuilt pass  goals  pass       record  pass
   not applicable: frozen (nothing frozen), antenna (the kit has no antenna rules),
                   levels (no hardened block), faults (no [[fault]] listed)

   setup slack      func and bist SS +1.946 ps, TT +170.7 ps, FF +235.9 ps; shift SS +3,639 ps
   hold slack       func FF +3.067 ps, bist FF +4.125 ps, shift FF +3.067 ps; SS +25.3 ps, TT +13.8 ps
   die              78,907 um2 (354.672 x 222.48 um); core 76,433 um2
   cells            79,393 after synthesis (72,202 logic, 12,624 registers); 93,391 placed
   cell area        13,070.6 um2; macros 26,685.1 um2; utilisation 52.47%
   wire length      1,359,013 um, 1,142,298 vias; 0 router violations
   DRC              0 violations (258 rules)
   power            98.65 mW (macros 55.2, clock 11.6, leakage 3.9) over the workload run
   IR drop          2.137% (13.5 mV) on VDD, 1.983% on VSS
   clocks           latency 521.0 ps (reg_clk, SS), skew 50.3 ps, port skew 33.5 ps, clock slew 21.5 ps
   mutants          86.7% (26 of 30), control 100% (20 of 20)
   coverage         100% of lines and branches
   bench            2.0 cycles per command, completion latency 5, data mover 2, MBIST 5,124 cycles
   timed endpoints  87,603; 13 exceptions over 32 endpoints

The sign-off command's own worst items:

.. code-block:: text

   setup/func/SS    0.001946 ns, u_ingress.dw_pair$_SDFF_PP0_/QN to u_data.g_bank[0].g_lane[1].u_ram.u_macro/wd_in[80]
   hold/func/FF     0.003067 ns, u_regs.w_data[30]$_DFFE_PP_/QN to u_regs.nexus_lo[30]$_DFFE_PP_/D
   hold/bist/FF     0.004125 ns, u_match_b.st_data[98]$_DFFE_PP_/QN to u_meta.n_word[226]$_DFF_P_/SI
   output_hold/func/FF 0.043483 ns, u_issue.sqa_data[235]$_DFFE_PP_/QN to sqa_data[235]
   slew/func/SS     0 pins over; worst _112760_/B 0.3106 ns (at most 0.32)
   slew/func/FF     0 pins over; worst _108990_/A1 0.312 ns (at most 0.32)
   capacitance/func/FF 0 pins over; worst _080461_/Y 17.53 fF (at most 23.04)
   drop/VDD         2.1373 % (at most 3), 13.5 mV at hold17476 (203.985, 176.31)
   drop/VSS         1.983 % (at most 3), 12.5 mV at wire13971 (134.568, 69.12)
   total            98.65 mW on the run test=workload, mode func, corner SS
   port_skew/func/SS/clk 0.02269 ns (at most 0.0588); 0 of 4714 port registers over
   routing          0 of 95888 signal nets open, 0 shorts, 0 violations
   lvs              0 shorts, 0 of 95890 nets open, 0 of 2594 ports without their label

Every figure of ``report.json`` equals signoff-8's except the bench's simulation time
(9.4 s against 7.8 s), and so does every item apart from the folder names in two texts
and the record check's, which now compares against record-8's figures.

Own checks
----------

All passed at the first attempt, beside the sign-off run (from the make log):

.. code-block:: text

   PASS scan capture: 22 macros, 2512 bits through the bypass in 4 captures
   PASS reset xprop: 19 control outputs known at every clk edge from 8 to 40 after the resets fell (rst_n low for 8 clk edges, reg_rst_n for 8 reg_clk edges)
   PASS scan shift: 16 chains, 1594 shifts at 10 ns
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

The macro clock advance at FF reads 47.8 ps (``u_data.g_bank[0].g_lane[3]``) to 53.9 ps
(``u_meta.g_bank[1]``), within 40 to 60 ps.

Hand-off set as built
---------------------

``build/views/`` of the run, each view read back once (``make signoff``'s views, then
``make views``):

.. code-block:: text

   PASS layout: the database and the DEF agree
   PASS layout build/views/tickseed.def
   PASS layout build/views/tickseed.odb
   PASS netlist build/views/tickseed.v
   PASS simulation netlist build/views/tickseed_sim.f: 7 files elaborate with tickseed as the top
   PASS GDS build/views/tickseed.gds
   PASS model build/views/tickseed.lef with build/views/tickseed_slow.lib
   PASS model build/views/tickseed.lef with build/views/tickseed_typical.lib
   PASS model build/views/tickseed.lef with build/views/tickseed_fast.lib
   PASS SPEF build/views/tickseed_slow.spef: 95888 nets, every loaded driver annotated (1231 drivers without a load)
   PASS SPEF build/views/tickseed_typical.spef: 95888 nets, every loaded driver annotated (1231 drivers without a load)
   PASS SPEF build/views/tickseed_fast.spef: 95888 nets, every loaded driver annotated (1231 drivers without a load)
   PASS SDC build/views/tickseed_func.sdc: clocks clk reg_clk, 5176 port delays on reference pins, no unmatched object
   PASS SDC build/views/tickseed_bist.sdc: clocks clk reg_clk, 5176 port delays on reference pins, no unmatched object
   PASS SDC build/views/tickseed_shift.sdc: clocks clk reg_clk, 5180 port delays on reference pins, no unmatched object
   PASS pin order west: doc/pins/west.txt equals the layout
   PASS pin order east: doc/pins/east.txt equals the layout
   PASS pin order north: doc/pins/north.txt equals the layout
   PASS pin order south: doc/pins/south.txt equals the layout
   views: every view written to build/views and read back

.. code-block:: text

   tickseed.odb, tickseed.def          routed database and DEF at 354.672 x 222.48 um
   tickseed.v                          scan- and BIST-inserted netlist of the final layout
   tickseed_sim.f, tickseed_cells.v    simulation netlist with the SRAM models named
   tickseed.gds                        the GDS that the sign-off run judged
   tickseed.lef                        abstract: pins, M1-M7 obstructions, M8/M9 supply pins
   tickseed_{slow,typical,fast}.lib    functional-mode Liberty at SS, TT and FF (one session a corner)
   tickseed_{slow,typical,fast}.spef   SPEF at each corner's RC
   tickseed_{func,bist,shift}.sdc      the SDC of each mode as chip integration reads it
   doc/pins/{west,east,north,south}.txt  pin orders, equal to the layout

What stays thin
---------------

The margins are those of signoff-8, since the layout is the same: setup +1.9 ps at SS
on one macro write-data path, hold +3.1 ps at FF, and the worst slew at 312 ps of 320 ps.
