# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It takes translated submission entries from the host side, keeps every one in a
replay log of 22 SRAM macros until its completion returns, sends it to controller A or B of the
drive that owns the LUN, and reissues it on the other controller when a path is lost or the command
times out. It is one flat block in ASAP7 at 850 MHz, with MBIST on every macro and scan.

![Final layout of the first full pass (run route-1, finished without the ECO)](runs/final.png)

The design is **not signed off**. The first full pass has gone from the frozen RTL (commit
`359cdda`) through synthesis, placement, scan, clock trees, global and detailed routing, fill and
the GDS, and one whole `signoff run` in all three modes has been made on it by `make signoff`
(run signoff-1, on the sources of commit `c81a9ac` with the final stage finishing the routed
database without the ECO). Its verdict is SIGNOFF FAIL: 20 checks passed, and gatesim, routing,
ir, drc, lvs, slack, clocks and electrical failed, with mutants open. Global routing now has no overflow (run
grt-3), but detailed routing was stopped after ten rounds with 997 markers, 880 of them in one
cluster of the south data mover station (route-1). The ECO's hold repair worked, but its routing
took the whole block as new and was stopped (eco-1). Every miss of signoff-1 is listed in
`signoff/pending` with its figure and cause. Figures below come from runs grt-3, route-1 and
signoff-1 and the own checks of `make signoff` on the same final database, unless the row says
otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, func | 1.176 ns | WNS -155.9 ps, 560 of 27,920 endpoints (sign-off, extracted) | signoff-1 |
| Core clock at SS, bist | 1.176 ns | WNS -100.2 ps, 412 endpoints | signoff-1 |
| Outputs at SS | port budgets | -50.1 ps at hs_data[101], 32 ports | signoff-1 |
| Hold at FF, func and shift | 0 ps | -14.5 ps, 33 endpoints | signoff-1 |
| Hold at FF, bist | 0 ps | -7.5 ps, 20 endpoints | signoff-1 |
| Reset removal, shift | 0 ps | -17.8 ps at FF on reg_rst_n into its synchronizer | signoff-1 |
| Slew and capacitance | Liberty limits | 4,301 pins over 320 ps at SS (worst 1.17 ns), 3 pins over capacitance | signoff-1 |
| Register clock | 2.353 ns (clk / 2) | 2.352 ns in the SDC, timed with clk | constraints |
| reg_clk insertion against clk | within 30 ps | -41.4 ps at SS, -48.6 ps at FF (routed, `make metrics`) | route-1 |
| Macro clock advance | 40 to 60 ps ahead of the flops at FF | 63.0 to 84.3 ps at FF (routed, `make metrics`) | route-1 |
| Clock skew at the flops | reported | clk 63.9 ps SS, 47.3 ps FF; reg_clk 39.7 ps SS, 8.4 ps FF | route-1 |
| Scan shift | 10 ns, every chain | shift simulation through all 16 chains passes on the final netlist | route-1, `make scan-shift` |
| Control outputs after reset | none unknown | all 19 known from the 8th clk edge (Icarus, four-state) on the final netlist | route-1, `make xprop-reset` |
| Gate-level simulation | every bench run | 2 of 24 pass; from an all-ones start the bench judged the submission ports before the first reset acted (bench fault, fixed after the run: 24 of 24 with the fix) | signoff-1 |
| Sustained rate | 2.0 cycles per command | 2.000 over 4,000 commands | bench test=workload |
| Completion to status | 6 cycles uncontended | 5 | bench test=latency |
| Data mover latency | exactly 2 | 2 | bench test=latency |
| MBIST, all 22 macros | under 20,000 cycles | 5,124 | bench test=mbist |
| Coverage | 90% of lines and branches | 100% and 100% | CI, signoff-1 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | CI, function sign-off |
| Utilization | 52% | 53.06% of the routed core | route-1, `make metrics` |
| Outline | about 1.6:1, long side east-west | die 349.056 x 218.16 um; 351.27 x 221.13 um gives 52% (specification, RTL freeze) | route-1 |
| SLVT share | at most 32% | 7.32% of cells | route-1, `make metrics` |
| Signal layers | M1 to M7, power M8 and M9 | routed on M2 to M7 | route-1 |
| Global-route overflow | none before detailed routing | 0 (0 in the data mover band) | grt-3 |
| Detailed-route DRC | clean | 997 router markers; sign-off's routing check fails 29 of 33 items and its DRC 10 rules on the windows it drew, LVS finds 82 shorts | route-1, signoff-1 |
| Power at 850 MHz | reported | 96.45 mW with the bench's workload | signoff-1 |
| Static IR drop | 3% per rail | 6.21% on VDD and VSS, worst at x = 173 um, y = 89 um | signoff-1 |
| Scan chains | 16, lengths within 5% | 16 chains of 788 or 789 flops (0.13%), one lockup latch | route-1, `make metrics` |
| Cells | planned 50,000 | 79,393 after synthesis at LOG_DEPTH 768 (planned size corrected in the specification); 87,657 after routing | synth-3, route-1 |

