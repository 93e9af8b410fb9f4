Integration notes
=================

Tickseed-MPF is delivered as one hard block, ``tickseed``, with a die of
354.672 x 222.48 um and its long side east-west (*Tickseed-MPF
specification*, Floorplan). The translation layer sits on its west side, the
queue engines of controllers A and B on its east side, and the data mover bus
crosses it from north to south. The block contains its 22 SRAM macros, their
MBIST and 16 scan chains, and it is fed from chip bumps directly above
it. The ports and their protocols are specified in *Tickseed-MPF interface*.

The release sign-off run, release-1.0, was made by one ``make signoff`` from a
clean checkout, which built every stage from synthesis to the GDS at this
outline. It ended SIGNOFF PASS, with 30 checks passing, none failing and four
that do not apply. Setup passes in every mode, the closest by 1.9 ps at SS in
func and bist, and hold passes at FF in every mode, the closest by 3.1 ps in
func and shift and 4.1 ps in bist. No pin is over the slew limit (the worst
reads 312 ps at FF against 320 ps), and reset removal in shift passes by
24.2 ps. Routing passes with no marker, LVS with no short and DRC with no
violation. The power and static IR drop checks pass, and 26 of 30 mutants are
caught against a bar of 85%. The project's own checks of the same run pass,
utilization among them at 52.47% against 52%. The run rebuilt the layout of
the earlier run signoff-8 (the same DEF and netlist), and every figure of its
sign-off report equals signoff-8's. Every figure below names the run that gave
it.

Clocks
------

Both clock pins are on M4 at the middle of the west edge. ``clk`` runs at
1.176 ns (850 MHz) and clocks the core and all macros. ``reg_clk`` runs at
2.352 ns and clocks only the AXI4-Lite slave.

``reg_clk`` must be ``clk`` divided by two in the clock generator of the chip,
and each rising edge of ``reg_clk`` must meet a rising edge of ``clk`` at the
pins. The constraints define ``reg_clk`` with its rise at 0 ps and its fall at
1,176 ps against ``clk`` rising at 0 ps, and they time the two clocks as one
synchronous pair. Transfers between the AXI slave and the register file have no
synchronizer and get one ``clk`` period. The 425 MHz of the specification is a
period of 2.353 ns, and we constrain twice the ``clk`` period so that the edges
line up.

The constraints put no skew between the two pins. The only allowance for skew
between them, and for the jitter of either clock, is the uncertainty that all
paths are signed off with, 35 ps for setup and 8 ps for hold. The skew that
the chip clock tree leaves between the two pins, added to the jitter, must
therefore stay within 8 ps for hold and 35 ps for setup. The two trees inside
the block are timed together at sign-off, so they take nothing from that
allowance.

.. list-table:: Mean clock arrival at the registers (run release-1.0)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``reg_clk``
   * - SS
     - 503.8 ps
     - 521.0 ps
   * - TT
     - 376.6 ps
     - 374.1 ps
   * - FF
     - 304.8 ps
     - 288.5 ps

The port budgets count from these mean arrivals. The registers of a neighbour
should therefore see each clock edge when the registers of the block do, which
at SS is about 504 ps after the edge reaches the clock pin. The port registers
lie within 22.7 ps of the mean for ``clk`` and 4.9 ps for ``reg_clk`` at all
three corners in func and bist (run release-1.0). In shift mode the tester drives
one 10 ns clock onto both pins.

At SS the mean arrival of ``reg_clk`` is 17.3 ps later than that of ``clk``,
and at FF it is 16.3 ps earlier, both within the 30 ps to which *Tickseed-MPF
specification* (Clocking and power) matches the two trees (run release-1.0). The
same section puts the macro clocks 40 to 60 ps ahead of the mean flop clock at
FF. The ECO eco-9 trimmed that advance by moving 42 cells of the macro clock
tree one threshold-voltage flavour slower or faster, which took the 22 macros
from 43.6 to 78.2 ps to 47.8 to 53.9 ps at FF on the extraction of the routed
layout (run eco-9), and the project's own clock check reads the same 47.8 to
53.9 ps on the final layout (run release-1.0). Sign-off times every path between
the two clocks and every macro path with these arrivals, and none of them
fails, although the macro paths are estimates (Figures from typical SRAM
models).

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain, which
is the AXI slave alone. Both are active low, may be asserted asynchronously
and may be released at any time, because each passes through a reset
synchronizer of its domain in the block. The chip needs no reset synchronizer
for the block. In func and bist the path from each reset pin to its
synchronizer is bounded by one period of the clock of its domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``rst_n``
     - ingress, allocator, queues, pipelines, status path, control registers,
       time base, MBIST controller
     - 8 ``clk`` cycles (9.4 ns) with ``clk`` running
   * - ``reg_rst_n``
     - AXI slave
     - 8 ``reg_clk`` cycles (18.8 ns) with ``reg_clk`` running

