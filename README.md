# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It takes translated submission entries from the host side, keeps every one in a
replay log of 22 SRAM macros until its completion returns, sends it to controller A or B of the
drive that owns the LUN, and reissues it on the other controller when a path is lost or the command
times out. It is one flat block in ASAP7 at 850 MHz, with MBIST on every macro and scan.

![Final layout of run eco-5 (route-5 with threshold-voltage swaps)](runs/final.png)

The design is **not signed off**. The last whole sign-off run is signoff-4, on the
sources of commit `4c0879d`: placement (place-7), clock trees (cts-7), global route with
no overflow (grt-6), one detailed route of eleven passes (route-5, 84 router markers),
threshold-voltage swaps on its extracted parasitics (eco-5), fill and the GDS, with the
whole `signoff run` in all three modes from `make signoff`. Its verdict is SIGNOFF OPEN:
every check that failed stands on the pending list. Static IR drop passes (1.87% on VDD,
1.86% on VSS against 3%). Open are setup (-9.8 ps on one endpoint), hold (-1.5 ps at FF
at the north data mover inputs), reset removal in shift (-26.0 ps), 35 slew pins at SS,
the router's markers with the DRC and LVS faults they make (19 shorts), and the mutants
bar, which the bench has met since. Every other miss stands in `signoff/pending` with its
figure and cause. Figures below
come from runs route-5, eco-5 and signoff-4 and from the own checks of that `make
signoff`, unless the row says otherwise.

