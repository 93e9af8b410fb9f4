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
layer of each pin are in the block's LEF. The block adds exactly two cycles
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

The Makefile builds all views from a clean checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - routed layout of the block at the fixed outline
   * - LEF
     - abstract with pins, including the data mover pin band, and
       obstructions
   * - Liberty
     - timing model of the block at the sign-off corners
   * - Netlist
     - scan- and BIST-inserted gate-level Verilog
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints by mode (func, bist, shift)
