Integration notes
=================

Tickseed-MPF is delivered as one hard block, ``tickseed``, placed between the
translation layer on its west side and the queue engines of controllers A and
B on its east side, with the data mover bus crossing it north to south. This
note lists what the chip around it must provide. The ports and their protocols
are in *Tickseed-MPF interface*, and the floorplan and clocking in
*Tickseed-MPF specification*.

Clocks
------

``reg_clk`` must be ``clk`` divided by two, with its rising edges on every
second rising edge of ``clk`` at the block's pins. The chip's clock generator
has to give that phase relation, and the chip clock tree has to keep it up to
the pins. The block's constraints take the two pins as one synchronous source
with no skew between them, and the transfers between the AXI slave and the
register file are timed on that basis without a synchronizer. Skew between
the two pins at chip level comes out of the block's 35 ps setup and 8 ps hold
uncertainty. Both clock pins are at the middle of the west edge.

In shift mode both pins carry the tester's shift clock (10 ns).

Resets
------

``rst_n`` and ``reg_rst_n`` may be asserted asynchronously. Each must stay low
for at least 8 cycles of its own clock while that clock runs: 9.4 ns for
``rst_n`` and 18.8 ns for ``reg_rst_n``. They may be asserted alone or
together and released in either order. A core reset alone loses all commands
in flight without a status, so the translation layer must treat it as an
abort of everything outstanding. ``hs_valid`` can fall at a core reset without
a handshake. The AXI master should be reset with ``reg_rst_n`` or be able to
abandon a transfer, because the slave drops its response.

Queue engines
-------------

The queue engines of A and B connect to ``sqa_*``, ``cqa_*`` and ``sqb_*``,
``cqb_*``. Each must keep these rules:

* The submission streams have no ready. The engine must take all beats the
  block sends within the credits it has granted. One credit pulse grants
  buffer for one command of two beats, and at most 1,023 commands may be
  granted at a time, because the block's counter saturates there.
* While ``sqx_init`` is 1 the engine discards all buffered commands,
  including one cut off after its first beat, and retires its outstanding
  commands without sending completions for them, then or later. The block
  ignores credit pulses presented while ``sqx_init`` is 1.
* After ``sqx_init`` falls the engine returns its whole buffer by credit
  pulses, starting from a count of 0 in the block. A pulse counts from the
  first cycle in which ``sqx_init`` is 0.
* The engine must react to an ``sqx_init`` pulse of 4 cycles. At the minimum
  reset length the block gives 10.
* Each completion must carry the CID of its submission, unchanged.
  A completion must come back on the side that received the submission.
* A controller must send at most one completion per command. A repeat that
  it cannot avoid is dropped without harm only if it reaches the block
  before the generation of its slot comes round again, which takes 64 new
  generations of the slot (63 reuses when none is reissued). Under load that
  can take as few as 63 allocations in one half, about 126 cycles, so no time
  limit on a repeat is safe. A later repeat can hit the newer command in that
  slot and give the host a wrong status.
* No controller may hold a command longer than DRAIN, which software sets
  from the controllers' own limit.

Path status
-----------

``path_up`` is a level synchronous to ``clk``, one bit per drive and side
(bit d for drive d on A, bit 24 + d on B), and should come from a register.
The block samples it every cycle and reacts within two scans
(8 x LOG_DEPTH = 6,144 cycles).

Data mover neighbours
---------------------

The data mover bus enters on the north edge (``dm_in``) and leaves on the
south edge (``dm_out``). Bit i of ``dm_in`` and bit i of ``dm_out`` are at
the same x, in a band of about 54 um near the middle of the block's width,
with the pins alternating between M5 and M7. The neighbour to the north must
place its outputs, and the neighbour to the south its inputs, in the same
order at the same x, so that the bus runs straight through. The exact x and
layer of each pin are in the pin orders (Pin orders) and in the block's LEF. The block adds exactly two cycles
of latency in func and bist modes and through either reset, and the bus is not
reset. Each side of the bus has 530 ps of the period outside the block.

Test control
------------

``test_mode``, ``scan_en`` and ``mbist_mode`` are static. They are timed as
constants of each mode and must come from static chip test controls.
``mbist_mode`` may change only while ``rst_n`` is asserted. BIST overwrites
all macros, so software must reload the whole nexus table over AXI after a
BIST run and before it sends commands. The block's 16 scan chains are
balanced within 5% of each other and run from ``scan_in`` to ``scan_out``.

Port budgets
------------

Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output drives 5 fF.
The budgets below are the time outside the block, counted from the mean
clock arrival at the port registers, with a minimum of 0 ps on both sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside the block
   * - ``hc_*``, ``hs_*``
     - west
     - clk
     - 470 ps
   * - ``sqa_*``, ``sqb_*``, ``cqa_*``, ``cqb_*``, ``path_*``
     - east, A upper half and B lower half
     - clk
     - 590 ps
   * - ``dm_in``, ``dm_out``
     - north, south
     - clk
     - 530 ps
   * - ``axi_*``
     - west
     - reg_clk
     - 1,200 ps of 2,352 ps
   * - test ports
     - west
     - clk or static
     - 470 ps

Power
-----

The block has its power mesh on M8 and M9 and routes signals on M1 to M7
only. Its static IR drop is held within 3% per rail with the rails fed at the
chip's bumps, 50 um apart for each rail, directly over the block. The chip's
own drop up to those bumps adds to it, so the chip's share must be budgeted
separately. In bist mode all macros are clocked in each cycle, which is the
block's highest power.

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
       Liberty (``tickseed_cells.v``), the empty fillers and taps, the clock
       gate and the SRAM models of the testbench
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
       clean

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
clock at the pin. In run views-1 the registers saw ``clk`` 322 to 511 ps
after its pin at SS, so the chip must feed the block's clock pins ahead of
the neighbours' registers by about that much, as the port budgets assume.

In the functional mode these pins have no arc: ``test_mode``, ``scan_en``
and ``mbist_mode`` (constants of the mode), ``hc_last``, ``axi_wstrb``,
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

The pins are placed by the floorplan, so the files hold for every later
layout. ``make views`` fails when a fresh copy from the final database
differs from the committed one.
