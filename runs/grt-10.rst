Seventh pass: global route with input hold margin and a final electrical repair (grt-10)
=========================================================================================

Input: the sixth pass's clock tree (cts-9, ``6_cts.odb``, utilization 52.14%) with the
global-route stage of the seventh pass (``flow/groute.tcl``), three trials side by side at
5 threads each, which differ only in ``groute_slew_margin``.

Why
---

signoff-7 (runs/signoff-7.rst) left three misses that the global-route stage causes:

- hold at FF, -5.0 ps on 7 endpoints, every one from an input port (scan_in[12],
  cqa_data[14], cqb_data[111], scan_in[10], cqa_data[70]). Port budgets count from the
  register nearest the mean clock arrival; sign-off's fast-corner session picks
  u_data.g_bank[3].g_lane[2].u_collar.fail (288.0 ps), the flow's three-corner sessions a
  register about 10 ps later, so the flow timed these paths at +4.8 to +7 ps.
- slew, 59 pins on the loads of two placement buffers; grt-9's own global-route
  parasitics already read 384 ps there. The stage ran its electrical repair before the
  timing repair (572 instances resized, 96 up) and none after it.
- utilization 52.58% (own check, 51.5 to 52.5%). cts-9 is at 52.14%; grt-9 added 336 um2
  of cells, most of it the electrical repair's buffers (1,443 in 843 nets, many BUFx16f,
  at a slew margin of 30% below the limit).

Changes
-------

- All data inputs except dm_in (which keeps its 25 ps) arrive 15 ps earlier in this
  stage's hold repair: 609 inputs on clk and 73 on reg_clk; the clocks, resets,
  scan_en, test_mode and mbist_mode keep the SDC's values.
- A second ``repair_design`` after the timing repairs, with its incremental global route.
- The stage's electrical repairs take their own slew margin, ``groute_slew_margin``.
  signoff-7's slew misses read 388 to 399 ps extracted against 384 ps on the global-route
  parasitics of the same nets, 1 to 4% apart, so the global-route stage does not need the
  30% that the clock-tree stage keeps for placement estimates.

Trials
------

.. code-block:: text

   trial   margin  first repair_design           hold buffers  second repair_design  utilization
   grt-10a  30%    737 slew, 1,443 buffers/843    692 + 6       46 slew, 138 buffers   52.68%  (fails)
   grt-10b  20%    239 slew,   589 buffers/433    674 + 6       27 slew,  97 buffers   52.47%
   grt-10c  12%    110 slew,   382 buffers/327    -             -                      stopped

grt-10c stopped in the legalisation after its first repair:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire19918
   [ERROR DPL-0036] Detailed placement failed.

It was not run again, since grt-10b already met the utilization band.

grt-10b (taken on)
------------------

.. code-block:: text

   Total         11201367       2321327           20.72%             0 /  0 /  0
   data mover band 149.2 to 202.6 um: overflow 0 of 0
   setup repair (func, scan_en 0):  -105.716 ps, 1,290 endpoints  ->  +15.015 ps
   hold repair (func, scan_en free): -9.619 ps, 1,825 endpoints   ->  +10.003 ps, 674 buffers
   shift removal: -3.262 ps -> +32.037 ps, 6 buffers
   after the second repair_design: hold +7.2 ps (flow timing, scan_en free), no slew,
   capacitance or fanout violator (report_check_types -violators empty)
   cells 13,070.6 um2, utilization 52.47%

The input hold margin cost about 555 hold buffers more than grt-9 (674 against 119),
about 45 um2; the lower slew margin saved about 850 buffers. The stage took 31 minutes
(16:52 to 17:23 UTC) at 5 threads beside the two other trials.

Repeat
------

The stage was run twice more from the same clock-tree database and the stage of commit
4e3dc37 (the same ``flow/groute.tcl``), at 5 threads and at the Makefile's 8, side by
side (20:25 to 21:00 UTC). The DEF written from each ``7_grt.odb`` has the same MD5 as the
DEF of grt-10b (``e7a54bae415a306279649878d102225f``), and the logs differ only in the thread
count, so the stage's placement and netlist do not depend on those thread counts. The
``.odb`` files themselves differ in their bytes.
