Scan shift and bypass capture on the final netlist
==================================================

Input: the netlist ``final.v`` of run eco-6, the final database of the fifth pass
(route-6 with the ECO stage), and the chain report that the scan stage of that pass
wrote, both copied into ``build/pnr/``. Both checks simulate the netlist in Icarus
Verilog 13 with four-state cell models that ``scripts/sim/cell_models.tcl`` proves
against the Liberty, the macros as the behavioural models of ``tb/macros``, and one
10 ns clock on both clock pins.

Chains and shift
----------------

The stitching put 12,620 scan flops on 16 chains of 789 flops (chains 0 to 11) and 788
flops (chains 12 to 15), one flop apart, 0.13% of the shortest against the limit of 5%.
Chain 0 is the only one that crosses between the clock trees. Its first 100 flops are on
``reg_clk``, and the lockup latch ``scan_lockup_0`` (``DLLx3``, on ``reg_clk``) sits
between flop 100 (``u_regs.axi_rdata[4]``) and flop 101 (``u_match_b.st_data[16]``, on
``clk``). ``make scan-shift`` shifted a separate random sequence through every chain for
1,594 cycles at 10 ns and compared each chain's output with its input, delayed by its
length and inverted for the odd lengths, in 290 s:

.. code-block:: text

   compiled build/pnr/final.v in 15 s
   chain  0:  789 flops,  806 bits checked, pass
   ...
   chain 11:  789 flops,  806 bits checked, pass
   chain 12:  788 flops,  807 bits checked, pass
   ...
   chain 15:  788 flops,  807 bits checked, pass
   PASS scan shift: 16 chains, 1594 shifts at 10 ns

Capture through the bypasses
----------------------------

In test mode each collar returns its macro's inputs as read data,
r_wdata ^ {replicated r_addr} ^ {r_we ^ r_ce} (*Tickseed-MPF specification*, Test).
``make scan-capture`` checks that this word reaches the scan flops behind every macro.
It uses the tester's pins of *Integration notes* (Scan on the tester): ``test_mode`` 1,
``mbist_mode`` 0, both resets high, functional inputs at 0, a load of 789 shifts with
``scan_en`` 1, one capture edge with ``scan_en`` 0 and the unload shifted out while the
next load goes in.

``scripts/sim/scan_capture_plan.py`` builds four loads from the chain report. Each sets
319 registers by their RTL names and shifts a constant 0 into every other flop. In
capture k (0 to 3) the registers are set as follows.

* Both read ports of the data store read bank k, port 0 the lane pair 0 and 1 and port 1
  the pair 2 and 3, with no write, and the read-data stage selects the same pairs. The
  pair of port 0 then differs from an idle pair in ``ce``, and the pair of port 1 also in
  its row.
* The sequencer holds a read of metadata bank k in stage C and matcher A a read of the
  next bank (bank 0 after bank 3). Every bank's stage W word, which is on its data pins,
  is a random word of its own.
* The nexus table serves an AXI access in an odd cycle, so exactly one half is enabled,
  and the half read before (k mod 2) goes to ingress entry k and to the AXI response
  register.
* ``mb_en`` is 0, so the collars pass the functional side.

The bench samples every macro's pins just before the capture edge and predicts each
captured bit from them. It also requires the pins of every captured macro to give a word
that no other macro of its width has in that capture, so that a capture from the wrong
macro would show. The captured registers are the data store's read registers (512 bits
a capture), the sequencer's stage N word (bits 0 to 60), the metadata pipeline's stage N
word (bits 61 to 63, through the matcher), and ingress's NSID and drive fields and the
AXI response (bits 0 to 46 of the nexus word, with bits 15 to 31 of the response at 0).
Bits 47 to 63 of a nexus word are written as 0 and never read, so no register captures
them. The four captures ran as two simulations of two captures each, side by side, in 169 s
(3 minutes 9 seconds with the cell models and the compilation):

.. code-block:: text

   plan: 4 loads of 789 shifts, 2580 observed bits
   capture 0: 319 registers set, rows 68 and 32
   ...
   == captures 0 and 1
   u_data.g_bank[0].g_lane[0]      128 bits checked, pass
   ...
   u_nexus.g_half[1]                52 bits checked, pass
   bits that must be 0: 34 checked, 0 wrong
   PASS scan capture: captures 0 to 1, 13 macros, 1256 bits through the bypass, 2367 shifts at 10 ns
   == captures 2 and 3
   ...
   PASS scan capture: captures 2 to 3, 13 macros, 1256 bits through the bypass, 2367 shifts at 10 ns
   PASS scan capture: 22 macros, 2512 bits through the bypass in 4 captures
   simulated in 169 s

.. list-table::
   :header-rows: 1

   * - Macros
     - Capture
     - Captured in
     - Bits checked each
   * - data bank k, lanes 0 to 3
     - k
     - ``u_data.rd_data``
     - 128, all
   * - metadata bank k
     - k, and k - 1 for bits 61 to 63
     - ``u_failover.n_word``, ``u_meta.n_word``
     - 64, all
   * - nexus half h
     - h and h + 2
     - ``u_ingress.cmd_nsid``, ``cmd_drive``, ``u_regs.resp_data``
     - 104, bits 0 to 46 in each of two captures
   * - all 22
     -
     -
     - 2,512, none wrong, none unknown

Bad input
---------

``make scan-capture-cases`` finds the XOR at the end of bit 77's bypass in data bank 2
lane 1 (``_104248_``, an ``XNOR2x2``) and makes it an ``XOR2x2`` in a copy of the netlist.
The check must fail on that bit alone:

.. code-block:: text

   _104248_: XNOR2x2_ASAP7_75t_SL replaced by XOR2x2_ASAP7_75t_SL, bypass bit 77 of u_data.g_bank[2].g_lane[1].u_ram.u_macro
   scan_broken_bypass: check failed as it must
   capture 2: u_data.g_bank[2].g_lane[1] bit 77 at chain 12 position 511 is 0, the bypass gives 1
   u_data.g_bank[2].g_lane[1]      128 bits checked, FAIL 1 wrong (0 unknown)
   FAIL scan capture: 1 failures, see above

What was not run
----------------

The expected bits come from the macro pins in the simulation, not from a pattern
generator, so the capture covers the bypass and the path to the capture flops, not the
logic in front of the macros. Each bit is captured with one value, so a bit stuck at the
value it happened to carry would pass. The bad case inverts its bit, which is always
found. The collars' BIST side was not captured in scan, and there was no capture at
speed. The shift and the lockup latch are shown in zero-delay simulation only, and their
hold timing is for the sign-off's shift mode, not run on eco-6. The broken-chain case of
``make sim-cases`` was not repeated on this netlist.
