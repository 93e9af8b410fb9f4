Seventh pass: detailed route and ECO (route-8, eco-9)
======================================================

Input: grt-10b (runs/grt-10.rst) with the stages of commit 3496131, through
``make gds`` (single route, ECO on ``8_route.odb``), 14 threads for the detailed route
and 8 for the rest.

Detailed route (route-8)
------------------------

Zero markers after the ninth pass, in 41 minutes (route-7: ten passes, 73 minutes):

.. code-block:: text

   markers by pass   36,102  6,797  4,840  258  48  15  13  13  0
   Total wire length = 1359012 um.

ECO (eco-9)
-----------

From the ECO's log (``8_eco.log``, ``8_eco_hold.log``), timed on the extraction of
route-8 in the flow's sessions (three corners loaded):

.. code-block:: text

   macro clock advance at FF, round 1: 43.6 to 78.2 ps, 7 macros over 57.0
   macro clock advance at FF, round 9: 47.8 to 53.9 ps, 0 macros over 57.0
   ECO: 42 macro clock cells one flavour slower or faster
   before the ECO, func: setup -5.7 ps, hold -0.7 ps, SLVT 6.44%
   after the setup swaps, func: setup 1.9 ps, hold -0.7 ps, SLVT 6.46%
   after the setup swaps, bist: setup 15.7 ps, hold 2.7 ps, SLVT 6.46%
   ECO: 31 swaps for setup
   after the hold swaps, func: setup 1.9 ps, hold 3.1 ps, SLVT 6.46%
   after the hold swaps, bist: setup 15.7 ps, hold 4.1 ps, SLVT 6.46%
   ECO: 7 swaps for hold, 6 of them launch registers

The worst setup path after the swaps ends at u_data.g_bank[0].g_lane[1].u_ram.u_macro's
write data (wd_in[80], +1.95 ps at SS), where eco-8 had +11.9 ps: the seventh pass has
less setup margin than the sixth. No slew report was written on the extraction in these
stages; the global route's report (``7_electrical.rpt``) had no violator.

Stage times (``stage_times.txt``): detailed route 17:35:54 to 18:17:02, extraction 1
minute, ECO 6 minutes, final database 3 minutes, GDS under a minute.

Repeat of the detailed route
----------------------------

The detailed route was run again at 14 threads (21:03 to 21:48 UTC, beside a CI run) on
the global route repeated at 8 threads (runs/grt-10.rst). It gave the same markers by pass
(36,102 to 0 in nine passes), and the DEF written from its ``8_route.odb`` has the same MD5
as route-8's (``c0840304e79453f724383907f419fa4a``). The ECO and later stages were not
repeated.
