Tickseed-MPF specification
==========================

Design
------

Tickseed-MPF is the multipath failover and command replay engine of the
enclosure bridge. The SCSI-to-NVMe translation layer hands it NVMe submission
entries, and it sends each one to controller A or B of the drive that owns the
LUN. Each command stays in a replay log until its completion comes back, so
that it can be sent again on the other controller when a path is lost or the
command times out. The block is one flat level named ``tickseed`` in ASAP7 at
850 MHz, with 22 SRAM macros and about 79,400 cells (Budgets).

A command takes this route. Ingress takes the two 256-bit beats of the entry
with its nexus index and host tag, looks the nexus up in the nexus table and
picks a side. It then allocates a slot of the log. The slot index and a 6-bit
generation form the command identifier (CID) that the controller will see.
The entry goes into the data store, the slot's metadata word is written, and
the slot waits as {slot, generation} in the issue queue of its side. When the
side has a credit, the issue unit reads the entry back from the data store,
puts the new CID and the LUN's namespace into it and sends it on the
submission stream.

Completions come back on two 128-bit streams, one per side. The matcher of
that side decodes slot and generation from the CID, reads the slot's metadata
word and checks generation and side. A hit returns the CQE to the host with
the CID replaced by the host tag and frees the slot, or lets it drain while an
older copy of the command is still out. Anything else is dropped and counted.

The failover sequencer scans the busy slots all the time. When a slot's path
is lost or its command has been out longer than TIMEOUT, the sequencer sends
it again on the surviving side with a new generation, so that a late answer
from the old side no longer matches. When no side can take it, the slot is
held until one can.

As an example, take a read for nexus 17 whose LUN is optimized on A. It gets
slot 40 at generation 5 and leaves on submission stream A with CID
{5, 40} = 0x1428. Drive 3 is then pulled from A and path_up[3] falls. The scan
reaches slot 40, finds B usable, writes generation 6 and side B and queues the
command for B, where it leaves with CID 0x1828. If the old copy's completion
(CID 0x1428) still comes back on A, it fails the generation check and is
dropped, and it tells the block that the old copy is back. Only the
completion with CID 0x1828 on B gives the host its status.

What is seen at the ports and registers, including the outcome of each
collision, is given in *Tickseed-MPF interface*. The protocol rules were
checked by the models of *Protocol models* before the RTL was written, and
what the models found is folded into the rules below.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - clk
     - 1.176 ns (850 MHz)
     - the core and all macros
   * - ``reg_clk``
     - reg_clk
     - 2.352 ns (425 MHz)
     - the AXI4-Lite slave only
   * - shift
     - clk and reg_clk
     - 10 ns
     - scan shift, both pins driven by the tester

``reg_clk`` is ``clk`` divided by two outside the block, and its rising edges
meet every second rising edge of ``clk`` at the pins. The ``clk`` period is
the specification's limit of 1.176 ns, which rounds the exact 1.1765 ns. We
constrain ``reg_clk`` at exactly twice that, 2.352 ns, so that the edges of the
two clocks line up in the constraints as they do at the pins. That lies
inside the limit of 2.353 ns. The two clocks are synchronous, so the transfer
between the AXI slave and the register file is timed as an ordinary path and
has no synchronizer. Uncertainty is 35 ps for setup and 8 ps for hold in all
modes. OCV is 5% on cells and nets and 10% on the SRAM instances, whose
Liberty is typical only. Setup is signed off at SS (0.63 V, 100 C), and hold
at SS and FF.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each
goes through its own ``tks_reset_sync``: two flops with asynchronous reset,
then two plain flops. The plain flops align the assertion to the clock as
well as the release. Without them, an assertion close to a clock edge would
reach some synchronous resets one edge before others, and a macro write in
flight could capture its write enable but not its address. The output
``reset`` is active high and synchronous to its clock. In ``test_mode`` it is
taken straight from the pin so that the tester controls it.

We count edges of the domain's own clock from the change of the pin, which can
come at any time between two edges. When the pin falls, the asynchronous
flops clear at once and the two plain flops pass that on at the 1st and 2nd
edges. ``reset`` is therefore high from the 2nd edge, and the flops of the
logic are cleared at the 3rd. When the pin rises, the release passes all four
flops, ``reset`` is low after the 4th edge, and the 5th edge is the first at
which the logic runs. With N edges while the pin is low, the logic's flops
are held in reset at N + 2 edges, from the 3rd after the fall to the 4th after
the rise.

The ready registers at the ports (``hc_ready``, ``cqa_ready``, ``cqb_ready``
and the AXI readies) are cleared one edge earlier. The synchronizer has a
second output, ``reset_early``, taken from the first plain flop. Only these
registers use it, and they are cleared while either it or ``reset`` is high.
The AXI readies are also cleared by the early reset of the core domain,
because an AXI access needs the core. The ready outputs are therefore 0 from
the 2nd edge after the fall. A handshake that completes at the 1st or 2nd edge
is taken by logic that is still running, and the reset at the 3rd edge then
clears what was taken. On release ``reset_early`` falls one edge before
``reset``, but the readies stay cleared while ``reset`` is high, so they can
rise at the 5th edge after the rise, and the first handshake can complete at
the 6th. No handshake can therefore complete at any edge from the 3rd after
the fall to the 5th after the rise, and the logic behind the ports is held in
reset only at edges inside that range. This meets the requirement that no port
accepts a transfer while the logic behind it is in reset.

The other outputs of the logic are registers that the normal reset clears, so
they keep their old values up to the 3rd edge after the fall.

The two asynchronous flops are the only flops of the block that are not scan
flops. All other flops have a synchronous reset or none, because ASAP7 has no
scan flop with an asynchronous reset. Datapath registers (entries, CQEs,
status data, data mover, issue output data, the nexus LO staging register)
are not reset.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone resets the core domain: the busy bitmap, the reserved lists,
the issue queues and credit counters, the pipelines, the status FIFO and its
credits, the control registers (to their reset values), the time base and the
MBIST controller. The SRAM contents are kept. The metadata generations
survive, so completions of commands from before the reset keep failing the
generation check. ``sqa_init`` and ``sqb_init`` are set by the reset and stay
1 until the 5th edge after the release, and the queue engines discard and
retire their commands for them (Credits and link reset). The AXI slave stays
alive. It accepts no new address while the core is in reset and holds a
transfer it has already accepted until the core is out of reset.

``reg_rst_n`` alone resets only the AXI slave: its channel state, the
pending response and its side of the request and acknowledge. Configuration
and traffic continue, because the control registers live in the core
domain. A core operation that had already started for the aborted transfer
completes in the core, and its response is lost. The slave's address and data
buffers have no reset, so the slave's reset cannot change them underneath a
core operation that is still reading them.