Edges are counted in the clock of the domain from the change of the pin. The
ready outputs (``hc_ready``, ``cqa_ready``, ``cqb_ready`` and the AXI readies)
are 0 from the 2nd edge after the pin falls. The logic is held in reset from
the 3rd edge after the fall to the 4th after the rise, and the first
handshake can complete at the 6th edge after the rise. The two resets may be
asserted alone or together and released in either order.

A core reset alone loses all commands in flight without a status, so the
translation layer must treat it as an abort of everything outstanding. Note
that ``hs_valid`` can fall without a handshake. The SRAM contents, the nexus
table among them, are kept. While the core is in reset the AXI slave takes no
new address, and an access already taken is served after the reset. A
register reset alone stops nothing in the core and abandons the AXI transfer
in progress without a response, so the AXI master must be reset with
``reg_rst_n`` or be able to abandon a transfer.

Ports and pins
--------------

Each input is driven by ``BUFx2_ASAP7_75t_R`` with 5 fF of wire, and each
output drives 5 fF. A budget is the part of the clock period used outside the
block, before an input pin or after an output pin, counted from the mean
clock arrival at the registers. The minimum is 0 ps on both sides.
These are the budgets of func and bist, where ``sqx`` and ``cqx`` stand for
the ports of both sides. The two resets have no budget outside the block,
because they are asynchronous, and their rows give the bound on the path from
the pin to the reset synchronizer inside it.

.. list-table::
   :header-rows: 1
   :widths: 14 9 27 27 10 13

   * - Interface
     - Edge
     - Inputs
     - Outputs
     - Clock
     - Budget (ps)
   * - Host command
     - west
     - ``hc_valid``, ``hc_data``, ``hc_last``, ``hc_nexus``, ``hc_tag``
     - ``hc_ready``
     - clk
     - 470
   * - Host status
     - west
     - ``hs_ready``
     - ``hs_valid``, ``hs_data``
     - clk
     - 470
   * - Register bus
     - west
     - ``axi_awvalid``, ``axi_awaddr``, ``axi_awprot``, ``axi_wvalid``,
       ``axi_wdata``, ``axi_wstrb``, ``axi_bready``, ``axi_arvalid``,
       ``axi_araddr``, ``axi_arprot``, ``axi_rready``
     - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``,
       ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rresp``
     - reg_clk
     - 1,200
   * - Submission A and B
     - east
     - ``sqa_credit``, ``sqb_credit``
     - ``sqx_valid``, ``sqx_data``, ``sqx_last``, ``sqx_drive``,
       ``sqx_init``
     - clk
     - 590
   * - Completion A and B
     - east
     - ``cqx_valid``, ``cqx_data``
     - ``cqx_ready``
     - clk
     - 590
   * - Path status
     - east
     - ``path_up``
     -
     - clk
     - 590
   * - Data mover
     - north in, south out
     - ``dm_in``
     - ``dm_out``
     - clk
     - 530
   * - Test
     - west
     - ``scan_in``, ``mbist_start``
     - ``scan_out``, ``mbist_done``, ``mbist_fail``
     - clk
     - 470
   * - Test controls
     - west
     - ``test_mode``, ``mbist_mode``
     -
     - static
     - constant in each mode
   * - Scan enable
     - west
     - ``scan_en``
     -
     - clk
     - 5,000 in shift, constant 0 in func and bist
   * - Core reset
     - west
     - ``rst_n``
     -
     - clk
     - 1,176 to the synchronizer
   * - Register reset
     - west
     - ``reg_rst_n``
     -
     - reg_clk
     - 2,352 to the synchronizer

In shift each port has 5,000 ps of the 10 ns period on both sides, against
``reg_clk`` for the AXI ports and ``reg_rst_n`` and against ``clk`` for the
rest.

The global-route stage repairs hold as if every data input arrived 15 ps
before its 0 ps minimum, and ``dm_in`` 25 ps before it. The clocks, the resets
and the three test controls keep their budgets. The margin is needed because
sign-off's session at FF counts the budgets from a reference register about 10
ps earlier in the tree than the one that the flow's three-corner sessions pick
(runs signoff-7 and eco-8). Before this margin the flow read seven input-port
paths with 5 to 7 ps to spare that missed hold by up to 5.0 ps at sign-off
(run signoff-7). In run release-1.0 every path from an input port meets hold at
FF with the 0 ps minimum in func, bist and shift, the closest by 5.6 ps from
``cqa_data[55]`` into ``u_match_a``, and the seven paths that missed before
pass by 10.1 ps (``scan_in[12]``) or more. These figures are read from the
worst path to each endpoint in sign-off's timing at FF. The chip therefore
needs no more hold time at the input pins than the 0 ps minimum.

