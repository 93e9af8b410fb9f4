Build of a clean checkout (clean-1)
===================================

``make signoff`` from a clean checkout of commit 36c9c2c stopped on two machines at the first
legalization of the global-route stage::

   Diamond Move Failure:              1
   Rip-up and replace Failure:        1
   Total Placement Failures:          1
   [ERROR DPL-0036] Detailed placement failed.
   Error: groute.tcl, 146 DPL-0036

This run builds the same checkout on this machine, from an empty build folder (a link to a
folder under /var/cache), to find the cause, and then takes the mends on to the stages after.

Build of 36c9c2c
----------------

``make groute`` in the clean checkout, 03:19 to 05:18 UTC. Synthesis gave 79,735 cells, as in
signoff-12. The first legalization at global route (after the repair on global-route
parasitics, 738 buffers in 500 nets) passed here::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total Placement Failures:          0
   max displacement           26.9 u

The largest move, 26.9 um, lies 0.1 um inside the placer's default window of 500 sites
(27.0 um at a site width of 0.054 um). The macros and blockages of the placed database
(read at 6_2_recover.odb) show where such a move comes from: in both tiers, data bank 0 lane 3
(x 149.202 to 165.922 um), the hard blockage of the data mover band (165.922 to 185.922) and
data bank 1 lane 0 (185.922 to 202.642) leave 53.44 um without rows, from the core's edge to
the spine. A buffer that the repair puts at the middle of a long wire there lies 26.72 um from
the nearest row; if the channel sites beside the band are taken, the nearest free site lies
outside the default window, and the legalization fails as it did on the two machines. Every
other row-free stretch is at most 33.5 um wide (two abutting macros), half of it 16.7 um.

The run was stopped during the stage's timing repair to take the mend.

Mends
-----

- e5b6db2: the three legalizations of the global-route stage run with a window of 54 um both
  ways (``detailed_placement -max_displacement 54``, twice the band's half-span), and the ECO
  repair stage, outside the default path, takes the same window. A failing legalization
  writes its cells to ``build/pnr/reports/7_legalize_*.json``; none was written here.
- 6377f86: the route-fix stage named its one resize by instance and place
  (``place10768`` at 328.536 68.310) and stopped on any layout where that cell stood
  elsewhere. A machine whose placement differs enough to fail the legalization above would
  have stopped there next. An entry whose cell is missing or stands elsewhere is now not
  applied, and each entry's outcome goes to ``build/pnr/reports/8_fix_lists.rpt``;
  ``make check-flow-cases`` runs the stage on a list of another layout (it must write the
  database with neither entry applied; the script of 36c9c2c stops on it) and on a list with
  an unknown master (it must stop).

Build of e5b6db2
----------------

``make signoff`` at e5b6db2 in the same checkout and build folder from 05:19 UTC: the stages
before global route were up to date (their inputs are those of 36c9c2c), and global route ran
again. 6377f86 was committed before the route-fix stage, which reads its scripts when it
starts. Stage times here (``build/pnr/stage_times.txt``), 1.5 to 2.1 times those of
signoff-9:

.. code-block:: text

   floorplan and power grid   2.9 min    placement              29.8 min
   scan stitching and spares  1.6 min    clock tree (two steps) 34.9 min
   area recovery              3.2 min    global route           73.9 min (e5b6db2)

Global route: zero overflow (0 in the data mover band), 1,566,171 um of guides for 94,755
nets; the three legalizations moved cells by at most 26.9, 7.4 and 26.4 um (none failed); the
flow's func setup after its repair +15.0 ps with the repair's margin on estimates; decap
37,161 cells, 11,562.4 um2 (signoff-9: 37,158 cells, 11,561.6 um2).

Detailed route ran from 06:33 to 09:19 UTC (2 h 38 min in the router at 14 threads): 13
passes, with 41,777, 9,605, 7,669, 627, 180, 54, 40, 31, 31, 2, 2, 1 and 0 markers
(signoff-9's first two: 41,716 and 9,146), so this layout is not the one of signoff-9 to 12,
though synthesis, the scripts and ``place10768``'s place are the same.

The route-fix stage of 6377f86 then stopped: ``place10768`` stands at its listed place, but
``place10333`` (BUFx4) abuts it four sites east, where the layout of signoff-9 had free sites::

   route fix: resize place10768: applied at (328.536 68.310)
   Error: route_fix.tcl, 248 resize: place10768 as BUFx12f_ASAP7_75t_L overlaps place10333

The flow's own extraction of this first route (``flow/spef.tcl`` and a slew report with
``constraints/func.sdc`` in a session of their own) listed no pin of ``net10768`` over the
limit (a BUFx16f repair buffer sits on it here) and 13 pins of two other nets over the 320 ps slew
limit at SS: ``net11815`` (BUFx4 ``place11815``, 49 loads, up to 330.8 ps) and ``_053191_``
(AO21x1 ``_112144_`` on 19.4 fF of wire, 323.5 ps). The mends of both, and the stages from the
route fix to sign-off on this first route, are in runs/signoff-13.rst.