Both resets together put the block into its reset state with the SRAM
contents kept. They may be released in either order. While the core is still
in reset the slave holds off accesses, and while the slave is in reset the
core runs without register access.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The minimum is 8 cycles of the domain's own clock for each reset: ``rst_n``
low for 8 ``clk`` cycles (9.4 ns) and ``reg_rst_n`` low for 8 ``reg_clk``
cycles (18.8 ns). Below we derive what each reset has to clear and check the
figure against it.

For ``rst_n``, with N ``clk`` edges while the pin is low:

* The synchronizer and alignment stages stretch any pulse that the
  asynchronous flops register to at least two reset edges in the logic, and
  their four release edges come after the pin rises. They set no minimum.
* The pipelines and queues have a synchronous reset that acts in one edge, and
  nothing has to drain. A macro write in stage W at the reset edge is
  performed whole, because all its controls come from registers that the
  same edge resets.
* ``sqa_init`` is high for N + 2 cycles, from the 3rd edge after the fall to
  the 5th edge after the rise. The queue engines need it for at least 4
  cycles, which takes N >= 2.
* The core's side of the register request and acknowledge returns to idle at
  the first reset edge. The slave still holds its request, and the core serves
  it after the reset. This sets no minimum.

The derived minimum for ``rst_n`` is therefore 2 ``clk`` cycles. The 8
cycles give ``sqa_init`` for 10 cycles and leave 6 cycles of margin.

For ``reg_rst_n``, with M ``reg_clk`` edges while the pin is low:

* The slave's request falls at the 3rd ``reg_clk`` edge after the pin falls,
  and the slave can raise its next request at the 5th edge after the pin
  rises at the earliest. That is M + 2 ``reg_clk`` cycles, or 2M + 4 ``clk``
  cycles, later.
* The core needs at most 10 ``clk`` cycles to finish an operation and drop its
  acknowledge after the request falls: one cycle to see the request, up to 4
  cycles for an odd cycle of the nexus table that the sequencer leaves free,
  the access, the table's acknowledge, the level acknowledge to the slave,
  and one cycle to see the request low and drop it, with one cycle to spare.
* 2M + 4 >= 10 gives M >= 3. The slave also raises a request only while the
  acknowledge is low. A shorter pulse therefore delays the first access
  after reset but cannot confuse the handshake.

The derived minimum for ``reg_rst_n`` is 3 ``reg_clk`` cycles, and the
8 cycles leave 10 ``clk`` cycles of margin on the handshake. The four release
edges of the synchronizers come after the pin rises and need not fit inside
the pulse. The figure of 8 is kept for both resets as the margin above.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
     - Use
   * - ``func``
     - test_mode 0, scan_en 0, mbist_mode 0
     - clk, reg_clk
     - normal operation
   * - ``bist``
     - test_mode 0, scan_en 0, mbist_mode 1
     - clk, reg_clk
     - March C- on all macros at 850 MHz
   * - ``shift``
     - test_mode 1, scan_en 1, mbist_mode 0
     - shift clock on both pins
     - scan shift at 100 MHz

In ``func`` the collars pass the functional inputs and each macro clock gate
follows its access enable. In ``bist`` the collars take the MBIST broadcast,
all macro clock gates are on, and ingress, both matchers and the sequencer
are idle with their ready outputs low. The register file and the data mover
work as in ``func``, except that the nexus window answers SLVERR. In
``shift`` the resets come straight from the pins, all clock gates are on
through their test enable (``scan_en``), and each collar drives the macro's
read data from its inputs, so the logic around the macro is observable.
``mbist_mode`` is static and changes only while ``rst_n`` is asserted.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
   * - Command ingress
     - ``u_ingress``
     - buffer of four commands (eight beat registers), nexus lookup, side
       choice, slot take and data store write, allocation queue of eight,
       queue reservation, metadata write, queue push
   * - Nexus table
     - ``u_nexus``
     - two 256x64 macros, ingress on even cycles, sequencer then AXI on odd
       cycles
   * - Slot allocator
     - ``u_alloc``
     - busy bitmap in flops for the used slots, round-robin candidate per
       half, reserved list of eight per half
   * - Data store
     - ``u_data``
     - sixteen 256x128 macros as 4 banks of 4 lanes, one write and read
       arbitration per lane pair
   * - Metadata store
     - ``u_meta``
     - four 256x64 macros, one A-C-N-D-E-W pipeline per bank with its arbiter
       and slot interlock
   * - Issue unit
     - ``u_issue``
     - one 8-entry queue and one credit counter per side, cancel, data store
       read, CID and NSID rewrite, both submission streams, link reset
   * - Completion matchers
     - ``u_match_a``, ``u_match_b``
     - two-entry input skid, CID decode, status credit tokens, metadata
       check, status register, drop count
   * - Status path
     - ``u_status``
     - 8-entry status FIFO at mid-die with the credit pool, two host output
       registers that take turns at the port
   * - Failover sequencer
     - ``u_failover``
     - path_up register, scan, timeouts, reissue, hold, release, retry limit,
       drain, error statuses
   * - Time base
     - ``u_timebase``
     - 16-bit ``now`` advancing every PRESCALE + 1 cycles
   * - Register file
     - ``u_regs``
     - AXI4-Lite slave on ``reg_clk``, control and status registers on
       ``clk`` behind a 4-phase request and acknowledge, nexus window
   * - Data mover stations
     - ``u_dm_north``, ``u_dm_south``
     - 592-bit registers without reset or enable
   * - MBIST controller
     - ``u_mbist``
     - March C- sequencer broadcast through one register, done, fail, fail
       map
   * - Collars and wrappers
     - ``g_*.u_collar``, ``g_*.u_ram``
     - BIST input mux, compare and sticky fail, scan bypass, macro clock gate

LOG_DEPTH sets how many slots the allocator and the sequencer use, half of
them in each half of the log (slots h*512 + [0, LOG_DEPTH/2)). It can be 768
to 1,024 in steps of 128, and the first synthesis set it to 768 (Budgets).
Each half then has 384 slots in use, 0 to 383 and 512 to 895. The arrays
always hold 1,024 entries, and the busy bits of the unused slots are
constant 0.

Memories and banks
------------------

.. list-table::
   :header-rows: 1

   * - Array
     - Macros
     - Entry i or slot s
     - Users
   * - Nexus table
     - 2 x fakeram_256x64
     - macro i[8], row i[7:0]
     - ingress, sequencer, AXI
   * - Data store
     - 16 x fakeram_256x128
     - bank {s[9], s[0]}, row s[8:1], lane l holds bits 128*(l%2) +: 128 of
       beat l/2
     - ingress write, issue read
   * - Metadata
     - 4 x fakeram_256x64
     - bank {s[9], s[0]}, row s[8:1]
     - matcher A, matcher B, allocation, sequencer

Slot bit 9 names the half of the log. The slots allocated for side A
normally live in banks 0 and 1 and those for side B in banks 2 and 3. Each
matcher then finds most of its completions in two banks that the other
matcher seldom uses. A slot can still end up on the other side: by a reissue,
or by an allocation that fell back to the other half because its own was
full. The side bit of the metadata word, not slot bit 9, names the path.

