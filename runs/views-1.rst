Hand-off views of the fifth pass
================================

Input: the final database, DEF, netlist and GDS that ``make gds FIRST_ROUTE=single
ECO_INPUT=build/pnr/8_route.odb`` wrote from route-6 (333 threshold-voltage swaps, and in
the finishing stage's own report func setup -13.4 ps and hold +2.8 ps). We ran ``make
views -j4 THREADS=1`` and ``make views-cases`` of this commit on it. From an empty
``build/views/`` the views took 10 min 46 s while a sign-off run shared the machine (load
about 17 on 15 cores), and 9 min 38 s on the scripts of this commit. After a change to the
model script alone they took 2 min 29 s, and ``make views-cases`` took 3 min 5 s.

Every read-back passed, and so did the comparison of the committed pin orders:

.. code-block:: text

   PASS layout build/views/tickseed.odb
   PASS layout build/views/tickseed.def
   PASS layout: the database and the DEF agree
   PASS netlist build/views/tickseed.v
   PASS simulation netlist build/views/tickseed_sim.f: 7 files elaborate with tickseed as the top
   PASS GDS build/views/tickseed.gds
   PASS model build/views/tickseed.lef with build/views/tickseed_slow.lib
   PASS model build/views/tickseed.lef with build/views/tickseed_typical.lib
   PASS model build/views/tickseed.lef with build/views/tickseed_fast.lib
   PASS SPEF build/views/tickseed_slow.spef: 95228 nets, every loaded driver annotated (1034 drivers without a load)
   PASS SDC build/views/tickseed_func.sdc: clocks clk reg_clk, 5176 port delays on reference pins, no unmatched object
   PASS SDC build/views/tickseed_shift.sdc: clocks clk reg_clk, 5180 port delays on reference pins, no unmatched object
   PASS pin order south: doc/pins/south.txt equals the layout

The layout summary that both forms gave was a die of 354.672 x 222.48 um, 3,968 rows,
1,176,238 instances with all 22 macros fixed, 2,594 ports and 95,228 signal nets with
329,410 connections, none without a wire. Yosys found as many cells in the netlist, and
KLayout found every component of the DEF in the GDS under the one top cell. The 1,034
drivers without parasitics drive nothing: 15 unread inputs and 1,019 dummy loads of the
clock trees. The abstract carries 34 M8 straps of each supply beside the M9 pins.

Timing model
------------

The first models came from a run that reported its worst slack before
``write_timing_model``. That timing update stayed in the model, although the command sets
the port loads and derates aside. Written as the run's first timing update, the model
changed as follows (SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slack reported first
     - Model first
   * - ``hc_valid`` pin capacitance
     - 6.43 fF
     - 1.43 fF
   * - ``axi_arready`` clock to output at 1.44 fF
     - 658.0 ps
     - 640.1 ps

The 5 fF difference is exactly the load that the constraints put on every input. Slack
reported after the model differed too (hold at FF -4.7 ps against +3.5 ps before it), so
the views now report none and the read-back stands for it.

The read-back times a wrapper of one instance with nothing outside the block and the
clocks taken at the pins. Some of its lines (ps):

.. code-block:: text

                   slow                fast
   group  dir   setup     hold      setup    hold
   hc     inp   1084.5   -401.1     1095.3  -266.4
   hs     out    -66.0    882.4      391.0   511.7
   cqa    inp   1209.5   -392.4     1202.8  -265.4
   sqa    out    251.7    602.7      600.8   352.8
   dm     inp   1243.2   -332.5     1271.0  -232.3
   dm     out    349.3    609.9      670.2   356.4
   axi    inp   2473.0   -432.5     2426.9  -253.7
   axi    out   1570.9    631.4     1911.5   341.4

These count from the clock pins, and the block's registers see ``clk`` 322 to 511 ps
after its pin at SS (the model's clock tree paths). The negative hold slack at the inputs
and the -66.0 ps at ``hs_data`` are therefore no fault of the block. The chip must feed
the block's clock pins ahead of the neighbours' registers by about that insertion, which
the specification's budgets assume when they count from the mean clock arrival.

Broken views
------------

``make views-cases`` broke one view at a time, and each read-back failed on it:

.. code-block:: text

   FAIL build/views/cases/tickseed_slow.lib: 1 pins of the abstract are missing (hs_valid)
   FAIL build/views/cases/tickseed.lef: obstructions on M1, M2, M3, M4, M5, M6, M7, M8, not M1 to M7
   Warning 366: tickseed_func.sdc line 9101, port 'no_such_port' not found.
   FAIL build/views/cases/tickseed_slow.spef: 1 loaded drivers without parasitics (output2008/Y), 0 partly annotated
   ERROR: Module `\BUFx2_ASAP7_75t_R_MISSING' referenced in module `\tickseed' in cell `\_082923_' is not part of the design.
   FAIL build/views/cases/tickseed.gds: top cells ['stray', 'tickseed'], not tickseed alone
   FAIL pin order west: doc/pins/west.txt differs from the layout at hc_valid
   FAIL pin order south: doc/pins/south.txt differs from the layout at dm_out[10]

What was not checked
--------------------

- The three SPEF files are one extraction, because ASAP7 has one set of extraction rules.
- The models hold the functional mode only. Their arcs were not compared path by path
  with the block's own timing, and every arc through a macro rests on the typical SRAM
  Liberty.
- The simulation netlist was elaborated, not simulated. The scan shift and reset checks
  simulate the same netlist with their own file lists.
- The GDS read-back counts cells and the extent. Its shapes are left to sign-off's DRC
  and LVS.
- No parent design placed the abstract, so its pins and obstructions were read but not
  routed to.
