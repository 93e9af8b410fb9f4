Tickseed-MPF interface
======================

Tickseed-MPF takes NVMe submission entries from the host side, sends each one
to controller A or B, and returns one status per command to the host. This
document gives what is seen at the ports and registers, fully enough to
verify the block from it. The internals are in *Tickseed-MPF specification*.
Sides are numbered 0 for A and 1 for B, and ``sqx`` stands for ``sqa`` or
``sqb``. Cycles are ``clk`` cycles unless marked otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - reg_clk
     - in
     - 1
     -
     - register clock, clk divided by two, 2.352 ns, rising with every
       second clk rising edge
   * - rst_n
     - in
     - 1
     - async
     - core-domain reset, active low
   * - reg_rst_n
     - in
     - 1
     - async
     - register-domain reset, active low
   * - hc_valid
     - in
     - 1
     - clk
     - host command beat valid
   * - hc_ready
     - out
     - 1
     - clk
     - host command beat accepted when high with hc_valid
   * - hc_data
     - in
     - 256
     - clk
     - beat 0: SQE bytes 0 to 31, beat 1: bytes 32 to 63, byte 0 in bits 7:0
   * - hc_last
     - in
     - 1
     - clk
     - 0 on beat 0, 1 on beat 1
   * - hc_nexus
     - in
     - 9
     - clk
     - nexus index, valid on beat 0
   * - hc_tag
     - in
     - 16
     - clk
     - host tag, valid on beat 0
   * - hs_valid
     - out
     - 1
     - clk
     - host status valid
   * - hs_ready
     - in
     - 1
     - clk
     - host takes the status when high with hs_valid
   * - hs_data
     - out
     - 128
     - clk
     - 16-byte CQE with the host tag in bits 111:96
   * - sqa_valid, sqb_valid
     - out
     - 1
     - clk
     - submission beat valid (no ready)
   * - sqa_data, sqb_data
     - out
     - 256
     - clk
     - submission beat, layout as hc_data
   * - sqa_last, sqb_last
     - out
     - 1
     - clk
     - 1 on beat 1
   * - sqa_drive, sqb_drive
     - out
     - 5
     - clk
     - drive of the command, valid with sqx_valid
   * - sqa_credit, sqb_credit
     - in
     - 1
     - clk
     - one-cycle pulse returns buffer for one command, registered at the
       port
   * - sqa_init, sqb_init
     - out
     - 1
     - clk
     - link reset, 1 around a core reset (Credits and link reset)
   * - cqa_valid, cqb_valid
     - in
     - 1
     - clk
     - completion valid
   * - cqa_ready, cqb_ready
     - out
     - 1
     - clk
     - completion accepted when high with cqx_valid
   * - cqa_data, cqb_data
     - in
     - 128
     - clk
     - 16-byte CQE from the controller, CID in bits 111:96
   * - path_up
     - in
     - 48
     - clk
     - level, bit d for drive d on A, bit 24 + d for drive d on B
   * - dm_in
     - in
     - 592
     - clk
     - data mover bus in, north edge
   * - dm_out
     - out
     - 592
     - clk
     - data mover bus out, south edge, dm_in delayed by two cycles
   * - axi_awvalid, axi_awready
     - in, out
     - 1
     - reg_clk
     - write address handshake
   * - axi_awaddr
     - in
     - 13
     - reg_clk
     - write byte address
   * - axi_awprot
     - in
     - 3
     - reg_clk
     - ignored
   * - axi_wvalid, axi_wready
     - in, out
     - 1
     - reg_clk
     - write data handshake
   * - axi_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - axi_wstrb
     - in
     - 4
     - reg_clk
     - ignored, every write is a full word
   * - axi_bvalid, axi_bready
     - out, in
     - 1
     - reg_clk
     - write response handshake
   * - axi_bresp
     - out
     - 2
     - reg_clk
     - OKAY (0) or SLVERR (2)
   * - axi_arvalid, axi_arready
     - in, out
     - 1
     - reg_clk
     - read address handshake
   * - axi_araddr
     - in
     - 13
     - reg_clk
     - read byte address
   * - axi_arprot
     - in
     - 3
     - reg_clk
     - ignored
   * - axi_rvalid, axi_rready
     - out, in
     - 1
     - reg_clk
     - read data handshake
   * - axi_rdata
     - out
     - 32
     - reg_clk
     - read data
   * - axi_rresp
     - out
     - 2
     - reg_clk
     - OKAY (0) or SLVERR (2)
   * - scan_in
     - in
     - 16
     - shift
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - shift
     - scan chain outputs, 0 in RTL before stitching
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable and clock gate test enable
   * - test_mode
     - in
     - 1
     - static
     - 1 in shift mode: resets from the pins, macro bypass
   * - mbist_mode
     - in
     - 1
     - static
     - 1 in bist mode, changed only while rst_n is asserted
   * - mbist_start
     - in
     - 1
     - clk
     - starts March C- in bist mode, level or pulse
   * - mbist_done
     - out
     - 1
     - clk
     - 1 from the end of the test until reset
   * - mbist_fail
     - out
     - 1
     - clk
     - 1 when a macro failed, valid with mbist_done, sticky