Metadata word
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - gen
     - generation of the current copy
   * - 6
     - side
     - 0 A, 1 B
   * - 8:7
     - state
     - 1 LIVE, 2 HELD, 3 DRAINING (0 is not used)
   * - 10:9
     - retries
     - reissues so far
   * - 14:11
     - outstanding
     - bit k set: the copy sent at generation gen - k has not come back
   * - 23:15
     - nexus
     - nexus index
   * - 28:24
     - drive
     - drive of the current copy
   * - 44:29
     - tag
     - host tag
   * - 60:45
     - timestamp
     - ``now`` at allocation, reissue, release, hold or drain start
   * - 63:61
     - zero
     -

A slot is FREE when its busy bit is 0, and its word is then not rewritten, so
the generation survives for the next allocation. The outstanding mask needs
four bits because the copies of one command lie at gen down to
gen - MAX_RETRY, which is four copies at MAX_RETRY 3. For example, a command
sent at generation 9, reissued at 10 and then at 11, has gen 11 and
outstanding 0111 until one of its copies comes back.

Nexus word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - NSID
   * - 36:32
     - drive
   * - 40:37
     - ALUA state on A
   * - 44:41
     - ALUA state on B
   * - 45
     - preferred side (0 A, 1 B)
   * - 46
     - valid
   * - 63:47
     - zero

A side x is usable for entry e when e.valid, CONTROL.enable[x],
path_up[24x + e.drive] and an ALUA state of 0 (active/optimized) or
1 (active/non-optimized) on x all hold. Standby (2), unavailable (3),
transitioning (15) and all other codes count as not usable. Drive numbers 24
to 31 have no path_up bit, and an entry with such a drive is never usable.

Pipelines
---------

Metadata bank pipeline
~~~~~~~~~~~~~~~~~~~~~~

Each bank has a pipeline of six stages, and all operations go through the
same stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - A
     - t
     - arbitration, busy bit of the slot looked up, macro read issued
   * - C
     - t+1
     - word out of the macro. Matchers and allocation decide here, and a
       matcher loads its status register at the end of C
   * - N
     - t+2
     - sequencer reads the nexus entry (odd cycle)
   * - D
     - t+3
     - sequencer decides, with the nexus entry, into its own registers
   * - E
     - t+4
     - sequencer's decision handed to the bank pipeline, queue entry
       reserved for a reissue
   * - W
     - t+5
     - macro write if any, busy bit set or cleared, slot off the reserved
       list. The sequencer's push, cancel and error status go out

The write is in W = A + 5 for every operation. The first RTL wrote in A + 4,
and that cost throughput. Ingress starts allocations two cycles apart at the
sustained rate, so an allocation's write at A + 4 fell in the cycle in which
the allocation two commands later wanted the port for its read, and mixed
traffic ran at 2.2 cycles per command. With the odd distance the writes of
allocations fall between their reads. Stage E also puts a register on the
sequencer's path from the nexus read data through its decision before it fans
out to the four banks.

Requesters are matcher A (0), matcher B (1), allocation (2) and the sequencer
(3). In each cycle the arbiter of a bank does this:

1. If the operation in W writes, the port belongs to the write and nothing
   is granted.
2. Otherwise the bank picks its highest-priority requester: the matcher of
   the bank's own side (bank[1] equal to the side), then the other matcher,
   then allocation, then the sequencer. An allocation that the bank refused
   in the cycle before, for any reason, comes ahead of both matchers
   (Budgets). The sequencer takes part only in odd cycles, so that its N
   stage falls on an odd cycle of the nexus table.
3. The pick does not look at the slot interlock. If the slot of the chosen
   requester is in stage C, N, D, E or W of that bank, the bank stays idle
   for the cycle, and lower-priority requesters wait too. This keeps the row
   compare off the address path to the macro. The wait is at most five
   cycles, because the operation that holds the slot always moves on.
4. The sequencer starts its operations at least four cycles apart, so it
   takes at most every other odd cycle of the nexus table and an AXI access
   there waits at most four cycles.
5. A matcher or the sequencer requests only while it holds a status credit
   token.

The next operation on one slot can therefore enter A at t+6 at the earliest,
in the cycle after the W of the first. The grant is combinational in the
request cycle and drives the macro pins through the collar. The macro
captures the address at the end of A and its read data is valid in C. The
busy bit is stable from A to W because it only changes in the W stage of an
operation on the same slot, which the interlock excludes. Because W is always
A + 5 and there is at most one grant per cycle, two writes never meet in one
bank. These stalls and the arbiter are the only ones in the protocol, and
nothing is bypassed.

Completion path
~~~~~~~~~~~~~~~

A completion accepted at the end of cycle 0 reaches the host in 5 cycles when
nothing contends, against a limit of 6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before the edge
   * - 1
     - matcher input register
     - cqa_data taken, slot range checked
   * - 2
     - macro input (stage A)
     - token spent, grant, macro address
   * - 3
     - status register (stage C)
     - generation, side and mask check, CQE with the tag in bits 111:96
   * - 4
     - status FIFO at mid-die
     - half the width of the die, merge of the three sources
   * - 5
     - host output registers
     - other half, into whichever of the two registers is free

``hs_valid`` is high in cycle 5. Because the tag comes out in the same
metadata word as the generation, the status is built in the check stage. The
FIFO is written straight from the status registers of matcher A, matcher B
and the sequencer, in that order when several arrive in one cycle, so the
merge costs no stage. A hit frees its slot at its W stage, at the end of
cycle 6.

The host side has two output registers that take turns at the port. The FIFO
head moves into the one that is free, and ``hs_ready`` only steers which of
the two is shown and which valid flag is cleared. All other decisions, the
FIFO read included, come from registers, because the pins are at the west
edge and the FIFO sits at mid-die. The status path holds up to 10 statuses,
8 in the FIFO and 2 in the output registers.

The limit of 6 cycles is for a completion without contention. A completion
that meets a sequencer operation on the same slot waits at the arbiter for
the interlock, up to 5 cycles more (Metadata bank pipeline), so it reaches
the host in up to 10 cycles when nothing else contends.

The matcher's input is a two-entry skid register. ``cqx_ready`` is a register
and falls when the second entry fills, so a completion that arrives while the
first waits for its bank is not lost. A completion with a slot outside the
used range leaves without a bank access and is counted as a drop.

A matcher holds up to two status credit tokens. It asks for one when it holds
none, and for a second while a completion waits, so that it can enter a bank
in every cycle. It spends one at the grant and keeps it again in C when no
status follows. An idle matcher gives back any token beyond the first, one
per cycle. The pool holds 8 tokens less those handed out and the statuses in
the FIFO, and a token returns to it when its status moves from the FIFO into
an output register. Tokens go to the requesters that want one in round-robin
order.

With ``hs_ready`` held low the output registers and then the FIFO fill, and
the pool runs dry. How many completions the block takes before its
completion readies stay low is given in *Tickseed-MPF interface*.