The pins are grouped by interface along each edge. West and east pins are on
M4 and M6, at least two tracks apart. The data mover pins alternate between
M5 (even bits) and M7 (odd bits). The exact place and layer of each pin are
given in the pin order files (Pin orders).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in order
   * - west, north to south
     - ``hc_*``, the clock and reset pins around the middle (``clk`` just
       above ``reg_clk``), then ``hs_*``, ``axi_*``, and the test pins at the
       south end
   * - east, north to south
     - ``cqa_*``, ``sqa_*``, ``path_up``, ``sqb_*``, ``cqb_*``, so side A is
       in the upper half and side B in the lower half
   * - north
     - ``dm_in`` in a band of about 54 um near the middle of the width
   * - south
     - ``dm_out`` in the same band

Flow control
------------

The host side, the completion streams and the register bus use valid and
ready. The submission streams have no ready and run on credits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Interface
     - Flow control
     - Depth in the block
   * - Host command
     - ``hc_ready``, a register
     - four commands (eight beats)
   * - Host status
     - ``hs_ready``
     - 10 statuses. With ``hs_ready`` held low the block takes exactly 13
       hits before ``cqa_ready`` and ``cqb_ready`` stay low
   * - Submission A, B
     - one credit pulse per command of two beats
     - a 10-bit credit counter per side, 0 after a core reset, saturating at
       1,023
   * - Completion A, B
     - ``cqx_ready``, a register
     - a two-entry input register per side, one completion per cycle
   * - Register bus
     - AXI4-Lite valid and ready
     - one operation at a time, answered within 16 ``reg_clk`` cycles while
       the core is out of reset

Queue engines
-------------

The queue engines of A and B connect to ``sqa_*`` and ``cqa_*``, and to
``sqb_*`` and ``cqb_*``. Each must keep these rules:

* The engine must take all beats the block sends within the credits it has
  granted. The two beats of a command come in consecutive cycles, at most one
  command every two cycles per side. At most 1,023 commands may be granted at
  a time, because the credit counter saturates there.
* ``sqx_init`` is the link reset. It is 1 from the 3rd ``clk`` edge after
  ``rst_n`` falls until the 5th edge after it rises, which is 10 cycles at the
  minimum reset length. While it is 1 the engine discards all buffered
  commands, including one cut off after its first beat, and retires its
  outstanding commands without sending completions for them, then or later.
  The engine must react to a pulse of 4 cycles.
* The block ignores credit pulses presented while ``sqx_init`` is 1. After it
  falls the engine returns its whole buffer by credit pulses, starting from a
  count of 0 in the block, and the first pulse can be presented in the first
  cycle in which ``sqx_init`` is 0.
* Each completion must carry the CID of its submission, unchanged, and must
  come back on the side that received the submission.
* A controller must send at most one completion per command. A repeat that it
  cannot avoid is dropped without harm only if it reaches the block before
  the generation of its slot comes round again, which takes 64 new
  generations of the slot (63 reuses when none is reissued). Under load that
  can take as few as 63 allocations in one half, about 126 cycles, so no time
  limit on a repeat is safe. A later repeat can hit the newer command in that
  slot and give the host a wrong status.
* No controller may hold a command longer than DRAIN, which software sets
  from the limit of the controllers.

Path status
-----------

``path_up`` is a level synchronous to ``clk``, one bit per drive and side
(bit d for drive d on A, bit 24 + d on B), and should come from a register.
The block samples it every cycle and moves the affected slots within two
scans (8 x LOG_DEPTH = 6,144 cycles). A change that lasts less than a scan
may be missed.

Data mover neighbours
---------------------

The data mover bus enters on the north edge (``dm_in``) and leaves on the
south edge (``dm_out``). It passes two pipeline stations of 592 flops each,
``u_dm_north`` in the upper rows of the logic spine and ``u_dm_south`` in the
lower rows, so ``dm_out`` equals ``dm_in`` delayed by exactly two ``clk``
cycles. The stations have no reset and no enable, so the latency holds in
func and bist and through either reset, and ``dm_out`` is unknown for the
first two cycles after power-up. In shift the station flops are part of the
scan chains and the bus carries no data.