## Using the repository

The project needs these installed tools: the `signoff` command (the project's sign-off, which only
counts when it prints SIGNOFF PASS), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout, and rumur for the
protocol models. Put `build/` on a disk with room for about 10 GB.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the sources (lock, design, bench, coverage, mutants), synthesis, floorplan, power grid and placement, `signoff run --early` on the placed database, and the floorplan and stage checks, each shown failing once on a bad input |
| `make synth` | ORFS synthesis at the slow corner into `build/synth/` |
| `make floorplan`, `pdn`, `place`, `scan` | our own stages into `build/pnr/`; each redoes its work only when the content of its inputs changes. `make scan` also writes the scan-inserted netlist `build/pnr/5_scan.v` |
| `make cts`, `groute`, `route`, `eco`, `finish`, `gds` | clock trees, global route (stops on any overflow), detailed route, the scripted ECO on the routed database, fill and the final database, DEF and netlist, and the GDS by KLayout |
| `make views` | hand-off views in `build/views/`: Liberty at each corner (one session each), LEF, SPEF, SDC, netlist and GDS |
| `make signoff` | everything above from a clean checkout, the whole `signoff run`, then the own checks (`own-checks`) |
| `make scan-shift`, `xprop-reset`, `sim-cases` | the shift simulation through every chain and the four-state check after reset (Icarus), and both failing on broken netlists |
| `make metrics`, `metrics-cases` | utilization and outline, clock arrivals, skew and advances, SLVT share and scan chains on the final database, and each failing on a bad input |
| `make bumps` | the IR bump feed `signoff/bumps.toml` from the power grid |
| `make model` | the two Murphi models (outside CI) |
| `make bench` | `signoff run --only lock,design,bench` |

`make ci` took 29 minutes in a clean clone of commit 9315881, with 4 threads for each tool run. The
stages from the clock tree on use 8 threads and are not part of CI.

The specification is *Tickseed-MPF specification* (doc/spec.rst), the ports and registers are in
*Tickseed-MPF interface*, the review table in *Design review*, the models in *Protocol models*, and
the chip team's notes in *Integration notes*. Run records are in `runs/`.

## What is closed and what is open

Closed: the specification, interface and review table; both protocol models (`make model`); the
RTL of every unit, now frozen; the reference model and the twelve-run testbench with 100% line and
branch coverage in CI; the constraints of the three modes; synthesis; the floorplan, power grid,
placement, scan stitching, clock-tree and global-route stages with their checks (no overflow);
the own gate-level and metric checks, each shown failing on a bad input; one whole `signoff run`
of a routed database from `make signoff` (signoff-1), with each miss in `signoff/pending`.

Open, by class (figures from signoff-1 and the own checks of route-1 unless named):

- Routing: detailed routing stops after ten rounds with 997 markers, 880 of them where the south
  data mover station's flops and their 154 output inverters stand in a few gcells at x = 144 um,
  y = 88 um (route-1). Sign-off DRC fails ten rules and LVS finds 82 shorts, all from this.
  The cure is in placement (spreading the station or placing its output stage by the ports).
- ECO: the stage's hold repair works on extracted parasitics (-70.3 to -14.3 ps, eco-1), but the
  routing of its touched nets took the whole block as new and was stopped; signoff-1 ran on the
  routed database without the ECO.
- Timing: setup -155.9 ps (func) and -100.2 ps (bist) at SS, outputs -50.1 ps, hold -14.5 ps at
  FF, reset removal -17.8 ps in shift, and 4,301 slew misses. The flow's own extracted timing of
  the same database read setup +137.2 ps, so the flow's parasitics and sign-off's must be
  correlated before the next repair; this has not been traced yet.
- Clocks: after routing reg_clk's insertion is 41 to 49 ps below clk's (limit 30), and the macro
  clocks run 63 to 84 ps ahead of the flops at FF (40 to 60); both were inside their limits on
  placement parasitics (cts-4). The flop tree's routed delay grew more than the estimate.
- Power: static IR drop 6.2% on each rail against 3%, worst in the spine centre.
- Utilization 53.06% of the routed core against 52%; the outline for 52% is in the specification
  (RTL freeze).
- The mutants check over all modules: 25 of 30 caught against a bar of 26 (signoff/pending). Four
  survivors change no port and their equivalence proofs time out; one shows only in a test-mode
  capture cycle, which no test drives yet.
- The metrics check judges the macro clock advance at FF only, where the specification puts it.