Ingress pipeline
~~~~~~~~~~~~~~~~

Ingress buffers up to four commands. Once both beats of a command are in, the
nexus lookup starts in the next even cycle, and the side is chosen from the
entry in the cycle after. The command then takes the allocator's candidate,
and its two beats are written to the data store in the next two cycles,
independent of the metadata grant. The allocation itself then waits in an
8-entry allocation queue for its issue queue reservation and its bank grant.
With t the cycle of the take and g the cycle of the grant:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - allocator's candidate taken (``cand_take``), slot on the reserved list
   * - t+1
     - first beat to its lane pair (beat 0 to lanes 0-1, beat 1 to lanes
       2-3)
   * - t+2
     - other beat, command into the allocation queue
   * - g >= t+3
     - at the head of the allocation queue: issue queue entry reserved
       unless held (in this or an earlier cycle), metadata request granted
       (stage A)
   * - g+1
     - new word built from the old generation (C)
   * - g+5
     - metadata write, busy bit set, slot off the reserved list (W)
   * - g+6
     - push of {slot, generation, NSID, drive} to the side's queue

A take needs a candidate in the chosen half or the other, and room in the
allocation queue. It cannot come in the cycle in which the first beat of the
previous command is written, because that command's other beat has the store
port in the next cycle. Takes are therefore at least two cycles apart, which
is the sustained rate. Beat 0 goes first when the sender of the command's
side reads lanes 0-1 in cycle t, and beat 1 otherwise, because that sender
reads the other lane pair at t+1 or starts its next slot on lanes 0-1. While
both run at the sustained rate, ingress and that sender are then on different
lane pairs in every cycle. Each beat register takes the next host beat in the
cycle in which its old beat goes to the data store. The table serves ingress
only on even cycles, so lookups also come at most every two cycles.

The metadata grant can be late, because a matcher can come first at the
arbiter and a write or an interlock can hold the bank. An allocation waits
at most one cycle for a matcher (Metadata bank pipeline), and grants from the
allocation queue can come in consecutive cycles, so the queue keeps up with
the host stream even with all traffic on one side. An earlier ingress held
two commands, wrote the beats after the grant and made no request in the
cycle after a grant, and the workload ran at 2.28 cycles per command. With the
four-command buffer and the allocation queue it runs at 2.00.

A held command reserves no queue entry and is not pushed. ``hc_ready`` is 0
while CONTROL bit 0 is 0, in bist mode and in reset.

Each half of the allocator offers one registered candidate, a used slot that
is free and not reserved. It is found by a round-robin search from the last
slot taken in two registered steps, a group of 32 first and then the slot in
the group, so a taken candidate is replaced at most two cycles later. A taken
slot goes on the half's reserved list of eight until its busy bit is set in W,
which includes the whole wait in the allocation queue. The candidate is
withheld while the list is full. The search stops short of the group of the
oldest reserved slot, which keeps all reserved slots out of it without
decoding the list into a mask. Search position p holds slot {p[8:2], p[0],
p[1]}, so a run of takes visits the banks of the half in pairs (0, 0, 1, 1).
Two takes apart are then always in different banks, and an allocation never
waits for the write of the allocation two takes before it.

Issue pipeline
~~~~~~~~~~~~~~

Each side sends one command at a time. When the head entry of the queue has
not been cancelled and the counter holds a credit, the entry leaves the queue
and the credit is spent. A cancelled entry at the head is skipped in one
cycle. The sender reads lanes 0-1 and then lanes 2-3 of the slot, and read
data arrives two cycles after each grant (one macro cycle and one register in
``u_data``). CDW0 bits 31:16 become {gen, slot} and CDW1 becomes the NSID.
Beat 0 waits in the output register with ``sqx_valid`` low until the read of
lanes 2-3 has been granted, so both beats leave in consecutive cycles. An
ingress write to the same lane pair wins over a read, and the two sides take
turns when their reads meet on one lane pair. A refused read is retried in
the next cycle. Once an entry has left the queue its copy goes out whole,
even if a cancel for it arrives.

Data mover
~~~~~~~~~~

``dm_out`` is ``dm_in`` delayed by exactly two ``clk`` cycles, through
``u_dm_north`` and ``u_dm_south``. The stations have no reset and no enable,
so the latency holds in ``func`` and ``bist`` and through either reset.

Protocol rules
--------------

Slot states
~~~~~~~~~~~

A slot is FREE, LIVE, HELD or DRAINING. FREE is the busy bit at 0. LIVE means
the current generation is queued or out at a controller. HELD means no side
could take the command, with its generation and side kept so that a late
completion from the old side still hits. DRAINING means the command has
finished and the slot waits for copies that are still outstanding. State,
busy bit and word change together in the W stage of one operation, and each
operation holds the slot's interlock from C to W.

Outstanding copies
~~~~~~~~~~~~~~~~~~

The outstanding mask tracks every copy that a controller may still complete.
Bit k stands for the copy sent at generation gen - k. These rules change it,
and the stage where each one acts is given in the sections that follow:

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Event
     - Mask
     - Slot
   * - allocation
     - 0001, or 0000 if held
     - LIVE or HELD
   * - reissue or release
     - (mask << 1) | 1, bit 3 dropped
     - LIVE, gen + 1
   * - hold
     - unchanged
     - HELD
   * - hit (LIVE or HELD, g = gen, side = x, bit 0 set)
     - bit 0 cleared
     - FREE without a write if the mask is then 0, else DRAINING with
       timestamp ``now``
   * - completion on a DRAINING slot with g = gen, side = x, bit 0 set
     - bit 0 cleared, written
     - FREE without a write if the mask is then 0
   * - completion with g = gen - k, k = 1 to 3, bit k set, any busy state,
       either side
     - bit k cleared, written
     - a DRAINING slot whose mask becomes 0 is FREE
   * - any other completion
     - unchanged, no write
     - unchanged
   * - error status
     - unchanged
     - DRAINING with timestamp ``now`` if the mask is not 0, else FREE
   * - DRAINING and (now - timestamp) >= DRAIN
     - unchanged
     - FREE

With MAX_RETRY at most 3 a command never has more than four copies, so the bit
that a reissue shifts out of bit 3 is always 0. A copy that a reissue or an
error status cancels in its issue queue keeps its bit, because the block does
not record whether it had already left the queue. Its slot then drains until
DRAIN has passed. For the same reason the current copy of a command that ends
in an error status keeps bit 0, and an error status is the only way into
DRAINING with bit 0 set. If that copy had left its queue, its completion later
clears the bit without a status, and otherwise DRAIN does. A hit needs bit 0
set. A slot is held only from LIVE below the retry limit or at allocation
without a copy, so a HELD slot with a copy at the retry limit does not occur.