Bit i of ``dm_in`` and bit i of ``dm_out`` are at the same x, in a band over
the backs of the two central macros and the gap between them. The neighbour
to the north must place its outputs, and the neighbour to the south its
inputs, in the same order at the same x so that the bus runs straight
through (Pin orders). Each side of the bus has 530 ps of the period outside
the block.

In run release-1.0 all 592 ``dm_in`` bits meet hold into ``u_dm_north`` in
every mode, the closest by 33.8 ps at FF. The north neighbour therefore needs
no more hold time than the 0 ps minimum of the budget.

Power
-----

The power of the block at sign-off is 98.6 mW (run release-1.0), an estimate
because the macros have typical-only models. It was computed at the SS corner
in func mode, with ``clk`` at 1.176 ns and ``reg_clk`` at 2.352 ns, on the
final netlist with extracted parasitics. The activity of all pins comes from
the workload run of the testbench on that netlist over its whole 10.7 us (run
release-1.0). That run sends 4,000 commands back to back, one every two cycles,
over 32 nexuses, with the controllers answering after short delays and
repeating 2% of their completions, and with one path lost and restored in the
middle. It also puts new random data on ``dm_in`` in each cycle, so each bus
bit toggles in half of the cycles. Glitches are not counted.

.. list-table:: Power by group (run release-1.0)
   :header-rows: 1

   * - Group
     - Power
   * - Macros, with the 2.0 mW per 256x128 and 1.2 mW per 256x64 macro of
       the specification (39.2 mW in all)
     - 55.2 mW
   * - Combinational cells
     - 18.8 mW
   * - Sequential cells
     - 13.0 mW
   * - Clock trees
     - 11.6 mW
   * - Total
     - 98.6 mW

In bist all 22 macros are clocked in each cycle, which gives the highest
power of the block. The macros alone then draw about 92 mW by the estimate of
the specification.
No power run or IR check covers bist.

Power grid and bumps
--------------------

No signal of the block goes above M7. M1 and M2 rails feed M5 straps at a
pitch of 10.8 um, and the main mesh is on M8 (east-west) and M9 (north-south),
1.6 um straps with one strap of each rail at a pitch of 6.4 um. The M9 straps
are the power pins of the block. The block occupies all layers up to M9, so
chip wiring must go around it.

The static IR drop is judged with each rail fed from chip bumps directly over
the block, on a 50 um pitch for each rail. Each bump is a 16 um pad, and each
M9 strap of its rail that crosses the pad is fed at the centre line of the
pad and 6 um either side of it. The feed points are generated from the power
grid by ``make bumps``.

.. list-table:: Bump centres, in um from the die's lower-left corner
   :header-rows: 1

   * - Rail
     - x
     - y
     - Bumps
     - Feed points
   * - VDD
     - 25 to 325, pitch 50
     - 25 to 175, pitch 50
     - 28
     - 204
   * - VSS
     - 50 to 350, pitch 50
     - 50 to 200, pitch 50
     - 28
     - 204

At the workload's power the drop is 2.14% (13.5 mV) on VDD and 1.98% (12.5 mV)
on VSS, against the limit of 3% (18.9 mV at 0.63 V) (run release-1.0). These are
estimates, since the power is. The figure holds only for a chip that puts its
bumps on this grid. Each feed point is an ideal supply, so the drop in the
package, the bumps and the chip metal up to the M9 straps is not in it. The
3% is the part of the limit that the block takes, and the chip must budget its
drop up to the bumps separately, since the two add.

Modes and test
--------------

``test_mode`` and ``mbist_mode`` are constants in all modes of the
constraints, so their delays are not timed. They must come from static chip
test controls and settle before the mode is used. ``scan_en`` is held at 0 in
func and bist. In shift mode it is left free and timed like a data input
against the 10 ns tester clock (5 ns of the period outside the block), so
the tester can drop it for a capture cycle and raise it again.

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 8 20 44

   * - Mode
     - test_mode
     - scan_en
     - mbist_mode
     - Clocks
     - Entry
   * - func
     - 0
     - 0
     - 0
     - ``clk`` 1.176 ns, ``reg_clk`` 2.352 ns
     - Both resets released. Software loads the nexus table over AXI before
       the first command, writing LO before HI for each entry.
   * - bist
     - 0
     - 0
     - 1
     - as func
     - ``mbist_mode`` set to 1 while ``rst_n`` is low, then ``rst_n``
       released and ``mbist_start`` raised.
   * - shift
     - 1
     - 1, timed
     - 0
     - one 10 ns tester clock on both pins
     - ``rst_n`` and ``reg_rst_n`` held high. Data enters on ``scan_in`` and
       leaves on ``scan_out``.
   * - test capture
     - 1
     - 0
     - 0
     - tester clock
     - ``scan_en`` low between shifts, with the macro bypass on. Its
       changes are timed in shift mode, the capture paths are not.

