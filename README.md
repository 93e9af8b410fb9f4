# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It takes translated submission entries from the host side, keeps every one in a
replay log of 22 SRAM macros until its completion returns, sends it to controller A or B of the
drive that owns the LUN, and reissues it on the other controller when a path is lost or the command
times out. It is one flat block in ASAP7 at 850 MHz, with MBIST on every macro and scan.

![Placement of the full netlist (run place-3)](runs/place.png)

The design is **not signed off**. The full-size netlist is synthesized, constrained in all three
modes, placed, scan-stitched and given its clock trees. Global routing leaves 11 overflowing edges,
all in one column of the data mover band, so detailed routing, the GDS and a whole `signoff run` have not been
made yet. The RTL is frozen at commit `359cdda`. The power grid of the current commit
limits the M5-to-M8 via stacks to four rows of cuts, to give back the M6 tracks where global
routing overflowed. With it the placement stage's five-round routing estimate fell from 2,031 to
519 overflow edges and placed setup closed (WNS 0.0 ps, run place-4 in a CI run of commit
`9315881`). The clock trees on it (run cts-4) gave the same advances and matching as cts-3,
with setup at -39.1 ps and hold at +8.1 ps on placement parasitics; global routing has not been
run on it yet. Figures below come from the placement of run
place-3 (commit `473fa17`), the clock trees of run cts-3 and the global routes of runs grt-1 and grt-2 (the stage of
commit `2f7a529`, grt-1 with M2 and M4 at 0.15 and 0.1), and the bench of the same RTL, unless the row says otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed, func | 1.176 ns, WNS no worse than -59 ps before the tree | WNS -13.1 ps, TNS -28.9 ps | place-3 |
| Core clock at SS, placed, bist | as above | WNS +7.2 ps | place-3 |
| Core clock at SS after the tree | 1.176 ns | WNS -38.6 ps on placement parasitics, at the macro clock gates' enables | cts-3 |
| Hold after the tree | 0 ps at FF | 1,618 hold buffers inserted; not timed on routed parasitics | cts-3 |
| Register clock | 2.353 ns (clk / 2) | 2.352 ns in the SDC, timed with clk | constraints |
| reg_clk insertion against clk | within 30 ps | +15.3 ps at SS, -14.7 ps at FF | cts-3 |
| Macro clock advance | 40 to 60 ps ahead of the flops | 49.3 to 59.0 ps at FF (76 to 115 ps at SS) | cts-3 |
| Scan shift | 10 ns | constrained in the shift SDC; shift simulation through all 16 chains passes on the scan netlist | scan-1, `make scan-shift` |
| Control outputs after reset | none unknown | all 19 known from the 8th clk edge (Icarus, four-state) on the scan netlist | `make xprop-reset` |
| Sustained rate | 2.0 cycles per command | 2.000 over 4,000 commands | bench test=workload |
| Completion to status | 6 cycles uncontended | 5 | bench test=latency |
| Data mover latency | exactly 2 | 2 | bench test=latency |
| MBIST, all 22 macros | under 20,000 cycles | 5,124 | bench test=mbist |
| Coverage | 90% of lines and branches | 100% and 100% | CI, function sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (open), 20 of 20 | CI, function sign-off |
| Utilization | 52% | 52.04% placed, 52.91% after the tree | place-3, cts-3 |
| Outline | about 1.6:1, long side east-west | die 349.056 x 218.16 um | place-3 |
| SLVT share | at most 32% | 7.25% of cells | cts-3, `make metrics` |
| Signal layers | M1 to M7, power M8 and M9 | set in the flow; global route on M2 to M7 | grt-1 |
| Global-route overflow | none before detailed routing | 11 edges, each over by one, on M6 at x = 155 um over bank 0 lane 3 (21 in grt-1) | grt-2 |
| Static IR drop | 3% per rail | not measured yet (bump feed generated in `signoff/bumps.toml`) | open |
| Scan chains | 16, lengths within 5% | 16 chains of 788 or 789 flops, one lockup latch | scan-1, `make metrics` |
| Cells | planned 50,000 | 79,393 after synthesis at LOG_DEPTH 768 (planned size corrected in the specification) | synth-3 |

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
placement, scan stitching and clock-tree stages with their checks; the own gate-level and metric
checks, each shown failing on a bad input.

Open:

- Global-route overflow: 11 edges on M6 in one column of the data mover band (runs grt-1 and
  grt-2). Detailed routing,
  antenna repair, fill, the GDS, the ECO stage and the hand-off views have scripts and make targets
  but have not been run on this design.
- A whole `signoff run` in every mode, IR drop, and the own checks on a routed database.
- Setup after the tree: -38.6 ps at the macro clock gates' enables, on placement parasitics (cts-3).
- Utilization after the tree is 52.91% against 52%; the outline for 52% is given in the
  specification (RTL freeze).
- The mutants check over all modules: 25 of 30 caught against a bar of 26 (signoff/pending). Four
  survivors change no port and their equivalence proofs time out; one shows only in a test-mode
  capture cycle, which no test drives yet.
- The metrics check judges the macro clock advance at FF only, where the specification puts it.