An outstanding copy keeps its slot out of use until it is back or DRAIN has
passed, and DRAIN is the longest time a controller may hold a command. So no
copy can still be out when its slot is reused. A repeated completion is
different, because it comes after its copy is already back. It is dropped
without effect as long as it arrives before the slot's generation comes round
to its value again, which takes 64 new generations (63 reuses of the slot when
none is reissued). The reason is that an allocation sets only bit 0. A repeat
of generation g0 could clear bit k only if the copy at gen - k = g0 belonged
to the current command, which needs the generation to have advanced by at
least 64 since g0. A controller must not send a repeat later than that
(*Integration notes*, Queue engines).

Allocation
~~~~~~~~~~

1. Once both beats are in, the nexus entry e is read. The side is e.pref if
   usable, else the other side if usable, else the command is held with side
   e.pref.
2. The slot is the allocator's candidate in the half of the chosen side, or
   the other half's candidate when that half has none, or ingress waits.
   Taking it puts it on the reserved list until its W stage. The search is
   round robin, so that a slot is reused as late as possible. The beats are
   written to the data store in the two cycles after the take.
3. If the command is not held, one entry of that side's issue queue is
   reserved (at least one free) when the allocation reaches the head of the
   allocation queue. With none free, the allocation waits, holding no
   interlock.
4. The metadata operation reads the old word and writes {gen + 1, side, LIVE
   or HELD, retries 0, outstanding 0001 or 0000 if held, nexus, e.drive, tag,
   now}. The slot is LIVE (or HELD) at that write.
5. The queue push comes in the cycle after the metadata write, and so after
   the beat-1 write as well.

Which free slot is taken is not a rule at the ports.

Completions
~~~~~~~~~~~

A completion from side x carries CID {g, s}, with g = CID[15:10] and
s = CID[9:0]. The matcher decides in C, and the change takes effect at W.

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - s not in use at LOG_DEPTH
     - dropped and counted, no bank access, token kept
   * - busy, LIVE or HELD, gen = g, side = x, bit 0 set
     - hit: status to the host, bit 0 cleared. FREE at W without a write if
       the mask is then 0, otherwise DRAINING with timestamp ``now``
   * - busy, DRAINING, gen = g, side = x, bit 0 set
     - dropped and counted, bit 0 cleared and written. FREE at W without a
       write if the mask becomes 0
   * - busy, g = gen - k for k = 1 to 3, bit k set
     - dropped and counted, bit k cleared and written. A DRAINING slot whose
       mask becomes 0 is FREE at W without a write
   * - anything else
     - dropped and counted, no write, token kept

A hit sends exactly one status. A completion costs one bank access, plus the
write port in W when it writes.

Sequencer
~~~~~~~~~

The sequencer scans the used slots of both halves without end and operates
on the busy ones. It looks at a group of 32 slots per cycle while it finds no
busy slot, and finds one busy slot every 2 cycles. Its operations start at
least four cycles apart and only in odd cycles, so a scan over 768 busy slots
takes 4 x 768 = 3,072 cycles plus arbitration waits. A change of ``path_up``
or of the path enables does not restart the scan, so a link that keeps
changing cannot keep the scan from the slots beyond its reach.

For a busy slot with word w and nexus entry e (read in stage N),
timeout means (now - w.timestamp) >= TIMEOUT in 16-bit arithmetic, the limit
means w.retries >= MAX_RETRY, and other is the side that is not w.side.

.. list-table::
   :header-rows: 1

   * - State
     - Condition
     - Decision
   * - DRAINING
     - (now - w.timestamp) >= DRAIN
     - FREE, no write
   * - LIVE
     - w.side usable and no timeout
     - nothing
   * - LIVE
     - otherwise, at the limit
     - error status, SC 00h
   * - LIVE
     - otherwise, other usable
     - reissue on other
   * - LIVE
     - otherwise, timeout and w.side usable
     - reissue on w.side
   * - LIVE
     - otherwise
     - hold: HELD, timestamp ``now``, gen, side and mask kept
   * - HELD
     - target found, bit 0 clear or below the limit
     - release: reissue on target
   * - HELD
     - target found, bit 0 set and at the limit
     - error status, SC 00h (does not occur)
   * - HELD
     - no target, timeout
     - error status, SC 02h
   * - HELD
     - no target, no timeout
     - nothing

The target of a held slot is e.pref if usable, else the other side if usable.

A reissue on side y first needs room in queue y. The sequencer checks for three
free entries in D and reserves one in E. Ingress can reserve one in each of
those two cycles, because grants to the allocation queue come in consecutive
cycles, so the two cannot take the last entry between them. Without room the slot is left
unchanged and the scan moves on. The reissue writes {gen + 1, y, LIVE, now,
retries + 1 from LIVE or + bit 0 from HELD, (mask << 1) | 1, e.drive}. In W it
cancels any queued copy {s, w.gen} and pushes {s, gen + 1, e.NSID, e.drive}
to queue y. A hold cancels nothing, so a queued copy still goes out on the old
side and its completion hits.

An error status cancels any queued copy {s, w.gen} and keeps the mask. The
slot is then DRAINING with timestamp ``now`` if the mask is not 0, and FREE
otherwise. The status has DW0 to DW2 at zero and DW3 = {DNR 0, M 0, CRD 0,
SCT 3h, SC, P 0, tag}, and it goes to the status FIFO in W.

The sequencer holds one status credit token while it scans and spends it
only on an error status. Several of its operations can be in flight on one
token, so an error found in D without a token leaves the slot unchanged for
the next pass. Without a token the sequencer requests nothing. While the
host holds ``hs_ready`` low long enough to fill the status path, the scan
therefore stops after its next error, and the matchers stop as well.

TIMEOUT and DRAIN must stay below 65,536 ticks minus one scan, or an elapsed
time can wrap before the scan sees it. At PRESCALE 0 one tick is one cycle,
and 0xF000 leaves 4,096 ticks for a scan of 3,072 cycles and its waits.
Values up to 0xF000 are therefore safe at any prescale. A command still owed
is acted on within one scan after its timeout, and the interface gives a
second scan of margin for arbitration waits (8 x LOG_DEPTH cycles in all).

Credits and link reset
~~~~~~~~~~~~~~~~~~~~~~

Each side's credit counter is 10 bits and 0 after reset. A command is sent
only with a count above 0 and takes one off. ``sqx_credit`` is registered at
the port, together with ``sqx_init``, and a pulse counts only when
``sqx_init`` was 0 in the cycle in which the pulse was presented. The counter
saturates at 1,023, so a queue engine may grant at most 1,023 commands of
buffer. ``sqx_init`` is a register set by the core reset, 1 from the 3rd edge
after ``rst_n`` falls and 0 after the 5th edge after it rises. While it is 1
the queue engine discards its buffered commands and retires its outstanding
ones without completions. After it falls the engine returns its whole buffer
by credit pulses. Without this handshake a core reset would leave the counter
and the engine's buffer disagreeing, and old completions could meet reused
slots.

Register file
~~~~~~~~~~~~~

