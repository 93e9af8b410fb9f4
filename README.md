# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It keeps every submission in a replay log of 22 SRAM macros until its
completion returns, sends it to controller A or B of the drive that owns the LUN, and reissues it
on the other controller when a path is lost or the command times out. It is one flat block in
ASAP7 at 850 MHz, with MBIST on every macro and 16 scan chains.

![Final layout of run eco-8 (route-7 with the macro clock trim and threshold-voltage swaps)](runs/final.png)

The block is **not signed off**. The figures below come from the last whole sign-off run,
signoff-7, unless a row names another run. signoff-7 judged the sixth layout pass (place-9,
cts-9, grt-9, route-7 and the ECO eco-8) with the sources of commit `5ca6ecc`, from
`make signoff`. Its verdict is SIGNOFF OPEN: 27 checks pass, and the two that
fail, slack and electrical, stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and bist | 1.176 ns | func +11.9 ps, bist +16.4 ps (passes) | signoff-7 |
| Hold at FF, every mode | 0 ps | -5.0 ps on 7 endpoints, all of them paths from input ports (scan_in, cqa_data, cqb_data); every register-to-register path passes | signoff-7 |
| Reset removal, shift | 0 ps | +21.0 ps at FF (passes) | signoff-7 |
| Slew and capacitance | Liberty limits | 59 pins over 320 ps at SS and FF (worst 388 ps SS, 399 ps FF), the loads of two placement repair buffers on the east and west core edges; capacitance passes | signoff-7 |
| reg_clk insertion against clk | within 30 ps | +18.8 ps at SS, -17.3 ps at FF (passes) | signoff-7 own checks |
| Macro clock advance | 40 to 60 ps at FF | 47.6 to 55.5 ps (passes) | signoff-7 own checks |
| Clock skew at the flops | reported | clk 51.3 ps SS, 38.2 ps FF; reg_clk 45.1 ps SS, 12.5 ps FF | signoff-7 own checks |
| Detailed-route DRC | clean | zero router markers after ten passes | route-7 |
| Sign-off routing, DRC and LVS | clean | pass | signoff-7 |
| Utilization | 52% (51.5 to 52.5) | 52.58% (fails) | signoff-7 own checks |
| Die area | 78,500 to 79,300 um2 | 78,907 um2 (354.672 x 222.48 um) | signoff-7 |
| SLVT share | at most 32% | 7.65% | signoff-7 own checks |
| Static IR drop | 3% per rail | 2.17% on VDD, 1.91% on VSS (passes) | signoff-7 |
| Power at 850 MHz | reported | 98.7 mW with the bench's workload | signoff-7 |
| Scan shift | every chain at 10 ns, lengths within 5% | 16 chains of 788 or 789 flops pass; one capture through each of the 22 macro bypasses passes | signoff-7 own checks |
| Control outputs after reset | none unknown | all 19 known (Icarus, four-state, final netlist) | signoff-7 own checks |
| MBIST, all 22 macros | under 20,000 cycles | 5,124 on RTL and netlist; fault runs flag exactly the planted macros | signoff-7 own checks |
| Sustained rate, latencies | 2.0 cycles per command; completion 6; data mover 2 | 2.000; 5; 2 | bench |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20 | signoff-7 |
| Gate-level simulation | every bench run | 24 of 24 | signoff-7 |
| Cells | planned 50,000 | 79,393 after synthesis (LOG_DEPTH 768); 93,590 standard cells after routing | synth-3, signoff-7 |

The own checks of signoff-7 were run again after the sign-off run on the same layout,
with the clock gate's simulation model in every flavour (commit `205c9c5`): eco-8 swaps
macro clock gates to R and SL, and the first scan shift and capture stopped at
compilation on them.

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off, which only
counts when it prints SIGNOFF PASS), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3, and rumur for the protocol models. `build/` needs about 10 GB.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` gives it three jobs): sign-off of the sources (design, bench, coverage, mutants), synthesis to placement, `signoff run --early`, the floorplan and stage checks, and the collar and top-bench mutant cases, each check shown failing once on a bad input |
| `make signoff` | the whole flow from a clean checkout, the whole `signoff run` in func, bist and shift, and beside it the own checks (`own-checks`: scan shift and capture, four-state reset, BIST on RTL and netlist, metrics) |
| `make views` | the hand-off views in `build/views/`, each read back once by a tool, with the pin orders of `doc/pins/` held to the layout |
| `make synth`, `place`, `cts`, `groute`, `route`, `eco`, `gds` | single stages into `build/`; a stage is redone only when the content of its inputs changes, and `build/pnr/stage_times.txt` holds each stage's start and end |
| `make congestion-map` | routing usage and pin density of a global route, summarized in a box |
| `make mutant-proofs`, `model` | the equivalence proofs of the four surviving mutants and the protocol models (outside CI) |

`make signoff` routes once and takes that route straight to the ECO, which trims the macro
clock advance and swaps threshold-voltage flavours for setup and hold, as the sixth pass did.
`FIRST_ROUTE=route ECO_INPUT=build/pnr/8_2_reroute.odb` gives the older path with a repair on
the first route's extracted parasitics and a second detailed route of the whole block. From a
clean checkout the stages of the sixth pass add up to about 3 h 15 min to GDS at 8 threads
(14 for the detailed route: placement 24 min, clock tree 26, global route 43, detailed route
73, ECO 15), and the sign-off run with the own checks and views beside it took 2 h 20 min
(signoff-6), so about 5 h 35 min in all. That sum comes from separate stage runs
(`build/pnr/stage_times.txt`), not from one clean run.

The specification is *Tickseed-MPF specification*, the ports and registers are in
*Tickseed-MPF interface*, and the chip team's notes in *Integration notes*. Run records,
including the history of the passes, are in `runs/` (`runs/runs.csv` lists every run).

## Closed and open

Closed: the specification, review and protocol models; the frozen RTL; the testbench (twelve
runs, full coverage, the mutants bar); the flow from synthesis to GDS; routing, DRC and LVS at
sign-off (the slot allocator's cluster was cured by a spread placement, runs/place-9.rst and
runs/route-7.rst); setup in every mode; the macro clock advance and reg_clk's insertion; the
hand-off views and pin orders; the BIST and scan records.

Open, each with its figure and cause (signoff-7; the first two are on `signoff/pending`):

- Hold at FF on 7 input-port paths, down to -5.0 ps. Their port budgets count from the
  register nearest the mean clock arrival, which sign-off's session at FF picks about 10 ps
  earlier in the tree than the flow's sessions do, so the flow repaired them with 5 to 7 ps
  of margin that sign-off does not see. Their cells are already of the slowest flavour, so
  they need hold buffers on the input ports before the route (runs/signoff-6.rst).
- Slew: 59 loads of two placement repair buffers' nets (BUFx10 driving 54 and 63 loads over
  30 to 40 um) read up to 399 ps once extracted, and already 384 ps on the global route's
  parasitics. The global-route stage repairs slew before its setup repair and not after it
  (runs/signoff-7.rst). A buffer cannot be added after the route here, since a new session's
  detailed route routes the whole block again (runs/eco-8.rst).
- Utilization 52.58% against the own band of 51.5 to 52.5%: the spread placement's longer
  wires took cell area from 12,928 to 13,155 um2.
- Release 1.0, which needs a clean-checkout run with these closed.
