Sixth pass, first whole sign-off (signoff-6, on eco-7)
=====================================================

Input: the sixth pass as route-7 and eco-7 left it (runs/route-7.rst), from
``make signoff FIRST_ROUTE=single ECO_INPUT=build/pnr/8_route.odb SIGNOFF_FLAGS=--record``
on the sources of commit 0ae2aaa, with the pending rows of signoff-5. It ran from
11:52 to 14:12 (2 h 20 min) at ``-j 8``, with the own checks and views beside it and, for
part of the time, ECO trials (runs/eco-8.rst).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL tickseed (not signed off): 24 passed; failed: routing, drc, lvs; open: slack,
   electrical; not applicable: frozen, antenna, levels, faults, record

The three failures are pending rows that nothing fails under any more:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 607 s
           fail pending/*: nothing fails under the pending row tickseed:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1858 s
           fail pending/*: nothing fails under the pending row tickseed:drc: remove the row
           note: the deck ran on 166 of the die's 828 windows; --seed draws others
           note: 46675 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  routing      6 of 7 items passed, 8368 s
           fail pending/*: nothing fails under the pending row tickseed:routing: remove the row

So the sixth pass's layout passes routing, DRC and LVS: the allocator cluster that held
every marker of route-4 to route-6 is gone (place-9, route-7). A second DRC run alone
(``--only drc``, 1,101 s) gave the same result. The rule counts in the DRC's
violations file are those 46,675 unjudged markers (V5.M6.AUX.2, V4.M5.AUX.2, M1.S.2,
LIG.S.4-5 and others), spread over the whole die.

Open checks
-----------

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 3726 s
           fail slew/func/SS: 59 pins over; worst _127796_/A2 0.3883 ns (at most 0.32) ...
           fail slew/func/FF: 59 pins over; worst _127796_/A2 0.3986 ns (at most 0.32) ...
   OPEN  slack        63 of 66 items passed, 3730 s
           fail hold/func/FF: -0.005044 ns (at least 0), scan_in[12] to u_ingress.beat_data[605]$_DFFE_PP_/SI; 8 of 27916 endpoints miss, by 0.01666 ns in all
           fail hold/bist/FF: ... 7 of 27846 endpoints miss
           fail hold/shift/FF: ... 8 of 27894 endpoints miss

Slew: the 59 pins are the loads of two placement repair buffers, BUFx10 place12004
(54 loads over x 312 to 350 um, y 57 to 86 um, east zone) and BUFx10 place11806 (63 loads
over x 3 to 18 um, y 113 to 140 um, west zone). The flow repairs slew on estimates up to
the global route; this pass had no repair on extracted parasitics.

Hold at FF, func (sign-off's sta.tsv, the eight misses):

.. code-block:: text

   -5.0 ps  scan_in[12]      to u_ingress.beat_data[605]/SI
   -3.0 ps  cqa_data[14]     to u_match_a.payload[14]/D
   -2.6 ps  cqb_data[111]    to u_match_b.skid_cid[15]/D
   -2.4 ps  cqa_data[14]     to u_match_a.payload[126]/D
   -1.7 ps  u_regs.w_data[16] to u_regs.nexus_lo[16]/D      (eco-7 read -1.7 ps too)
   -1.0 ps  scan_in[10]      to u_ingress.beat_data[854]/SI
   -0.8 ps  cqa_data[70]     to u_match_a.payload[70]/D
   -0.2 ps  cqa_data[70]     to u_match_a.payload[182]/D

The register path matches the flow to 0.1 ps. The seven input-port paths are ones that
the flow reads with 5 to 7 ps of margin: their budgets count from the register nearest
the mean clock arrival, and sign-off's session at FF picked
u_data.g_bank[3].g_lane[2].u_collar.fail, whose early clock arrival is 288.0 ps, where a
flow session with the fast corner alone picks a register at 297.7 ps (eco-8 trial). The
cells of these paths (port buffer BUFx2 and one gate) are already of the slowest flavour.

Setup passes everywhere: func and bist +6.6 ps at SS, shift removal +21.0 ps at FF.

Own checks of the same ``make signoff``
---------------------------------------

.. code-block:: text

   PASS scan shift: 16 chains, 1594 shifts at 10 ns
   PASS scan capture: 22 macros, 2512 bits through the bypass in 4 captures
   PASS reset xprop: 19 control outputs known at every clk edge from 8 to 40 after the resets fell
   BIST on RTL and netlist: done at edge 5124 (limit 20,000), fault runs flag exactly the planted macros
   utilization 52.58% (cells, taps and macros over the core)      FAIL (51.5 to 52.5)
   reg_clk mean insertion +18.8 ps against clk at the slow corner, -17.4 ps at the fast corner
   macro clock advance at FF 44.8 to 80.0 ps, six macros over 60    FAIL (40 to 60)
   clk skew 51.3 ps SS, 38.2 ps FF; reg_clk 45.1 ps SS, 12.5 ps FF
   SLVT share 7.63% of 93,590 standard cells                       passes
   chain lengths 788 to 789 flops, spread 0.13%                    passes

The six macros over 60 ps are the north tier's data bank 1 (63.7 to 75.0 ps) and
metadata banks 0 and 1 (77.8, 80.0 ps), all under one wire buffer of the macro tree;
eco-8 trims them. Cell area rose from 12,927.6 um2 (signoff-5) to 13,154.5 um2, with
the spread placement's longer wires (wire length 1,301,770 to 1,359,070 um); that
takes utilization 0.08 points over the own check's band. The metrics' failure stopped
``make -j 2 own-checks views`` before every view was built; the target now keeps going
(``-k``).

Other figures: power 98.7 mW with the bench's workload (signoff-5: 97.7), die
78,907 um2, IR passes.