In bist March C- runs on all 22 macros at 850 MHz. ``mbist_done`` rises 5,124
cycles after the start, and ``mbist_fail`` and the MBIST and MBIST_MAP
registers are valid from then on. BIST is left under ``rst_n`` in the same
way, and the nexus table must then be reloaded, because the test overwrites
all macros. The BIST run of the testbench measures 5,124 cycles and passes on
the RTL and on the final netlist, as does its run with planted faults, which
flags the faulty macros and no others (run release-1.0). The project's own
March C- simulations of every macro, with an abort and two fault maps, pass
on the RTL and on the final netlist (run release-1.0).

In test mode (``test_mode`` 1) the resets come straight from the pins and each
collar drives the read data of its macro from the macro inputs, so the logic
around each macro is observable. The 16 chains run from ``scan_in`` to
``scan_out`` and are 788 or 789 flops long, with one lockup latch where a
chain passes from the ``reg_clk`` flops to the ``clk`` flops (run release-1.0).
Every scan flop inverts, because the ASAP7 scan flop has only an
inverted output. A bit therefore reaches ``scan_out`` after N shifts,
complemented when the chain length N is odd. The chain report of the scan
stage gives the length and polarity of each chain. The shift simulation through
all 16 chains at 10 ns and the capture simulation through the 22 bypasses
pass on the final netlist (run release-1.0). The RTL has no
chains, and its ``scan_out`` is 0. No capture patterns come with the block.

Reset removal in shift passes from both reset pins, the closest by 24.2 ps at
FF from ``reg_rst_n`` to its synchronizer (run release-1.0).

Memory BIST on the tester
~~~~~~~~~~~~~~~~~~~~~~~~~

The tester runs March C- from the test pins with ``clk`` at 850 MHz and
``reg_clk`` at half that, as in functional mode. The pins alone give pass or
fail, and the register bus is needed only to find the failing macros.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Step
     - Pins
     - Result
   * - Enter
     - ``test_mode`` 0, ``scan_en`` 0. ``rst_n`` low for at least 8 ``clk``
       cycles, ``mbist_mode`` set to 1 while it is low, then ``rst_n`` high
     - ``mbist_done`` and ``mbist_fail`` are 0
   * - Start
     - a rising edge on ``mbist_start``, or ``mbist_start`` held at 1
       through the release of ``rst_n``
     - all 22 macros are tested in parallel
   * - Wait
     - ``clk`` running, at most 20,000 cycles
     - ``mbist_done`` rises at the edge that *Tickseed-MPF interface* gives
       under BIST and scan, and stays at 1 until ``rst_n`` falls
   * - Judge
     - ``mbist_fail`` sampled while ``mbist_done`` is 1
     - 0 is a pass. On a 1, MBIST_MAP names each failing macro
   * - Leave
     - ``rst_n`` low, ``mbist_mode`` 0, ``rst_n`` high, then the nexus table
       reloaded
     - ``mbist_done``, ``mbist_fail``, MBIST and MBIST_MAP read 0

There is one run per reset, so a second start edge before the next reset is
ignored. A reset in the middle of a run ends it for good. The reset reaches
the controller at the 3rd edge after ``rst_n`` falls, the macros see no
operation from the 4th, and the flags read 0. After the release nothing
happens until a new start edge, which runs the whole test again from the
first row. A tester that loses a run therefore repeats it from Enter.
``mbist_mode`` may stay at 1 through such a reset.

Scan on the tester
~~~~~~~~~~~~~~~~~~

Both clock pins take the tester's one shift clock at 10 ns, for the shift and
for the capture cycle. In ``test_mode`` the two resets reach the logic straight
from their pins, so they are held high for the whole pattern. Each collar then
returns the bypass word of its macro's inputs as read data, so no macro
content enters a capture.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture cycle
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``mbist_mode``, ``mbist_start``
     - 0
     - 0
   * - ``rst_n``, ``reg_rst_n``
     - 1
     - 1
   * - ``clk``, ``reg_clk``
     - shift clock
     - shift clock, one edge
   * - functional inputs
     - any
     - the values that the pattern was computed for

Every scan flop's output is QN, so each stage inverts, and ``scan_out`` shows
a chain's last flop inverted. A bit shifted in arrives at ``scan_out``
inverted when its chain has an odd number of flops. The scan stage's chain
report (``reports/scan_chains.rpt``) lists each chain's flops in order from
``scan_in``, with its length, polarity and the position of its lockup latch.
A chain that holds register-clock flops passes to the core-clock flops through
that latch, so the chains shift correctly only when both clock pins carry the
same edges.

