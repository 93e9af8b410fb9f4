Sixth pass: placement that cures the allocator cluster
=====================================================

The fifth pass (route-6) left 38 of its 41 router markers at x 261 to 307 um,
y 119 to 129 um, and sign-off's DRC and LVS faults sit in the same box (signoff-5).
It is the top of the spine under data bank 1 lane 3 and the north metadata stack,
where the slot allocator's bitmap logic, the pin channel of bank 1 lanes 2 and 3
and the stack's nets meet. Cells fill only about a quarter of the free core, yet
the placer packed the allocator's logic at the target density of 0.6 (0.51 to 0.57
measured in place-7), which gave 16 to 18 signal pins per um2 in 10 um tiles, while
the four corner zones beyond the macro tiers stayed almost empty.

We looked at the data flow first. The 768 busy flops (slots 0 to 383 and 512 to 895)
each feed three consumers: the allocator's own search in groups of 32, the busy
multiplexer of the two metadata banks of their side (half 0 to banks 0 and 1 in the
north stack, half 1 to banks 2 and 3 in the south stack) and the sequencer's 32-bit
group multiplexer. Only the flops keep their names after flat synthesis. The
interface to the rest (candidate slot, four update ports) is narrow, so the logic
can move east into the corners beside the stacks whose pins face the east zone.

Trials
------

Every trial ran the placement stage on the outline of place-8, with the stacks
opened by 0.192 um (below) and the status slot registers held beside the hs_data
pins, at 4 threads. Pin density is signal pins per um2 in 10 um tiles of the legal
placement (the stage's own marking for padding uses the same measure).

.. code-block:: text

   trial                                         dense tiles  worst tile          old box   WNS/TNS ps      estimate overflow
   place-8 (density 0.6)                          5           17.2 (310-320,130)  16.2      0.0 / 0.0       602 (581 in the band)
   region fences for each busy half               GPL-0302, then GPL-0305 after 2,860 iterations
   busy flops held in the corners, density 0.6   12           17.9 (320-330,160)  16.7      0.0 / 0.0       506 (476)
   busy flops held in the corners, density 0.45   1           16.1 (320-330, 60)  14.4      0.0 / 0.0       920 (898)
   density 0.45 alone (place-9)                    1           16.0 (310-320,170)  13.0      -24.5 / -49.3   537 (519)

The fences (odb regions of type inclusive, one per half in the north-east and
south-east corners) stopped the global placer at once: it gave each region a target
density of -0.39 and diverged.

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.3900.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Holding the busy flops in the corners, one column for each search group, moved the
cluster there instead of spreading it: twelve tiles went over 16 pins per um2 around
the columns. At a target density of 0.45 the anchors no longer mattered for pin
density, and without them the estimate had less overflow in the data mover band,
where all of every trial's overflow lay. The estimate is five rounds of rip-up, and
the global-route stage, with its own layer adjustments, had cleared place-8's 602
edges. place-9 takes the lower density alone. Its placed WNS of -24.5 ps (two
endpoints) is left to the clock-tree stage's repair, as place-7's -20.3 ps was.

Other changes of the pass
-------------------------

- The stacked macros (nexus, and both metadata stacks) open by 0.192 um toward the
  spine. route-6 left one marker at each stack's seam: M4 spacing between the
  router's access to the upper macro's first pin, 48 nm above its edge, and the
  lower macro's obstruction. The floorplan check allows the gap.
- The status slot registers (two slots of 128 bits that take turns at hs_data) are
  held beside the hs_data pins during global placement. In place-8 they stood at
  x 230 to 308 um, so the output port buffers drove wires across the die (signoff-4:
  511 ps slew at SS).
- The clock tree aims at 44 to 54 ps of macro advance, the global-route stage trims
  every macro over 54 ps on its own routes, and reg_clk goes 20 ps behind clk
  (eco-6 measured 40.9 to 68.5 ps and +33.1 ps, see runs/signoff-5.rst).

Results
-------

.. code-block:: text

   place-9    cells 11,517.3 um2, taps 351.2, macros 26,685.1, core 76,432.8
              utilization 50.44%, WNS -24.5 ps, TNS -49.3 ps
              routability inflation 7.78%, timing-driven 2.08%
              1 pin-dense tile, 449 cells padded two sites
              routing estimate: 537 overflowing edges after five rounds, 519 in the band
              27 minutes from the floorplan, 4 threads

Not measured here: the global route's own congestion in the old box (grt-9), and
whether the router clears it (route-7).