The AXI slave on ``reg_clk`` and the register file on ``clk`` talk through a
4-phase level request and acknowledge. Only one AXI operation is in flight. A
write has arrived once both AW and W have been taken, and a read wins a tie
with a write. The slave raises its request only while the acknowledge is low,
and no channel is ready again until the response has gone out. WSTRB, AWPROT,
ARPROT and address bits 1:0 are ignored. In the nexus window (address bit 12)
the entry index is address bits 11:3 and bit 2 selects HI. A LO write goes to
a staging register that is not reset, and a HI write writes the whole entry.
A nexus access waits for an odd cycle that the sequencer leaves free, at most
4 cycles. In bist mode a window read returns 0 with SLVERR and a window write
is dropped with SLVERR. Writes to unmapped addresses and read-only registers
are dropped with OKAY.

Findings of the protocol models
-------------------------------

*Protocol models* checks these rules in a message model and in a cycle model
of the metadata bank pipeline, and lists its cut-downs, runs and mutants.
These are its findings and what we decided on each. Each counterexample is a
case of bench run test=race.

1. The count of abandoned copies in the plan was wrong with duplicate
   completions. A repeat on a DRAINING slot counted off a copy that was still
   in a controller, so the slot could be freed and reused while that copy was
   out. The count passed the model without duplicates and failed with them.
   We replaced it with the outstanding mask (Outstanding copies), where a
   completion only brings back the copy of its own generation and a repeat
   finds its bit already clear. The current copy's completion from the
   slot's side also clears bit 0 of a DRAINING slot, in the model and in the
   block alike. This is right, because an error status leaves the current
   copy outstanding, and that completion brings it back.
2. A duplicate completion must arrive before its slot's generation comes
   round again. A slot with no other outstanding copy is FREE at its hit, and
   a repeat after the generation has come round carries a valid CID that
   nothing in the block can tell apart. Round robin gives no bound under
   load, because a half with one free slot reuses it at every allocation. The
   controller's obligation is in *Integration notes*. The model takes the
   stricter assumption that a repeat arrives before the next allocation of
   its slot, and the bound of 63 reuses rests on the argument under
   Outstanding copies.
3. A held slot never has a copy at the retry limit, so the release branch
   that would send an error for it is unreachable. The model asserts this.
   The RTL keeps the branch.
4. The reserved list and the busy bit change at the same edge. The first
   pipeline model let the search see a slot leave the reserved list in the
   cycle its busy bit was being set, and the slot was offered again. The
   candidate is computed from the busy bitmap and the reserved list as
   registered at the start of the cycle and never names the slot taken in
   that cycle.
5. The sequencer needs three free queue entries. It checks the count in
   stage D and reserves in stage E, and ingress can reserve in both of those
   cycles, because grants to the allocation queue come in consecutive cycles.
   With a margin of two, the two writers could take the last entry between
   them and push into a full queue.
6. The status FIFO must have room for every token that can sit with an idle
   holder. With two entries and three holders, both matchers could keep a
   token while no completion came, and the sequencer never got one, so a
   HELD slot was never released or timed out. The pool has 8 tokens, and the
   holders keep at most five (two per matcher, one for the sequencer).
7. An error status leaves the current copy outstanding and cancels its queued
   copy, as the second review required.

The pipeline model was written for the pipeline A C N D W with W = A + 4 and
has no stage E. The interlock in the RTL covers every stage between the read
and the write, as in the model, but the six-stage timing itself is checked
only by the bench. The model's ingress also reserves the issue queue entry
before it takes the candidate, while the block takes the candidate first and
keeps the slot on the reserved list through its wait in the allocation
queue. The model does not check that order.

Test
----

The MBIST controller runs March C- {up(w0); up(r0,w1); up(r1,w0);
down(r0,w1); down(r1,w0); up(r0)} on all 22 macros in parallel, over 256 rows,
first with a solid background and then with a checkerboard (bit i of row r
is (i ^ r) & 1 for a 0). One operation per cycle is broadcast to all collars
through one register, and each collar compares the read data in the next
cycle and keeps a sticky fail. A run starts on a rising edge of
``mbist_start`` in ``bist`` mode, and a level held through the reset release
counts as one. There is one run per reset. ``mbist_done`` rises 5,124 cycles
after the start (Budgets), and ``mbist_fail`` and the fail map are captured
from the collars at that moment and read 0 before. ``mbist_fail`` is the OR
of the collar fails, and the fail map goes to MBIST_MAP.

Scan uses 16 chains of equal length, within one flop where placement allows,
stitched after placement by a script because ``scan_replace`` fails on ASAP7.
A chain that passes between the ``clk`` and ``reg_clk`` trees goes through a
lockup latch. The clock gates are ``ICGx1_ASAP7_75t_R`` behind
``tks_clock_gate``, with their test enable on ``scan_en``. In ``test_mode``
each collar drives the macro's read data as
r_wdata ^ {replicated r_addr} ^ {r_we ^ r_ce}, so every macro input reaches
a scan flop.

Floorplan
---------

The die is 354.672 x 222.48 um (1.6:1), long side east-west, with a core of
350.352 x 218.16 um (6,488 sites by 808 rows) inside a margin of 2.16 um. The
outline follows from the cell area of the routed design, as derived under RTL
freeze. The 22 macros stand upright (R0 or MY) with their pins on one vertical
edge on M4, in two tiers of 84 um, one against the north edge and one against
the south edge. A tier's data macros form facing pairs that share a 16 um pin
channel, and neighbouring pairs abut back to back. A bank is two pairs, and
each 256-bit beat of a read comes out of one pin channel. Banks 0 and 1 are in
the north tier and banks 2 and 3 in the south tier, one bank on each side of
the centre line. The nexus macros stand in a stack of two at the west end of
the north tier with their pins toward the west logic. The metadata macros of
banks 0 and 1 stand in a stack at the east end of the north tier, and those of
banks 2 and 3 at the east end of the south tier, with their pins toward the
matchers.

Between the tiers a logic spine about 35 um tall carries the command path west
to east and the completion path east to west. The west zone holds ingress,
the status output and the register file. The east zone holds the submission
and completion registers and the matchers, with side A's ports on the upper
half of the east edge and side B's on the lower half. The allocator,
sequencer, issue unit, MBIST controller and both data mover stations are in
the spine. The host, register, test, clock and reset pins are on the west
edge, the submission, completion and path pins on the east edge, and the data
mover pins on the north and south edges.

In each tier a 20 um gap without cells separates the two central pairs. The
data mover pins sit on the north and south edges at the same x, in a band of
about 54 um over the backs of the two central macros and the gap, alternating
M5 and M7. Because the macros block only M1 to M4, the bus crosses the tiers
on M5 and M7 over the backs. The M5 power straps keep their pitch across the
band, and no pin channel lies under the bus, so the 512-bit reads keep their
own channels.

Clocking and power
------------------