Figures from typical SRAM models
--------------------------------

The SRAM macros have one Liberty view, typical at 0.7 V and 25 C, which is used
at all corners with 10% OCV instead of the 5% of the standard cells. These
figures rest on it and are estimates:

* the timing of all paths that start or end at a macro, at all corners of
  sign-off and of the Liberty view of the block
* the macro clock advance against the flops
* the power (98.6 mW, run release-1.0) and the static IR drop (2.14% and 1.98%,
  run release-1.0)
* the power of bist (about 92 mW in the macros, estimated by the specification)

The macros have no layout either. In the GDS they are empty cells, and their
layout must be merged in at chip level.

Hand-off views
--------------

``make views`` writes every view of the final layout into ``build/views/``
and reads each one back once with a tool that uses it. The target fails when
a read-back fails or when the committed pin orders differ from the layout.
``make views-cases`` breaks one view at a time in a copy and shows that its
read-back fails on it.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Read back by
   * - Routed database at the fixed outline
     - ``tickseed.odb``, ``tickseed.def``
     - OpenROAD reads each, and both give the same die, core, rows,
       instances, fixed macros, ports and connections, with no net left
       without a wire
   * - Netlist, scan and BIST inserted
     - ``tickseed.v``
     - Yosys against the kit's Liberty, with as many cells as the layout has
       instances and all 22 macros
   * - Netlist for simulation
     - ``tickseed_sim.f``, naming ``tickseed.v``, cell models built from the
       Liberty (``tickseed_cells.v``), the empty fillers, decap and taps, the
       clock gate and the SRAM models of the testbench
     - Icarus elaborates it with ``tickseed`` as the top, without a warning
   * - GDS, as sign-off judges it
     - ``tickseed.gds``
     - KLayout finds one top cell ``tickseed`` at the die's extent, with
       every component of the DEF placed in it
   * - Abstract
     - ``tickseed.lef``
     - OpenROAD with the technology LEF: the size of the die, signal pins on
       M4 to M7, supply pins on M8 and M9, obstructions on M1 to M7 only
   * - Timing models, functional mode
     - ``tickseed_slow.lib``, ``tickseed_typical.lib``, ``tickseed_fast.lib``
     - OpenROAD with the abstract: the same pins and directions, and a
       wrapper of one instance timed at each corner, where every pin has an
       arc but the ones listed below
   * - Parasitics
     - ``tickseed_slow.spef``, ``tickseed_typical.spef``,
       ``tickseed_fast.spef``
     - OpenSTA with the netlist, every driver with a load annotated
   * - Constraints by mode
     - ``tickseed_func.sdc``, ``tickseed_bist.sdc``, ``tickseed_shift.sdc``
     - OpenSTA on the netlist, with no object unmatched and ``check_setup``
       clean but for the tied clock pins of the spare flops
   * - Spare cells
     - ``tickseed_spares.csv``, with its summary ``tickseed_spares.txt``
     - OpenROAD with the routed database, in which every row's instance has
       the row's master, place, orientation, cluster, region, unit and free
       state, every spare instance is listed and the counts by master agree

The simulation file list names its files from the project's root and is read
with ``-f`` by Icarus.

Timing models
~~~~~~~~~~~~~

Each Liberty file comes from an OpenROAD run of its own, because with several
corners loaded the fast model takes the slow clock-to-output delays. The
models hold the functional mode, with the block's own timing from each port
to its registers and from the registers to each output. They rest on the
following:

* The parasitics extracted from the routed block. ASAP7 has one set of
  extraction rules, so the three SPEF files are one extraction under the
  names of the three corners.
* The kit's cell Liberty at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
  (0.77 V, 0 C). The SRAM Liberty has a typical view only, so every arc
  through a macro or its clock is an estimate at SS and FF.
* No OCV derate, port delay or port load, which ``write_timing_model`` sets
  aside. The parent applies its own derates to the model's arcs.
* The func constraints as chip integration reads them, without the driving
  cell on ``clk`` and ``reg_clk``, because ``write_timing_model`` would add
  that cell's delay to every arc. The data inputs keep their ``BUFx2``, so
  their arcs hold the input slew that the block was timed with.

The arcs count from the clock pins. Each clock pin also carries its insertion
delay to the registers as a minimum and maximum clock tree path. OpenSTA
takes an ideal clock at the block's registers through them, and a propagated
clock at the pin. In the slow model that the ``make views`` of run release-1.0
wrote, ``clk`` reaches the registers 337.0 to 481.1 ps after its pin on a
rising edge (353.3 to 520.1 ps falling), so the chip must feed the block's
clock pins ahead of the neighbours' registers by about that much, as the port
budgets assume.