Registers
---------

The registers are reached over AXI4-Lite with a 13-bit byte address and
32-bit data. WSTRB, AWPROT, ARPROT and address bits 1:0 are ignored, so every
write is a full word. All registers except the AXI slave itself are in the
core domain and are reset by ``rst_n``. Unmapped addresses read 0. A write to
an unmapped address or to a read-only register is dropped with an OKAY
response.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544B0100
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0x7
     - [0] ingress enable, [1] path A enable, [2] path B enable
   * - 0x008
     - TIMEOUT
     - RW
     - 0x0400
     - [15:0] command timeout in ticks
   * - 0x00C
     - DRAIN
     - RW
     - 0x1000
     - [15:0] drain time in ticks
   * - 0x010
     - PRESCALE
     - RW
     - 0x000F
     - [15:0] one tick is PRESCALE + 1 cycles
   * - 0x014
     - MAX_RETRY
     - RW
     - 0x3
     - [1:0] reissues allowed before an error status
   * - 0x018
     - DROPS_A
     - RO
     - 0
     - [31:0] completions dropped on side A, wrapping
   * - 0x01C
     - DROPS_B
     - RO
     - 0
     - [31:0] completions dropped on side B, wrapping
   * - 0x020
     - MBIST
     - RO
     - 0
     - [0] done, [1] fail
   * - 0x024
     - MBIST_MAP
     - RO
     - 0
     - [21:0] fail per macro: 0 to 15 data store (bank x 4 + lane), 16 to 19
       metadata banks 0 to 3, 20 and 21 nexus halves 0 and 1
   * - 0x028
     - BUSY_COUNT
     - RO
     - 0
     - [10:0] slots not FREE, up to two cycles behind
   * - 0x1000 + 8i
     - NEXUS[i].LO
     - RW
     - (SRAM)
     - [31:0] NSID of nexus i, i = 0 to 511
   * - 0x1004 + 8i
     - NEXUS[i].HI
     - RW
     - (SRAM)
     - [4:0] drive, [8:5] ALUA A, [12:9] ALUA B, [13] preferred side (0 A,
       1 B), [14] valid

Bits not listed read 0 and ignore writes. A written value is in effect when
the write response is given.

The nexus window covers 0x1000 to 0x1FFF. Address bits 11:3 give the entry
index i and bit 2 selects HI. A write of NEXUS[i].LO goes to a staging
register, and a write of NEXUS[i].HI writes the whole entry, the staged NSID
with the HI fields, into the table in one macro write. The staging register
is shared by all entries and is not reset, so software must write LO before
HI for every entry, the first one after a core reset included. A read of
either half reads the table. The table is SRAM and is kept through both
resets.

While ``mbist_mode`` is 1 the macros belong to BIST. A read of the nexus
window then returns 0 with SLVERR, and a write of either half is dropped with
SLVERR. The other registers work as usual in bist mode.