Both clock pins are at the middle of the west edge. The ``clk`` tree is driven
from a root buffer at the centre of the spine. Each macro's clock passes
through the clock gate in its wrapper, enabled when the macro is accessed and
always on in ``bist`` and ``shift``. The tree places the macro clock pins 40
to 60 ps ahead of the mean flop clock at the FF corner. The shortest
flop-to-macro path at FF is about a flop's clock-to-output delay of 35 ps,
against 50 ps of macro hold and 8 ps of uncertainty. An advance of 40 ps
covers that with about 17 ps to spare and needs no delay chains, and stopping
at 60 ps limits what the stage A paths lose. The macro outputs gain the same
time. Tree delays scale with the corner, so the same tree puts the macros
about 75 to 115 ps ahead at SS, where the stage A paths are timed.

In the layout the macros hang on a shallow branch of their own, next to the
flop tree's root, and the wrapper's ``ICGx1`` is sized up to ``ICGx4`` of the
same function and placed beside the macro's clock pin. An ``ICGx1`` takes over
200 ps to drive the 25 fF clock pin at SS, with an edge of about 420 ps. Delay
buffers at the branch root, and in front of the gates of the earliest macros,
then set the advance.

The ``reg_clk`` tree is small. Its mean insertion delay is matched to that of
``clk`` within 30 ps, so transfers between the clocks see no more skew than
paths inside one tree.

Rails on M1 and M2 feed M5 straps, which also pick up the macros' M4 power
pins. The straps run in VDD and VSS pairs at a pitch of 10.8 um over the whole
core, so a rail in the spine or in the west and east zones is never more than
about 5.4 um from a strap. This holds in the data mover band too, where the
five pairs block 45 of the 1,113 M5 tracks and, at their via stacks, 31 of the
835 M7 tracks (Budgets). The bus pins on M5 keep 0.7 um clear of each pair.
The main mesh is on M8 and M9, wide over both tiers, and no signal goes above
M7. Over the macro tiers M6 is the only east-west signal layer, so the via
stacks from M5 up to M8 have four rows of cuts each. A full stack under an M8
strap would leave a 1.5 um M6 pad at every crossing and take about half of the
M6 tracks of each strap column. For the static IR drop each rail is fed at the
chip's bumps, 50 um apart for each rail, with each bump modelled as source
points on the M9 straps under its 16 um pad. Each 256x128 macro counts 2.0 mW
and each 256x64 macro 1.2 mW on top of its Liberty power. The limit is 3% of
the supply on each rail, 18.9 mV at 0.63 V.

The first full pass had only one strap pair per central macro inside the band.
The spine under the band was then fed through rails up to 18 um long, right
where both data mover stations switch, and the drop peaked there (run
signoff-2). We estimated the uniform pitch on that layout with OpenROAD's
static IR analysis (run ir-estimate-1, ``scripts/ir_estimate``), the instance
powers of that sign-off run and the same bump feed, once with the grid as
drawn and once with the grid removed and rebuilt by the present power grid
script. The via stacks have four rows in both
unless the table says otherwise. The new outline is not routed yet, so the
figures below are estimates on the old layout.

.. list-table:: Static drop on the layout of run signoff-2
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - one pair per central macro in the band, sign-off
     - 5.30%
     - 4.79%
   * - one pair per central macro in the band, estimate
     - 5.26%
     - 4.78%
   * - 10.8 um pitch across the band, estimate
     - 1.57%
     - 1.73%
   * - 10.8 um pitch across the band, full via stacks, estimate
     - 1.27%
     - 1.47%

With the uniform pitch the worst points move out of the spine, to a pin
channel beside the east central macro (VDD) and to the east core edge (VSS).
Full via stacks from M5 to M8 would take another 0.3 points off, which is not
worth the M6 tracks that they cost over the tiers, so the stacks keep four
rows.

The fakeram Liberty charges 1.345 pJ on each clock edge, 2.29 mW per macro at
850 MHz if ungated. With the gates, a data macro is clocked only when
accessed. Each command writes and reads each lane of its bank once. With
all traffic on one side a lane macro of an active bank is clocked in half the
cycles (about 1.1 mW) and with traffic spread over all banks in a quarter.
In ``bist`` all macros are clocked in each cycle, and the macros draw the
ungated total of about 92 mW. The sign-off IR check uses the workload's
power and does not cover ``bist``. These power figures rest on typical-only
SRAM Liberty and are estimates.

Budgets
-------

The plan put the block at about 50,000 cells before any RTL existed. The
first synthesis of the full design (ORFS at the slow corner) gave these
counts of standard cells for the allowed log depths, and LOG_DEPTH was chosen
from it:

.. list-table:: First synthesis, which chose LOG_DEPTH
   :header-rows: 1



   * - LOG_DEPTH
     - Standard cells
   * - 1,024
     - 69,993
   * - 896
     - 69,389
   * - 768
     - 69,208
   * - 768, busy bits of unused slots constant
     - 67,541 (61,381 logic, 10,464 flops)

The depth moves the count little, because only the allocator and the scan
grow with it. We took 768, the depth nearest the plan's figure, and corrected
the planned size to about 67,500 cells at the time.

To reach the sustained rate, ingress then got its four-command buffer and
the allocation queue (Ingress pipeline), which added about 1,900 flops and
12,000 cells. Smaller changes gave the status path a second output register
and the allocator a reserved list of eight per half. The present netlist at
LOG_DEPTH 768 gives the figures below, and the planned size is now about
79,400 cells. Nothing was added to reach a figure and no function was cut to
meet one.

.. list-table:: Synthesis of the present RTL at LOG_DEPTH 768
   :header-rows: 1

   * - Standard cells
     - Logic cells
     - Flops
     - Cell area
   * - 79,393
     - 72,202
     - 12,624
     - 9,964 um2

The sizes below follow from that netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - Macro area
     - 16 x (16.72 x 84) + 6 x (16.72 x 42) = 22,472 + 4,213 um2
     - 26,685 um2
   * - Standard cells
     - 79,393 cells, 9,964 um2, plus 12,620 scan flops at 0.0729 um2 more
       each (SDFHx1 against DFFHQNx1) = 920 um2
     - about 10,900 um2 before the clock tree and repair
   * - Core at 52%
     - (26,685 + 10,884) / 0.52 = 72,248 um2 before placement. The final
       layout of run signoff-4 has 12,714 um2 of cells and 348 um2 of taps,
       so the core is 350.352 x 218.16 um = 76,433 um2 (RTL freeze)
     - 76,433 um2
   * - Flops
     - see the table below
     - about 12,600 (12,624 synthesized)
   * - Bank access load
     - all traffic on one side: 0.5 commands per cycle x 2 accesses
       + 0.5 completions per cycle x 1 access, over two banks. Neither
       ingress nor a sender can make up a late allocation, so allocation
       waits at most one cycle for a matcher and gets its 1.0 in time. The
       completions take 0.5 of the other 1.0
     - 1.5 of 2 per cycle, 0.5 left for the sequencer
   * - Completion in to status out
     - input, stage A, check and status, FIFO at mid-die, output
     - 5 of 6 cycles
   * - Data mover
     - two stations
     - 2 cycles exactly
   * - MBIST
     - 10 operations x 256 rows x 2 backgrounds = 5,120, plus the start edge
       and 3 cycles for the last compare to reach the fail flags
     - 5,124 of 20,000 cycles
   * - Scan chains
     - 12,620 scan flops / 16 chains
     - about 789 flops, within 5% is 39 flops
   * - M7 tracks over the central backs
     - 2 x 16.72 um / 0.064 um = 522 tracks for 592 bits, which fails. With
       the gap the band is 53.4 um: 835 M7 and 1,113 M5 tracks. The five M5
       strap pairs and their via stacks block 31 M7 and 45 M5 tracks, which
       leaves 804 and 1,068 for 296 bits on each layer
     - 37% of M7, 28% of M5 in the band
   * - Stage A input path
     - 1,176 - 35 uncertainty - 50 macro setup - 60 clock advance - 90 flop
       clock-to-output at SS
     - about 940 ps for arbiter, collar mux and wire
   * - Stage C output path
     - 218 ps macro clock-to-output + 10% OCV - 40 ps advance, then
       1,176 - 35 - 200 - 20 setup
     - about 920 ps for check and status build
   * - Placement timing
     - 5% of the period, before the clock tree
     - WNS at SS no worse than 59 ps