In the functional mode these pins have no arc: ``test_mode``, ``scan_en``
and ``mbist_mode`` (constants of the mode), ``axi_wstrb``,
``axi_awprot``, ``axi_arprot`` and bits 1 and 0 of ``axi_awaddr`` and
``axi_araddr`` (never read), and bit 0 of ``axi_bresp`` and ``axi_rresp``
(tied to 0).

Constraints
~~~~~~~~~~~

The SDC of each mode is written by ``write_sdc`` after the mode's
constraints have been read on the final layout with its parasitics. Each
port delay therefore names the register nearest the mean clock arrival as
its reference pin, and the files need none of the project's scripts. The
reasons for each exception stand in the project's constraints, which the
header of each file names. ``reg_clk`` is defined at twice the period of
``clk`` with both clocks rising at 0 and no clock groups, so the two are
timed as one synchronous source (Clocks).

Pin orders
----------

``doc/pins/`` holds one file for each neighbour, written from the final
database by ``make pin-orders``: ``west.txt`` for the translation layer
(host command and status, AXI, clocks, resets and test pins), ``east.txt``
for the queue engines of A and B (``sqa_``, ``cqa_``, ``sqb_``, ``cqb_`` and
``path_up``), ``north.txt`` for the data mover's upstream neighbour
(``dm_in``) and ``south.txt`` for its downstream neighbour (``dm_out``). Each
line gives a pin, its direction, its layer and the centre of its shape from
the die's lower-left corner in um, in order along the edge: north to south on
the west and east edges, west to east on the north and south edges.

The floorplan places the pins. Clock and data mover pins have fixed places,
and the others lie in their interface's stretch of edge in an order that the
pin placer takes from the netlist, so a change of the logic at the ports can
change it. ``hc_last``, which had no load in release 1.0 and sat at the north
end of the ``hc_`` stretch, now lies inside it, and the pins of that stretch
south of it moved by one place. ``make views`` fails when a fresh copy from
the final database differs from the committed one.

Spare cells and metal-only ECOs
-------------------------------

The block carries clusters of unused cells, so that a late logic fix can be
made by changing only the signal wiring. A metal-only ECO cannot add a cell,
so every gate and flop that such a fix may need must already be placed near
the logic it fixes. Each cluster is named by a two-digit number NN, and its
instances are ``spare_NN_`` followed by the tag below.

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - Tags
     - Master
     - Typical use
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
     - an inverted signal, the select of ``mux``
   * - ``buf0``, ``buf1``
     - ``BUFx2_ASAP7_75t_R``
     - a delay or a split load
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - a gated or qualified signal
   * - ``aoi21``, ``oai21``, ``ao21``, ``oa211``, ``aoi22``
     - ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``OA211x2``, ``AOI22x1``
       (``_ASAP7_75t_R``)
     - a term added to a condition
   * - ``xnor``
     - ``XNOR2x2_ASAP7_75t_R``
     - a compare or a parity bit
   * - ``mux``
     - ``AO22x1_ASAP7_75t_R``
     - a two-way multiplexer, with a spare inverter on its select, since
       ASAP7 has no MUX2
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - a ``clk`` flop without reset
   * - ``dffr``
     - ``DFFASRHQNx1_ASAP7_75t_L``
     - a ``clk`` flop with asynchronous reset and set, both active low
   * - ``rdff0``, ``rdff1``
     - ``DFFHQNx1_ASAP7_75t_L``
     - ``reg_clk`` flops, only in the clusters nearest the register file
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - drive the cluster's tie nets ``spare_NN_lo`` and ``spare_NN_hi``

Every input of a spare is on ``spare_NN_lo``, the flops' clock pins
included, except ``RESETN`` and ``SETN`` of ``dffr``, which are on
``spare_NN_hi``. The outputs are left open. The spares therefore never
switch, load no clock tree and draw only leakage. They are on no scan chain,
and no repair or threshold-voltage swap of the flow touches them. Every
spare, both tie cells and both tie nets are marked dont_touch in the
database.

Each cluster lies in one region of the floorplan (*Tickseed-MPF
specification*, Floorplan). The list in the hand-off views also names, for
each cluster, the RTL unit whose cells lie nearest (``u_regs``,
``u_ingress``, ``u_cpl_a`` and so on).

.. list-table:: Clusters by region (run signoff-10)
   :header-rows: 1

   * - Region
     - Area
     - Clusters
   * - ``west``
     - west zone, west of the macro tiers, with ingress, the status output
       and the register file
     - 11
   * - ``spine``
     - logic spine between the macro tiers
     - 10
   * - ``east``
     - east zone, east of the macro tiers, with the submission and
       completion registers and the matchers
     - 8
   * - ``channel``
     - within the height of a macro tier, in the pin channels and gaps
       between its macros
     - 13

