Placement, clock tree and global route on a replaced machine
============================================================

Input: a clean synthesis of the frozen RTL, then the stages of commit 085e492 from the
floorplan on; 4 threads to placement, 8 for the clock tree and global route. The
machine that held the databases of place-6 to route-4 was replaced, so every stage ran
again from synthesis.

Synthesis gave 79,393 cells again and placement (place-7) gave the figures of place-6
(50.97% utilization, WNS -20.3 ps, TNS -26.1 ps). Commit 085e492 holds scan_en at 0 in
the BIST-mode repair, as the BIST mode's constraints do. The clock-tree stage (cts-7)
then ended at a setup of -12.6 ps (cts-6: -27.0 ps) with the same 2,090 hold buffers.

.. code-block:: text

   cts-7   clk skew 25.9 ps SS, 18.9 ps FF; reg_clk 39.6 ps SS, 8.1 ps FF
           1,861 slew buffers, 2,090 hold buffers
           setup -12.6 ps, hold +8.7 ps (placement estimates, scan_en free)
           macro advance at FF 29.3 to 39.4 ps (stage aim 28 to 40 on these estimates)
   grt-6   overflow 0 (0 in the data mover band), 73 minutes
           1,452 slew buffers, 84 setup buffers, 369 hold buffers
           setup -53.0 ps, TNS -81,870 ps, hold +6.0 ps (global-route estimates, scan_en free)
           own session on the same database with the sign-off modes' constraints:
           func setup -32.4 ps, TNS -324.3 ps, worst at u_data.g_bank[3].g_lane[3] wd_in[55]
           bist setup +13.5 ps; hold +10.0 ps in both

The BIST repair now took under a minute: 119 endpoints, ended at +15.2 ps. The
functional repair, whose constraints leave scan_en free so that hold repair sees the
scan paths, began at -139.2 ps on 9,030 endpoints, worked 25 minutes and ended at -50.1
ps on 6,560 of them, the worst at the clock-gate SE pins, all fed from scan_en. Sign-off
holds scan_en at 0 in func and bist and times it at 10 ns in shift, so that work was
spent on paths that no mode times at the functional period, while the functional paths
into data bank 3's write data were left at -32.4 ps. The own session's script read the
database, the flow's layer settings and each mode's SDC in turn; it is not part of the
flow.

A second own session, after the signoff-4 run had started, read the grt-6 database
with the flow SDC and ran the functional repair as commit 8b42874 writes it
(``repair_timing_func`` in the flow's mode procedures): setup with scan_en held at 0,
then hold with scan_en free. On 76 failing endpoints it took the func-like setup from
-32.4 ps to +15.1 ps in 102 seconds with 28 resized cells and 2 pin swaps, and hold
stayed at +10.0 ps with one buffer. The flow stages have not been run with it.