The ALUA codes are those of SCSI: 0 active/optimized, 1 active/non-optimized,
2 standby, 3 unavailable, 15 transitioning. Only 0 and 1 let a side carry a
command. A side x is usable for nexus i when the entry is valid, CONTROL bit
1 + x is 1, ``path_up[24x + drive]`` is 1 and the ALUA code for x is 0 or 1.

TIMEOUT counts from the allocation, reissue, hold or release of a slot, not
from the moment its copy leaves. With T = PRESCALE + 1, a command still owed
is acted on between (TIMEOUT - 1) x T and TIMEOUT x T + 8 x LOG_DEPTH cycles
(6,144 cycles at LOG_DEPTH 768) after that point, provided the status path and
the target queue have room. A DRAINING slot is freed within the same window
of DRAIN, counted from its status.

TIMEOUT and DRAIN must be set to 0xF000 or less, so that the scan always sees
an elapsed time before it wraps. TIMEOUT 0 times all commands out at each
scan visit, which ends each command that does not complete first in an
error status after MAX_RETRY reissues. DRAIN must be at least the longest
time a controller may hold a command.

AXI operations are served one at a time, in arrival order. A write has
arrived once both its address and its data have been taken, and a read wins a
tie with a write. A read can be taken while a write has only its address or
only its data taken, and it is then served first. No channel is ready again until the response of the current
operation has been taken. A nexus window access waits at most 4 ``clk``
cycles for the table port, because the failover sequencer uses at most every
other odd cycle of it. While the core is out of reset every access completes
within 16 ``reg_clk`` cycles of the handshake that makes it arrive.

Streams
-------

Host commands
~~~~~~~~~~~~~

A command is two beats on the valid/ready stream: beat 0 with ``hc_last`` 0,
``hc_nexus`` and ``hc_tag``, then beat 1 with ``hc_last`` 1. The beats may be
apart by any number of cycles. A beat whose ``hc_last`` does not match its
place is taken and dropped, so the second beat of a command cut by a core
reset is dropped and the next command is framed correctly. SQE byte k is in beat k / 32, bits
8(k mod 32) + 7 down to 8(k mod 32). The block keeps the beats as they are
and rewrites two fields on the way out. Tags are not checked and need not be
unique.

Submissions
~~~~~~~~~~~

Each command leaves as two beats in consecutive cycles on its side, beat 1
with ``sqx_last`` 1 and both with ``sqx_drive``. ``sqx_valid`` is high only for
these beats. Two fields differ from the host's entry:

.. list-table::
   :header-rows: 1

   * - Field
     - Beat 0 bits
     - Value
   * - CID (CDW0 31:16)
     - 31:16
     - {generation[5:0], slot[9:0]}
   * - NSID (CDW1)
     - 63:32
     - NSID of the nexus entry

The slot is the same for all copies of a command and the generation goes up
by one (mod 64) at each allocation, reissue and release of the slot. The
block is built with LOG_DEPTH 768, so each half of the log has 384 slots in
use and a slot lies in 0 to 383 or 512 to 895 (slot[8:0] < 384). Slot bit 9
does not name the side. The slots of the commands in flight all differ.
Which free slot a new command gets is not specified.

Credits and link reset
~~~~~~~~~~~~~~~~~~~~~~

A command is sent on a side only when its credit count is above 0, and it
costs one credit. The count is 0 after a core reset. ``sqx_credit`` is
registered at the port, and a pulse adds one credit when ``sqx_init`` is 0 in
the cycle in which the pulse is presented. A pulse in a cycle with
``sqx_init`` 1 is ignored. Each cycle in which ``sqx_credit`` is 1 adds one
credit, so pulses may come back to back. The count is 10 bits wide and saturates at 1,023,
so a queue engine must not grant more than 1,023 commands of buffer.