In the final layout (run signoff-10) the centre of each cluster is 28.6 um
from its nearest neighbour at the median, and 46.3 um at most. No standard
cell is more than 51.8 um from a cluster centre, the farthest being a clock
gate of metadata bank 1 (``u_meta.g_bank[1].u_ram.u_clock_gate.u_icg``),
nearest to cluster 37. These distances are straight lines, from the centre
of a cell to the mean of the cell centres of a cluster, and fill, decap and
taps are left out. The spares take 94.2 um2 and count as cells in the
utilization of 52.32%.

Spare-cell list
~~~~~~~~~~~~~~~

``make views`` writes ``tickseed_spares.csv`` from the final database, one
row for each spare instance, tie cells included. The summary
``tickseed_spares.txt`` beside it gives the clusters by region, the pitch and
reach above, and the count of spares by master. The read-back loads the
routed database of the views in a fresh OpenROAD session and fails on any
row that differs from it, on a spare that the list lacks, and on a count by
master that differs.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - ``spare_NN_TAG``
   * - ``master``
     - the library cell
   * - ``x_um``, ``y_um``
     - the lower-left corner of the cell, in um from the die's lower-left
       corner
   * - ``orientation``
     - as the database gives it (``R0``, ``MX``, ``MY``, ``R180``)
   * - ``cluster``
     - NN
   * - ``region``
     - ``west``, ``spine``, ``east`` or ``channel``
   * - ``unit``
     - the RTL unit whose cells lie nearest
   * - ``free``
     - ``yes`` while every input is on the cluster's tie nets and no output
       is connected. A tie cell is free while its net reaches only cells of
       its own cluster.

A row of an unused inverter reads, for example (with an invented place)::

  spare_00_inv0,INVx1_ASAP7_75t_R,42.5920,60.0000,R0,00,west,u_ingress,yes

Using a spare
~~~~~~~~~~~~~

A metal-only ECO keeps the base layers as they are. Every cell keeps its
place, and the transistors, M1 and the rails do not change. Only the signal
wires on M2 to M7 and the vias from the M1 pins up to them change, and the
power grid stays as it is. In OpenROAD, on the routed database, a fix goes
as follows:

#. Pick free spares of the cluster nearest the logic to fix, by the
   ``unit`` column and the place in the list.
#. Clear dont_touch (``setDoNotTouch 0``) on each spare that the fix uses,
   on the cluster's tie nets and on every functional net that it rewires.
   The database refuses to connect or disconnect a pin of a dont_touch
   instance or net (ODB-0372).
#. Start an incremental global route (``global_route -start_incremental``).
#. Move the inputs that the fix uses from ``spare_NN_lo`` or
   ``spare_NN_hi`` to their new nets, and connect the output. Inputs that
   the fix does not use stay on the tie net. A spare flop's clock pin goes
   to a leaf net of its clock tree, and the tree's timing must then be
   checked again.
#. End the global route (``global_route -end_incremental``) and run
   ``detailed_route``, which routes the changed nets and leaves the routed
   ones in place.
#. Mark the used spares and the tie nets dont_touch again, so that later
   repairs leave them alone.

The ECO database is then signed off like any other layout. A fresh spare
list from it must give the same instance, master, place and orientation in
every row, which shows that no cell has moved. Only the ``free`` column of
the used spares changes, to ``no``. A spare flop is not on a scan chain, so
logic that it adds is not covered by scan.

Decap
~~~~~

The rows also carry decoupling capacitance cells (``DECAPx1`` to
``DECAPx10``, instances ``DECAP_*``). The global-route stage puts them into
the gaps of sparse parts of the core only, where the cells fill little of
the rows and bring few signal pins: the corner zones beyond the macro tiers,
the rows along the keep-outs and the edges of the central gaps. There they
take neither routing tracks nor pin access from the logic. Plain fillers
take every other gap after routing. Decap cells have the LEF class CORE
SPACER and, like the fillers, take no part in the utilization. They carry
M1 shapes of their own, so a metal-only ECO leaves them where they are.

.. list-table:: Decap by region (run signoff-10)
   :header-rows: 1

   * - Region
     - Decap area
   * - ``west``
     - 5,850.5 um2
   * - ``spine``
     - 0.0 um2
   * - ``east``
     - 3,069.9 um2
   * - ``channel``
     - 2,641.1 um2
   * - total
     - 11,561.6 um2