A fifth pass on the flow of commit `7859daf` aims at those misses: the core of 808 rows
for 52%, placement driven by the global router's congestion with the allocator's
pin-dense cells padded, the macro clock advance aimed at 42 to 54 ps, more hold margin
at dm_in, reset removal repaired at global route and repeaters on long wires. It reached
placement (place-8, WNS 0.0 ps), the clock trees (cts-8, macro advance 43.6 to 53.2 ps at
FF on estimates) and global route (grt-8, no overflow, func setup +14.6 ps on its
estimates), and one detailed route (route-6: 41 router markers after eleven passes,
against route-5's 84, 38 of them still in the allocator cluster). It has no ECO, GDS or
sign-off run yet (runs/place-8.rst, runs/route-6.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, func and bist | 1.176 ns | setup -9.8 ps on 1 endpoint in func and bist (ingress dw_pair to data bank 1 lane 2 write data), after 718 swaps | signoff-4 |
| Hold at FF, func, bist and shift | 0 ps | -1.5 ps at FF on 6 endpoints, all dm_in to the north data mover flops | signoff-4 |
| Reset removal, shift | 0 ps | -19.5 ps SS, -25.2 ps TT, -26.0 ps FF, reg_rst_n to the register reset synchronizer (2 endpoints); no repair on extracted parasitics in this pass | signoff-4 |
| Slew and capacitance | Liberty limits | 35 pins over 320 ps at SS (worst 511 ps at an output port buffer), 5 at TT, 4 at FF, in every mode; no capacitance miss | signoff-4 |
| Register clock | 2.353 ns (clk / 2) | 2.352 ns in the SDC, timed with clk | constraints |
| reg_clk insertion against clk | within 30 ps | +15.2 ps at SS, -17.2 ps at FF (routed, `make metrics`) | signoff-4 |
| Macro clock advance | 40 to 60 ps ahead of the flops at FF | 32.7 to 53.9 ps; 17 of 22 macros inside. The fifth pass: 43.6 to 53.2 ps on placement estimates | signoff-4, `make metrics`; cts-8 |
| Clock skew at the flops | reported | clk 38.8 ps SS, 27.3 ps FF; reg_clk 44.6 ps SS, 8.8 ps FF | signoff-4, `make metrics` |
| Scan shift | 10 ns, every chain | shift simulation through all 16 chains passes on the final netlist; also on the netlist of eco-6 | signoff-4, `make scan-shift`; scan-1 |
| Scan bypass of every macro | inputs to outputs in scan mode | one capture at 10 ns through each of the 22 bypasses, 2,512 captured bits equal to the bypass of the macro pins (netlist of eco-6) | scan-1, `make scan-capture` |
| Control outputs after reset | none unknown | all 19 known from the 8th clk edge (Icarus, four-state) on the final netlist | signoff-4, `make xprop-reset` |
| Gate-level simulation | every bench run | 24 of 24 | signoff-4 |
| Sustained rate | 2.0 cycles per command | 2.000 over 4,000 commands | bench test=workload |
| Completion to status | 6 cycles uncontended | 5 | bench test=latency |
| Data mover latency | exactly 2 | 2 | bench test=latency |
| MBIST, all 22 macros | under 20,000 cycles | 5,124; the same on the netlist of eco-6, where two fault runs flag exactly their eleven macros each | bench test=mbist; bist-1, `make bist-netlist` |
| Coverage | 90% of lines and branches | 100% and 100% | CI, signoff-4 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20; survivor 29 of signoff-4 (25 of 30) now fails the test-mode part of bench test=mbist | `signoff run --only mutants` (signoff 1.6d), `make bench-cases` |
| Utilization | 52% | 52.73% of the routed core (cells 12,714.1, taps 348.1, macros 26,685.1 um2 over 75,372.8). The floorplan now has 808 rows, 52.0% for that area; 50.25% after placement (place-8) | signoff-4, `make metrics`; place-8 |
| Outline | about 1.6:1, long side east-west | die 353.268 x 220.32 um (1.603), core 348.948 x 216.0 um. The floorplan now: die 354.672 x 222.48 um (1.594), core 350.352 x 218.16 um | signoff-4, `make metrics`; place-8 |
| SLVT share | at most 32% | 8.01% of 91,267 cells | signoff-4, `make metrics` |
| Signal layers | M1 to M7, power M8 and M9 | routed on M2 to M7 | route-5 |
| Global-route overflow | none before detailed routing | 0 (0 in the data mover band) | grt-6, grt-8 |
| Detailed-route DRC | clean | 84 router markers (29 shorts), 75 of them at x 280 to 300 um, y 100 to 140 um in the slot allocator's free-bit nets. The fifth pass: 41 (11 shorts), 38 in that cluster | route-5; route-6 |
| Sign-off DRC and LVS | clean | DRC: 4 M4.AUX.3 and 6 M4.S.1 at x 284 to 296 um, y 116 to 122 um, the other rules pass; LVS: 19 shorts, the rest passes | signoff-4 |
| Power at 850 MHz | reported | 97.3 mW with the bench's workload | signoff-4 |
| Static IR drop | 3% per rail | VDD 1.87%, VSS 1.86% (passes) | signoff-4 |
| Scan chains | 16, lengths within 5% | 16 chains of 788 or 789 flops (0.13%), one lockup latch | signoff-4, `make metrics` |
| Cells | planned 50,000 | 79,393 after synthesis at LOG_DEPTH 768 (planned size corrected in the specification); 91,267 after routing | synth-3, place-7, signoff-4 |

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off, which only
counts when it prints SIGNOFF PASS), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout, and rumur for the
protocol models. Put `build/` on a disk with room for about 10 GB.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan, power grid and placement, `signoff run --early` on the placed database, the floorplan and stage checks, the collar unit testbench and the top testbench's mutant-29 cases, each shown failing once on a bad input |
| `make synth` | ORFS synthesis at the slow corner into `build/synth/` |
| `make floorplan`, `pdn`, `place`, `scan` | our own stages into `build/pnr/`; each redoes its work only when the content of its inputs changes. `make scan` also writes the scan-inserted netlist `build/pnr/5_scan.v` |
| `make cts`, `groute`, `route`, `repair`, `reroute`, `eco`, `finish`, `gds` | clock trees, global route (stops on any overflow), detailed route, the ECO repair on the routed block's extracted parasitics with every net guided again, a second detailed route of the whole block, threshold-voltage swaps timed in the sign-off modes, fill and the final database, DEF and netlist, and the GDS by KLayout (with the wires that its DEF reader reshaped added back from the database). `FIRST_ROUTE=single ECO_INPUT=build/pnr/8_route.odb` routes once with more passes and takes that route straight to the swaps |
| `make views` | hand-off views of the final layout in `build/views/`: database and DEF, the netlist and a file list for simulation, GDS, abstract LEF, Liberty and SPEF at each corner, SDC of each mode, each read back once by a tool that uses it, and the committed pin orders in `doc/pins/` held to the layout |
| `make views-cases`, `pin-orders` | each view's read-back failing on a broken copy, and the pin orders written afresh into `doc/pins/` |
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, then the own checks (`own-checks`) |
| `make scan-shift`, `xprop-reset`, `sim-cases` | the shift simulation through every chain and the four-state check after reset (Icarus), and both failing on broken netlists |
| `make scan-capture`, `scan-capture-cases` | one capture through the bypass of each macro on the final netlist (Icarus, about 3 minutes), and the check failing on a netlist with one bypass bit inverted |
| `make bist-rtl`, `bist-netlist`, `bist-cases` | March C- from the test ports with fault runs and a reset in mid-run, on the RTL and on the final netlist (Verilator, about 1 and 3 minutes), and the check failing on a collar whose fail flag cannot set |
| `make metrics`, `metrics-cases` | utilization and outline, clock arrivals, skew and advances, SLVT share and scan chains on the final database, and each failing on a bad input |
| `make bumps` | the IR bump feed `signoff/bumps.toml` from the power grid |
| `make model` | the two Murphi models (outside CI) |
| `make collar-unit`, `collar-unit-cases` | the unit testbench of the MBIST collar at both widths (Verilator), and the same bench failing on mutant 29's change of the scan bypass |
| `make bench-cases` | the top testbench's mbist run built with Verilator on two copies of the RTL with mutant 29's change (data bank 3 lane 0 alone, and every collar), failing on each in test mode (about 3 minutes) |
| `make mutant-proofs` | SymbiYosys proofs for the mutants that the sign-off command keeps as survivors, and a case that must come out as differing (outside CI, about 15 minutes) |
| `scripts/ir_estimate/run.sh` | an own static IR estimate of a routed layout with the grid as drawn or rebuilt by the power grid stage (design exploration, outside CI) |
| `make bench` | `signoff run --only lock,design,bench` |

`make ci` took 34 minutes in a clean clone of commit 085e492 with an empty environment, and 42
minutes for commit c30775a, with 4 threads for each tool run. Placement now takes about 9 minutes
more (its routability mode reads the global router). The stages from the clock tree on use 8
threads and are not part of CI.

The specification is *Tickseed-MPF specification* (doc/spec.rst), the ports and registers are in
*Tickseed-MPF interface*, the review table in *Design review*, the models in *Protocol models*, and
the chip team's notes in *Integration notes*. Run records are in `runs/`.

## What is closed and what is open

The sign-off figures in this file come from the runs of commit `4c0879d` (place-7,
cts-7, grt-6, route-5, eco-5 and signoff-4), made on one machine, with the first
detailed route taken straight to the threshold-voltage swaps. The fifth pass (place-8,
cts-8, grt-8 and route-6) ran the stages of commits `502d01d` and `7859daf`,
which change the floorplan, placement, repair margins and the clock-tree aim; its
figures are named by run where they appear. No sign-off run has been made on them.

Closed: the specification, interface and review table, with the six cases of the second
review each shown by a directed bench test; both protocol models (`make model`); the RTL
of every unit, frozen; the reference model and the twelve-run testbench with 100% line and
branch coverage in CI; the constraints of the three modes; synthesis; the floorplan, power
grid, placement, scan, clock-tree, global-route, detailed-route and ECO stages; the own
gate-level and metric checks, each shown failing on a bad input; four whole `signoff
run`s of routed databases from `make signoff`. In the last (signoff-4) lock, rebuilt,
size, structure, design, equiv, bench, coverage, rtl, gatesim, crossings, power, grid,
placement, ir, parasitics, corners, exceptions, clocks, constrained, sdc, macros and
goals pass, with static IR drop now under its limit, and the verdict is SIGNOFF OPEN.

Open, by class (figures from signoff-4 and its own checks unless named):

- Timing: setup -9.8 ps at SS in func and bist on one endpoint (ingress dw_pair to data
  bank 1 lane 2 write data); hold -1.5 ps at FF on 6 paths from dm_in to the north data
  mover's flops, as in signoff-2 and signoff-3; reset removal in shift -19.5 to -26.0 ps
  at the register reset synchronizer. That pass had no repair on extracted parasitics
  (the flow's ECO repair met removal and hold on route-2 in repair-1), and grt-6's
  functional repair spent its effort on scan_en paths, which commit `8b42874` mends. In
  the fifth pass the global-route stage repairs removal as well (grt-8: +37.0 ps on
  estimates), the dm_in ports get 25 ps of hold margin, and func setup was +14.6 ps on
  grt-8's estimates; none of this is measured on a routed layout yet.
- Electrical: 35 pins over the slew limit at SS (5 at TT, 4 at FF), the worst at the
  west port buffers of hs_data bits driven from x = 240 um by one buffer. The fifth pass
  puts repeaters on wires over 120 um; the ECO repair on extracted parasitics would see
  the rest.
- Routing: 84 router markers after eleven passes (route-5), 75 of them in one box at x
  280 to 300 um, y 100 to 140 um among the slot allocator's free-bit nets, where grt-6's
  congestion map has its hot spot. They give sign-off's DRC 10 M4 faults and LVS 19
  shorts. The fifth pass spreads that logic at placement (the global router's congestion
  drives the placer, and the pin-dense cells keep two empty sites on each side). Its
  detailed route (route-6) ended with 41 markers (11 shorts), 38 of them at x 261 to
  307 um, y 119 to 129 um, under data bank 1 lane 3 and the metadata stack: halved, not
  cured. Keeping the allocator's logic out of the top spine rows there is the next try.
- Clocks: five macros are 32.7 to 39.5 ps ahead of the flops at FF, under 40; reg_clk
  is within 30 ps of clk (+15.2 ps SS, -17.2 ps FF). The clock-tree stage now aims at 42
  to 54 ps, and cts-8 measured 43.6 to 53.2 ps on placement estimates.
- Utilization 52.73% of the routed core against 52% (51.5 to 52.5). The floorplan now
  has a core of 350.352 x 218.16 um (6,488 sites by 808 rows), 52.0% for this cell area
  (39,743.4 um2); the new pass has not reached a routed measure.
- The mutants check over all modules: 25 of 30 caught in signoff-4 against a bar of 26.
  The mbist run now also drives the block in test mode and checks the scan bypass of the
  data store where a write meets a read (tb/README.rst, Test mode), which catches survivor
  29 (r_we stuck at 0 in the bypass term of data bank 3 lane 0's collar). With it the
  check gave 26 of 30 and 20 of 20 in control with signoff 1.6d (`signoff run --only
  mutants`), so its pending row is gone. Survivors 5, 6, 7 and 17 change no output
  (`make mutant-proofs`), but the command's own equivalence analysis does not finish on
  them.
- The metrics check judges the macro clock advance at FF only, where the specification
  puts it.
- The three router markers of route-2 and route-3, where a stacked macro's r_rdata[0]
  wire passes the corner of the macro beside it, did not come back in route-5.