``sqx_init`` is a register. It is 1 from the 3rd ``clk`` edge after ``rst_n``
falls until the 5th edge after ``rst_n`` rises, and 0 in the cycle after that
5th edge. For a reset during which ``rst_n`` is low for N edges it is 1 for
N + 2 cycles. While ``sqx_init`` is 1 the queue engine discards any buffered
or partly received command and retires its outstanding commands without
sending completions. After it falls the engine returns its whole buffer by
credit pulses, and the first pulse can be presented in the cycle in which
``sqx_init`` is first 0.

Completions
~~~~~~~~~~~

A completion is one beat on ``cqx_data``, the controller's 16-byte CQE. CID
bits 111:96 carry {generation g, slot s}. Every busy slot remembers which of
its copies have not come back yet, for its current generation and the three
before it. We call such a copy outstanding. A completion from side x is
handled by the first row of the table that fits, where gen is the slot's
current generation:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Completion
     - Outcome
   * - s outside the used range
     - dropped and counted, no other effect
   * - hit: s is LIVE or HELD, g = gen, x is the slot's side and the copy
       of generation gen is outstanding
     - one host status and the command ends. The copy is back. The slot is
       FREE at once if no older copy is outstanding, and DRAINING otherwise
   * - g = gen on a DRAINING slot, from the slot's side, whose copy of
       generation gen is outstanding (after an error status)
     - dropped and counted, and that copy is back. The slot is FREE if no
       other copy is left outstanding
   * - g = gen - k for k = 1, 2 or 3, on a busy slot in any state, whose copy
       of generation gen - k is outstanding, from either side
     - dropped and counted, and that copy is back. A DRAINING slot with no
       copy left outstanding is FREE
   * - any other completion (a repeat, a FREE slot, the current generation
       from the wrong side, a copy already back)
     - dropped and counted, no other effect

Every drop counts one in DROPS_A or DROPS_B. A DRAINING slot is also freed
once DRAIN has passed since its status (within the window given under
Registers). A copy that is cancelled in an issue queue still counts as
outstanding, because the block does not record whether it had left the queue.
The same holds for the current copy of a command that ends in an error
status. Its completion still brings it back, but if the copy was cancelled
before it left, the slot stays DRAINING until DRAIN has passed. A command
held from its arrival never had a copy, so its error status frees the slot at
once.

For example, slot 20 is sent on A with generation 5 and times out, and the
sequencer reissues it on B with generation 6. A completion from A with CID
{5, 20} is a drop that brings back the old copy, and a completion from B with
CID {6, 20} is the hit. If the hit comes first the slot drains until A's copy
is back or DRAIN has passed. If A's copy comes back first the hit frees the
slot at once.

A repeated completion is dropped without effect as long as it arrives before
the generation of its slot comes round to the same value again. That takes
64 new generations, or 63 reuses of the slot when none of them is reissued.
A later repeat can hit another command, and controllers must not send one
(*Integration notes*, Queue engines).

Host status
~~~~~~~~~~~