Flops by unit, counted by instance name in the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
   * - Data mover stations, 2 x 592
     - 1,184
   * - Allocator: busy bits of the 768 used slots, search, reserved lists
     - 1,214
   * - Ingress: eight beat registers of 256, command fields, allocation
       queue of 8, stages C to W
     - 3,367
   * - Issue: queues 2 x 8 x 53, senders, submission output registers
     - 1,664
   * - Data store: read registers 2 x 256, collar fail flags
     - 539
   * - Matchers: skid, CQE entries, check and status registers, 2 x 529
     - 1,058
   * - Metadata pipelines, 4 banks x stages C to W, collars
     - 1,361
   * - Status path: 8-entry FIFO of 128, two output registers, credit pool
     - 1,300
   * - Sequencer: scan, stages N to W, push and status registers
     - 553
   * - Register file and AXI slave
     - 282
   * - MBIST controller, nexus table, time base, reset synchronizers
     - 102
   * - Total
     - 12,624

Spare cells
~~~~~~~~~~~

Once the base layers are made, a functional fix can only rewire cells that
are already in the layout, so the block carries unused cells for that. We keep
about 1% of the 72,202 logic cells of synthesis as spares, 718 cells in 42
clusters, and take the mix from what the netlist itself uses most. Each
cluster also has a TIELO and a TIEHI cell, which hold every spare input.

.. list-table:: One cluster
   :header-rows: 1

   * - Cells
     - Function
     - Use in the routed netlist of release 1.0
   * - 2 x INVx1, 2 x BUFx2
     - inversion, buffering, and the select of the mux below
     - 8,543 INVx1 and 9,850 BUFx2
   * - 2 x NAND2x1, 2 x NOR2x1
     - two-input gates
     - 7,051 and 3,825
   * - AOI21x1, OAI21x1, AO21x1, OA211x2, AOI22x1
     - the complex gates that synthesis picks most
     - 2,053, 1,474, 7,974, 5,409 and 98
   * - XNOR2x2
     - compare and parity
     - 2,666 XNOR2 and 1,055 XOR2
   * - AO22x1
     - a mux with a spare inverter on its select (the kit has no MUX2)
     - 54
   * - DFFHQNx1 (LVT)
     - a register without reset, as the scan flops are before scan
     - 12,620 SDFHx1
   * - DFFASRHQNx1 (LVT)
     - a register with asynchronous reset and set
     - 4 (the reset synchronizers)

The two clusters nearest the register file hold two more DFFHQNx1, meant for
``reg_clk``. Every spare flop has its clock pin on the low tie net, so it is on
no tree and draws no clock power, and an ECO that uses one connects its clock
pin to a leaf net of the right tree.

The clusters are placed by the logic itself. The spare stage takes every
standard cell after scan stitching, picks 42 centres spread over all of them
(greedy k-centre on every eighth cell) and moves each centre to the mean of
its cells in five k-means rounds, so that dense logic gets the nearer
clusters. Each cluster then stands at the cell nearest its centre and is
legalized with the rest. The spine, the west zone by ingress, the status
path and the register file, the east zone by the matchers and the metadata
stacks, and the pin channels all get clusters in this way.

The spare cells take 94 um2, 0.12 points of utilization. Release 1.0 stood at
52.47% of the 51.5 to 52.5% target, so a stage between the clock tree and the
global route recovers area where a report shows over-design. Of the data
buffers above BUFx2, most had well over 100 ps of setup slack (on release
1.0's global route, 1,241 of 1,615 BUFx16f and 618 of 711 BUFx12f), nearly
all of them repeaters that the electrical repair had put on long wires with
one load. Each such buffer steps one drive down in up to three rounds, and
goes back where its slack would fall under 60 ps or its net's slew over
220 ps. Tried on release 1.0's global route, this gave back 368 um2. The
global-route stage's electrical and timing repairs then mend what the smaller
buffers cost.

Decoupling fill
~~~~~~~~~~~~~~~

Decap cells carry M1 shapes, so they go in before detailed routing, at the end
of the global-route stage. They take 10 um tiles whose cells cover at most a
tenth of the rows and bring at most two signal pins per um2. Those tiles are
the corner zones beyond the macro tiers, the rows along the macro keep-outs and
the edges of the central gaps, where neither tracks nor pin access are short.
On release 1.0's global route that was 170 tiles and about 12,300 um2 of decap
(6,800 in the west zone, 3,100 in the east zone, 2,400 in the tiers' rows, none
in the spine). Plain fillers take every other gap after routing. Decap and
fillers are not cells in the utilization figure.

RTL freeze
----------

The RTL is frozen at the sources of commit 359cdda, which every run of the
first full pass used: placement, scan stitching, the clock trees and global
routing. From here on an RTL change needs a reason from a report, a review
finding or a failing test, and the change's commit names it.

The outline follows from the measured area of the routed design. In the final
layout of run signoff-2 the standard cells covered 12,169 um2, the taps 340 um2
and the macros 26,685 um2, which gave the first outline of 348.948 x 216.0 um
(800 rows). The layout of run signoff-4 on that outline measured 52.73%, with
12,714 um2 of cells, 348 um2 of taps and the macros, together 39,743 um2. At 52%
that asks for 76,429 um2. The row count must be a multiple of eight, so that
both tiers sit flush with the core edges with their M4 pins on tracks, and the
width a whole number of sites. Near 1.6:1 that gives a core of 350.352 x 218.16
um (6,488 sites by 808 rows, 76,433 um2) and a die of 354.672 x 222.48 um
(78,908 um2, 1.594:1) with the 2.16 um margin. This is the outline that joins
the limits as the goal on the die area. Repair on routed parasitics adds some
cell area.
