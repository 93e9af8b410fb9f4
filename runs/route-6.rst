Detailed route of the fifth pass
================================

Input: the database of run grt-8; the detailed-route stage as of commit 7859daf with
``FIRST_ROUTE=single``, 14 threads. The route finished its eleven passes in 126
minutes and wrote its database. The ECO stage's extraction that followed was stopped for
lack of time, so no ECO, GDS or sign-off run was made on it.

.. code-block:: text

   markers by pass   route-5   42,389  9,889  7,638  817  392  201  154  141  96  96  84
                     route-6   43,424  9,997  8,212  1,005  336  259  176  149  117  81  41
   after pass 5      259: 94 end-of-line keep-out, 89 shorts, 43 metal spacing,
                     23 end-of-line spacing, 7 cut spacing, 3 cut shorts
   where             230 of 259 in x 262 to 307 um, y 119 to 132 um
   at the end        41: 15 end-of-line keep-out, 12 metal spacing, 11 shorts,
                     3 end-of-line spacing; 38 in x 261 to 307 um, y 119 to 129 um,
                     3 at stacked macros' corners (x 50.3 and 301.5 um)

Passes 0 and 1 took about 25 minutes each, as in route-5. The markers fell faster in
the later passes (81 after pass 9 against 96, 41 at the end against 84, 11 shorts
against 29), but they sat in the same place: just below the north tier, under data
bank 1 lane 3 (x 268 to 285 um, pins on its west edge) and the metadata macros of banks
0 and 1 (x 285 to 302 um, pins on their east edge). The nets named most often are
unnamed repair and logic nets and the slot allocator's free-bit nets
(``u_alloc.g_half[1].free_bits``), as before.

So the spreading of place-8 halved the cluster but did not cure it. The router-driven
placement lowered the worst tile only a little on this floorplan (17.2 signal pins per
um2), and the two-site padding moves cells by a micron or two. The spot is where three streams
meet at the top of the spine: the allocator's bitmap logic, the pin channel of data bank
1's lanes 2 and 3, and the metadata stack's pins. The next attempt is to keep the
allocator's logic out of the rows under that corner of the tier (a region or fence for
``u_alloc``, or a blockage over the top rows there only) and to judge it on the global
route's congestion map before a detailed route. The three markers at the macro corners
are of the kind that route-2 and route-3 left where a stacked macro's r_rdata[0] wire
passes the corner of the macro beside it.