A hit returns the controller's CQE unchanged except for bits 111:96, which
carry the host tag.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - DW0, command specific
   * - 63:32
     - DW1, command specific
   * - 79:64
     - SQ head pointer
   * - 95:80
     - SQ identifier
   * - 111:96
     - host tag (the controller's CID replaced)
   * - 112
     - phase tag
   * - 120:113
     - status code (SC)
   * - 123:121
     - status code type (SCT)
   * - 125:124
     - command retry delay (CRD)
   * - 126
     - more (M)
   * - 127
     - do not retry (DNR)

When failover gives up, the block builds the status itself, with bits 95:0 at
zero, DNR, M, CRD and P at 0, SCT 3h (path related) and the host tag:

.. list-table::
   :header-rows: 1

   * - Cause
     - SC
     - hs_data[127:112]
   * - slot lost or timed out again after MAX_RETRY reissues
     - 00h, internal path error
     - 0x0600
   * - held for TIMEOUT with no usable side
     - 02h, asymmetric access inaccessible
     - 0x0604

A command whose nexus entry is not valid is held and ends with SC 02h after
TIMEOUT unless a usable side appears first.

Statuses for hits on one completion stream leave in the order of their
completions. Statuses from different sources are merged in a free order.

Path status and data mover
~~~~~~~~~~~~~~~~~~~~~~~~~~

``path_up`` is a level sampled every cycle. Slots are moved within two scan
periods (8 x LOG_DEPTH cycles) of a change, provided the status path and the
target queue have room. A change that lasts less than a scan may be missed by
slots that the scan does not reach while it lasts. Changes do not delay the
scan, however often they come.

``dm_out`` in cycle t equals ``dm_in`` in cycle t - 2 in func and bist modes
and through either reset. The bus is not reset, and ``dm_out`` is unknown for
the first two cycles after power-up.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Completion accepted in cycle 0 to hs_valid, uncontended
     - 5 cycles (hs_valid high in cycle 5), limit 6
   * - The same, meeting a sequencer operation on its slot
     - up to 5 cycles more, for the slot interlock
   * - The same, behind a completion of the other stream on its slot
     - up to 6 cycles more
   * - dm_in to dm_out
     - 2 cycles exactly
   * - Sustained command rate
     - one command every two cycles
   * - Completions
     - one per cycle on each side
   * - Submission beats of one command
     - consecutive cycles, at most one command every two cycles per side
   * - Host command to submission
     - not specified, after both beats are in

Uncontended means that the matcher's metadata bank is free, no other
operation holds the slot, the status path is empty and ``hs_ready`` is high.
The limit of 6 cycles applies to that case only.

``hc_ready`` is a register. It is high while the ingress buffer has room,
CONTROL bit 0 is 1, the core is out of reset and ``mbist_mode`` is 0. The
buffer holds four commands (eight beats), and a beat place is free again in
the cycle in which its old beat is written to the data store. A command leaves
the buffer once it has a slot, and its allocation then waits in a queue of
eight for an entry in the issue queue of its side and for its metadata bank.
The buffer fills, and ``hc_ready`` falls, when commands cannot move on: no
slot on offer in either half (none free, or eight of the half already waiting
for their allocation), or a full allocation queue. At the sustained rate
``hc_ready`` stays high while slots are free and the chosen side's queue
drains. A held command needs no queue entry and does not stop ingress.

``cqx_ready`` falls when the matcher's input register holds a completion that
cannot enter its bank: the bank is taken by the other matcher, a write or an
allocation that waited a cycle, the slot is held by another operation, or no
status credit is left because the status path is full. The status path holds up to 10 statuses, 8 in its FIFO
and 2 in the output registers, and the sequencer always keeps one of the 10
credits for an error status. With ``hs_ready`` held low the block therefore
takes exactly 13 hits, 9 into the status path and two in each matcher's input
register, before ``cqa_ready`` and ``cqb_ready`` stay low.
``hc_ready``, ``cqa_ready`` and ``cqb_ready`` are low while the core is in
reset (Resets at the ports) and while ``mbist_mode`` is 1. ``hs_valid``,
``sqa_valid`` and ``sqb_valid`` are low in bist mode.

Resets at the ports
-------------------

The minimum pulse is 8 ``clk`` cycles for ``rst_n`` and 8 ``reg_clk`` cycles
for ``reg_rst_n``. Edges are counted in the domain's own clock from the edge
after the change of the reset pin, which may fall or rise between edges. The
reset reaches the logic through two synchronizer flops and two alignment
flops. On assertion the synchronizer clears at once, so the logic's
synchronous reset is active from the 2nd edge on and its flops are cleared at
the 3rd edge. On release the logic leaves reset at the 5th edge. The ready
outputs take their reset one alignment flop earlier and are cleared at the
2nd edge, so no handshake completes at an edge at which the logic behind the
port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Seen at the ports
   * - rst_n falls
     - From the 2nd edge on, hc_ready, cqa_ready and cqb_ready are 0. A
       command beat or completion taken at the 1st or 2nd edge is taken by
       logic that is still running and is then lost with the reset. From the
       3rd edge on, hs_valid, sqa_valid, sqb_valid, mbist_done and mbist_fail
       are 0 and sqa_init and sqb_init are 1. These outputs still show their
       old values up to the 3rd edge. A status taken at the 1st, 2nd or 3rd
       edge is delivered and ends its command. A command half sent on a
       submission stream is cut off
   * - rst_n rises
     - The logic leaves reset at the 5th edge. Ready outputs can rise at the
       5th edge, so the first handshake can complete at the 6th.
       sqa_init and sqb_init are 0 in the cycle after the 5th edge, and a
       credit pulse in that cycle counts. CONTROL, TIMEOUT, DRAIN, PRESCALE,
       MAX_RETRY, DROPS and MBIST are at their reset values, and all slots
       are FREE
   * - reg_rst_n falls
     - From the 2nd reg_clk edge on, axi_awready, axi_wready and axi_arready
       are 0, and from the 3rd edge on axi_bvalid and axi_rvalid. A
       handshake at the 1st or 2nd edge is taken and then lost with the
       reset, and a transfer in progress is abandoned without a response
   * - reg_rst_n rises
     - The slave leaves reset at the 5th reg_clk edge, and its ready outputs
       can rise there
   * - both
     - each behaves as above, released in either order

A core reset alone loses all commands in flight. None of them gets a status
after the 3rd edge, and their queue engines retire them under the link reset. Statuses waiting in
the status path are lost, so ``hs_valid`` can fall without a handshake. The
nexus table and the SRAM contents are kept. Completions of commands from
before the reset are dropped, because their slots are FREE or carry a newer
generation.

A register-domain reset alone stops nothing in the core. Traffic, timeouts
and configuration go on, and only the AXI transfer in progress is abandoned.
If the core had already started it, it completes there without a response.

While the core is in reset the AXI slave accepts no new address, and
``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low. They fall at the
first ``reg_clk`` edge at or after the 2nd ``clk`` edge after ``rst_n``
falls, and can rise again at the first ``reg_clk`` edge at or after the 5th
``clk`` edge after ``rst_n`` rises. An address or data beat taken before they
fall, and a transfer that the slave had already accepted, are served after
the core leaves reset.

BIST and scan
-------------

BIST is entered and left only while ``rst_n`` is asserted:

1. Assert ``rst_n``, set ``mbist_mode`` to 1 and release ``rst_n``.
2. Raise ``mbist_start``. The test starts on a rising edge of
   ``mbist_start`` seen after the reset. A level held through the reset
   release also counts as a rising edge.
3. Wait for ``mbist_done``. It rises at the 5,124th clk edge, counting as the
   first the edge that samples ``mbist_start`` at 1 after it was 0. For a
   level held through the reset, the first is the 5th edge after ``rst_n``
   rises. ``mbist_fail`` and the MBIST and MBIST_MAP registers are captured
   when ``mbist_done`` rises and read 0 before.
4. Assert ``rst_n``, set ``mbist_mode`` to 0 and release ``rst_n``.
5. Reload the whole nexus table over AXI before commands are sent, because the
   test has overwritten all 22 macros.

A second start needs another reset. In bist mode the command, completion and
status streams are idle, the registers work and the nexus window returns
SLVERR. A change of ``mbist_mode`` while ``rst_n`` is high is not allowed, and
the block's behaviour is then undefined.

In shift mode (``test_mode`` 1, ``scan_en`` 1) both clock pins carry the
tester's shift clock, the resets come straight from the pins and the 16 chains
run from ``scan_in`` to ``scan_out``. No functional port has a meaning then.

Collisions
----------

Where two requests can meet on one slot, bank, entry or resource, the outcome
is as follows. Where the order is free, the testbench must accept each
outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Both completion streams on one bank in one cycle, different slots
     - Both are served. The matcher whose side owns the bank goes first and
       the other follows one or more cycles later, so its status is late and
       its ready may fall for a cycle. Only reissued slots and slots
       allocated in the other half reach the other matcher's banks
   * - Both completion streams on one slot in one cycle
     - Served one after the other, the side named by slot bit 9 first. At
       most one of them hits, and the host gets exactly one status. The other
       is a drop and brings its copy back if that copy is outstanding. In
       either order the slot is FREE after both unless a third copy is still
       outstanding
   * - Completion against a timeout or path loss of the same slot
     - Served one after the other, the completion first if both reach the
       bank in one cycle, and otherwise in arrival order. If the completion
       goes first it hits and the slot ends. If the sequencer goes first, a
       hold keeps the generation and the completion still hits. A reissue
       makes it an older copy, which is dropped and brought back, and the new
       copy's completion gives the status. An error status makes it a drop
       that brings the current copy back, and the slot is FREE unless an
       older copy is still outstanding. The host gets exactly one status
   * - Completion of an older copy (generation gen - 1 to gen - 3)
     - Dropped and counted. If that copy is outstanding it is back, whatever
       the state of the slot, and a DRAINING slot with no copy left is FREE
   * - Repeated completion of a copy
     - Dropped and counted without effect on the slot, provided it arrives
       before the slot's generation comes round again (Completions)
   * - AXI write to a nexus entry during a lookup
     - The table serves ingress and AXI in different cycles, so a lookup sees
       the whole old entry or the whole new one. A command whose beat 1 is
       accepted after the write response uses the new entry. One accepted
       earlier and not yet sent may use either
   * - AXI write to a nexus entry during a reissue
     - The reissue uses the entry as read at its decision, old or new, for
       side, drive and NSID. A reissue triggered (path change or timeout)
       after the write response uses the new entry. Commands already queued
       keep their drive and NSID
   * - AXI write of CONTROL during traffic
     - Takes effect at the write response. Slots already queued on a side
       that is disabled are moved or held by the scan
   * - Credits exhausted on one side
     - That side sends nothing, and the other side goes on. Its queue fills
       with 8 commands, and then the allocation of a new command for that side
       waits at the head of the ingress allocation queue. Once the commands
       behind it fill ingress, ``hc_ready`` falls for both sides. The queued
       commands time out after TIMEOUT and are reissued on the other side if
       usable, which frees queue entries and lets ingress move again. If the
       other side is not usable, they stay queued until credits return
   * - hs_ready low
     - Statuses wait in the status path. When it is full (Timing at the ports)
       the matchers get no status credit, ``cqa_ready`` and ``cqb_ready``
       fall, and the sequencer stops, so timeouts and failover wait. Ingress
       goes on while slots and queue entries last. No status is lost or sent
       twice
   * - Reissue of a slot whose old copy is still queued
     - The old copy is removed and never sent, and its credit is not spent.
       It still counts as outstanding, so after the hit the slot stays
       DRAINING until DRAIN has passed. If the copy has already left the
       queue, both its beats go out with the old CID, and its completion is
       dropped and brings the copy back
   * - Held slot whose old side completes
     - The completion hits, because a held slot keeps its generation and side.
       The host gets that status and the slot ends
   * - Reissue or release with the target queue full
     - The slot is left as it is and tried again at the next scan visit
   * - Chosen half of the log full
     - The slot comes from the other half, and the command still goes to the
       chosen side
   * - Which slot an allocation picks
     - Free. Only the rules of Submissions hold
   * - rst_n alone
     - As in Resets at the ports. An AXI transfer in flight is served after
       the reset. A control register write in flight may land before the
       reset, which then clears it, or after it, so the register holds the
       reset value or the written value. A nexus write in flight is performed
       once or twice, with the same result
   * - reg_rst_n alone
     - As in Resets at the ports. A core operation already started completes,
       so a nexus or control write in flight may or may not take effect
   * - Both resets together
     - Each domain as above. Released in either order. Accesses wait until
       both are out of reset
   * - First access after a reset
     - A credit pulse in the cycle after the 5th clk edge after rst_n rises
       counts. A command or completion presented then is taken at the 6th
       edge at the earliest, because its ready rises at the 5th. An AXI
       access is taken at the 6th reg_clk edge after reg_rst_n rises at the
       earliest, and only once the core is also out of reset
   * - BIST entry and exit
     - Only under rst_n, as in BIST and scan. Everything the macros held is
       lost, and the nexus table must be reloaded before traffic
