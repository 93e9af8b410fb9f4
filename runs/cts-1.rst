Clock trees on the scan-stitched placement
=========================================

Inputs: the scan database of run place-3 (commit 473fa17 for the netlist), the tree and
clock-tree stages of commit 2b2af31 and the fixes below, 8 threads.

First attempts
--------------

Three tries failed before the stage worked, each on a cause that the reports showed.

The first left ``scan_en`` to ``repair_design``, which strung 336 ``load_slew`` buffers one
behind the other on the 12,642 SE pins. The latest SE pin saw the enable 5.1 ns after the
clock edge:

.. code-block:: text

   45   55.74   68.16   83.16 3761.27 ^ load_slew14167/Y (BUFx16f_ASAP7_75t_R)
   ...
                 52.38    5.41 5133.81 ^ u_match_b.payload[75]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
                               -3609.60   slack (VIOLATED)

The tree stage now builds a grid fanout tree first (175 leaf buffers on 12 um tiles, 19 on
60 um tiles, one root), and ``repair_design`` only mends its 20 slew misses.

The second hung each macro clock gate on whichever tree net put its macro 50 ps ahead of
the flops. The search never settled, because the RTL's ``ICGx1_ASAP7_75t_R`` needed 235 ps
to drive the 27 fF of a macro clock pin and its wire, with a 419 ps edge:

.. code-block:: text

     1   27.30  419.44  234.98  359.35 ^ u_data.g_bank[0].g_lane[0].u_ram.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The gates are now ``ICGx4_ASAP7_75t_L``, placed beside their macro's clock pin, on a
branch of their own (``clk_macro``) whose root stands beside the flop tree's root at the
spine centre. The third try then found the latest macro only 23.3 ps ahead at FF, which
delay buffers on the macro branch can't mend; the stage now delays the flop tree's root
instead when the macros are too late, and the macros that are too early behind their own
gates.

Result
------

.. code-block:: text

   clock    corner   mean_ps    min_ps    max_ps   skew_ps
   clk      slow       480.1     455.0     495.6      40.6
   clk      fast       288.2     278.5     307.3      28.9
   reg_clk  slow       495.4     492.3     528.9      36.6
   reg_clk  fast       273.5     270.8     279.1       8.3

The 22 macro clock pins are 49.3 to 59.0 ps ahead of the mean flop clock at FF (76 to
115 ps at SS). reg_clk took 19 ``BUFx2`` delay buffers at its root to come within 15 ps of
clk at both corners.

With the SDC read again on the built tree, ``repair_timing`` took setup from -395 ps to
-38.6 ps at SS, with the worst endpoints on the ICG enables (``u_meta.g_bank[1]`` ENA,
``u_nexus.g_half[1]`` SE): the advance that helps the macros' hold takes the same time
from the paths into their gates. Hold repair inserted 1,618 buffers for 1,562 endpoints
(worst -30.7 ps before repair). Utilization rose from 52.06% to 52.91%.

Not run on this database: routing, extraction and any sign-off check. The clock figures
are on placement parasitics.
