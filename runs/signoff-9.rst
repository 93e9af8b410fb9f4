Layout and sign-off of the mended RTL (signoff-9)
=================================================

The first layout of the RTL with the four mends at the ports and ``scan_en`` timed in shift
mode. A clone of main at commit 0f3f249 built every stage from synthesis into an empty build
folder (``make gds``); the detailed route and the stages after it ran again at commit ff5a971,
whose only flow change lets the single route run to 21 passes, and ``make signoff`` ran at
commit fa8fb69 (documents and run records only since ff5a971). Not a fresh clean checkout:
the two later commits were pulled into the same clone.

Stages
------

.. code-block:: text

   floorplan and power grid     2 min       placement              20.5 min
   scan stitching and spares    0.7 min     clock tree (two steps) 16.5 min
   area recovery                1.6 min     global route           42 min
   detailed route, first        66 min      ECO and final          11 min   (0f3f249)
   detailed route, again        67.7 min    ECO and final          13 min   (ff5a971)
   sign-off with own checks and views beside it                    69 min   (fa8fb69)

Global route: zero overflow, 21.3% usage; decap 37,158 cells, 11,561.6 um2 (west 5,850.5,
east 3,069.9, pin channels 2,641.1, spine 0); area recovery 369.5 um2; 802 spares in 42
clusters, 94.2 um2. The first detailed route stopped after its eleventh pass with two
markers (41,716, 9,146, 7,594, 709, 128, 66, 34, 34, 2, 2, 2); the trials of runs/fix-1.rst
did not clear them. Run again with up to 21 passes, the route repeated those eleven passes
and cleared the two in its twelfth (stubborn tiles), 68 minutes. The ECO then made 137 setup
swaps and 15 hold swaps (func setup -24.1 ps before, +0.1 ps after on the flow's timing).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL tickseed (not signed off): 27 passed; failed: electrical, record;
   open: mutants; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +0.08 ps at SS in func and bist (``u_ingress.dw_entry[0]`` to the write data of
       data bank 3 lane 3), hold +2.85 ps at FF in func and shift, +3.48 ps in bist; shift setup
       +3.72 ns and removal +25.7 ps at FF, with ``scan_en`` free
   * - electrical
     - **fail**: 27 pins over the 320 ps slew limit at SS in every mode, all on ``net10768``
       (a BUFx5 driving the A2 pins of 63 OA222x2 cells through 35.8 fF of wire), worst
       342.9 ps; 317.7 ps at FF; capacitance passes
   * - record
     - **fail**: runs/signoff.csv holds release 1.0's figures; timed endpoints 99,915 against
       87,603 (``scan_en`` now timed in shift), exceptions 12 against 13, excepted endpoints
       24 against 32, wire length 1.3993e+06 um against 1.3591e+06 um
   * - mutants
     - open on its pending row: 25 of 30, control 19 of 20 (runs mutants-4 and mutants-5)
   * - routing, drc, lvs
     - pass: no open, short or rule violation; the DRC deck ran on 166 of 828 windows
   * - ir, power
     - VDD 1.91%, VSS 1.71%; 97.67 mW on the workload at SS
   * - bench, coverage, gatesim
     - 12 runs and the extra bench's 4 pass; lines 99.8%, branches 99.75%; 24 of 24 gate runs

Own checks, all passed: scan shift through 16 chains (785 or 786 flops, spread 0.13%), one
capture through each macro bypass, 19 control outputs known after reset, BIST on RTL and
netlist (5,124 cycles), utilization 52.32%, SLVT 6.10%, clock skew at the flops clk 45.9 ps SS
and 37.4 ps FF, reg_clk 46.1 and 11.9 ps, reg_clk insertion +3.5 ps SS and -26.6 ps FF against
clk, macro clock advance 48.9 to 56.8 ps at FF. The hand-off views were built and read back,
except that ``make views`` failed on the west pin order: ``hc_last`` now has a load and lies
inside the ``hc_`` stretch, and the pins south of it moved one place. The committed order
was renewed from this layout (``make pin-orders``).

The slew miss led to the resize of signoff-10. Its cause lies at the global route, whose
repair saw the net on estimated wires; that stage was not changed.
