Detailed route and threshold-voltage ECO on the 52% outline
===========================================================

Input: the database of run grt-6; the detailed-route stage of commit 085e492 with
``FIRST_ROUTE=single`` (one route taken straight to the ECO, without the repair and
second route, which did not fit into the time at hand), 14 threads; then the ECO,
finishing and GDS stages of the same commit with ``ECO_INPUT`` set to that route.

route-5
-------

``-droute_end_iter 10`` gave eleven passes, numbered 0 to 10, in 130 minutes. Passes 0
to 4 took about an hour, as in route-4; pass 9 took 28 minutes and pass 10 (the
router's guide-tile pass) 23, each with one or two cores busy on the last cluster.

.. code-block:: text

   markers by pass   42,389  9,889  7,638  817  392  201  154  141  96  96  84
   at the end        29 shorts (23 on M2, 6 on M4), 20 metal spacing, 18 end-of-line
                     keep-out, 11 rechecks, 3 cut spacing, 3 end-of-line spacing
   where             75 of 84 in x 280 to 300 um, y 100 to 140 um

The cluster is where route-4 left its markers and where grt-6's congestion map
(``grt-6-congestion.png``) has its hot spot, at the top of the spine right of centre,
among the slot allocator's free-bit nets (``u_alloc.g_half[1].free_bits``). On route-4's
placement the cell density there was 0.51 to 0.57, below the densest parts of the core,
so the cause is the pin and net density of the allocator's bitmap logic rather than the
cells' area. Spreading that logic at placement (padding or a partial placement blockage
over the box) is the likely cure and has not been tried.

eco-5
-----

The ECO stage extracted route-5 and swapped threshold-voltage flavours on the sign-off
modes' case analysis.

.. code-block:: text

   func    setup -60.8 ps before, -9.8 ps after 718 swaps; hold -2.5 ps on 8 paths
   bist    setup +4.7 ps, hold -2.5 ps
   SLVT    6.74% before, 7.08% after

The eight hold misses run from dm_in to the north data mover's flops, as in signoff-2
and signoff-3, and have no cell that a swap could slow. The finishing stage then added
fill and wrote the final database, DEF and netlist, and KLayout the GDS.
