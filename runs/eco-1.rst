ECO on the routed database, first attempt
=========================================

Input: the database of run route-1, the ECO stage of commit 5f544c0 and then of this
commit, 8 threads, the flow's constraints (scan_en free) on extracted parasitics.

Before the ECO, at SS for setup and FF for hold:

.. code-block:: text

   worst slack max 137.2
   worst slack min -70.3
   tns max 0.0

Setup needed nothing. Hold missed on 1,771 endpoints, and repair_timing brought the
worst to -14.3 ps (TNS -173 ps) with 203 new or resized cells before it stopped with
RSZ-0064, worst at u_regs.axi_rdata[7]. The first attempt then stopped in the
incremental global route, which reports congestion for the whole routed block
(GRT-0116); the stage now allows it. In the second attempt the detailed route of the
touched nets counted 1,822,480 markers at 30% of its first pass, five minutes in and at
37 GB, so the router had taken far more than the touched nets as new. It was stopped.

The first full pass therefore finished the routed database of run route-1 without the
ECO (``make signoff FINISH_INPUT=build/pnr/8_route.odb``), and its hold misses go to
sign-off as they are. Open: why the ECO's detailed route reroutes the block, and the
hold repair itself, which must run where its new cells can be routed.
