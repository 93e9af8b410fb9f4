# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It keeps every submission in a replay log of 22 SRAM macros until its
completion returns, sends it to controller A or B of the drive that owns the LUN, and reissues it
on the other controller when a path is lost or the command times out. It is one flat block in
ASAP7 at 850 MHz, with MBIST on every macro and 16 scan chains.

![Final layout of run eco-9 (route-8 with the macro clock trim and threshold-voltage swaps)](runs/final.png)

The sign-off command passes the layout of the seventh pass: the whole sign-off run
signoff-8 printed **SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and faults not
applicable) on eco-9 (place-9, cts-9, grt-10b, route-8 and the ECO eco-9) with the sources
of commit `627d030`, from `make signoff`, with `signoff/pending` empty. It was not a
clean-checkout run: placement and the clock tree came from an earlier build of the same
stage inputs, and its own scan checks passed only on a second run (below), so the block is
not released: release 1.0 is still to be made. The figures below come from signoff-8
and its own checks unless a row names another run.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and bist | 1.176 ns | +1.9 ps in func and bist (passes, by little) | signoff-8 |
| Hold at FF, every mode | 0 ps | func +3.1 ps, bist +4.1 ps, shift +3.1 ps (passes) | signoff-8 |
| Reset removal, shift | 0 ps | +24.2 ps at FF (passes) | signoff-8 |
| Slew and capacitance | Liberty limits | no pin over; worst slew 312 ps of 320 ps at FF, capacitance 17.5 of 23.04 fF | signoff-8 |
| reg_clk insertion against clk | within 30 ps | +17.3 ps at SS, -16.3 ps at FF (passes) | signoff-8 own checks |
| Macro clock advance | 40 to 60 ps at FF | 47.8 to 53.9 ps (passes) | signoff-8 own checks |
| Clock skew at the flops | reported | clk 50.3 ps SS, 39.1 ps FF; reg_clk 45.8 ps SS, 12.5 ps FF | signoff-8 own checks |
| Detailed-route DRC | clean | zero router markers after nine passes | route-8 |
| Sign-off routing, DRC and LVS | clean | pass | signoff-8 |
| Utilization | 52% (51.5 to 52.5) | 52.47% (passes) | signoff-8 own checks |
| Die area | 78,500 to 79,300 um2 | 78,907 um2 (354.672 x 222.48 um) | signoff-8 |
| SLVT share | at most 32% | 7.29% | signoff-8 own checks |
| Static IR drop | 3% per rail | 2.14% on VDD, 1.98% on VSS (passes) | signoff-8 |
| Power at 850 MHz | reported | 98.6 mW with the bench's workload | signoff-8 |
| Scan shift | every chain at 10 ns, lengths within 5% | 16 chains of 788 or 789 flops pass; one capture through each of the 22 macro bypasses passes | signoff-8 own checks (run again, see below) |
| Control outputs after reset | none unknown | all 19 known (Icarus, four-state, final netlist) | signoff-8 own checks |
| MBIST, all 22 macros | under 20,000 cycles | 5,124 on RTL and netlist; fault runs flag exactly the planted macros | signoff-8 own checks |
| Sustained rate, latencies | 2.0 cycles per command; completion 6; data mover 2 | 2.000; 5; 2 | bench |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20 | signoff-8 |
| Gate-level simulation | every bench run | 24 of 24 | signoff-8 |
| Cells | planned 50,000 | 79,393 after synthesis (LOG_DEPTH 768); 93,391 standard cells after routing | synth-3, signoff-8 |

The own checks of signoff-8 ran beside the sign-off run. The scan shift and capture
stopped there because the build folder lacked the scan stage's chain report; they passed
once the report of the same scan stage run was in place (runs/signoff-8.rst), so
`make signoff` itself ended with an error that run.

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
clock advance and swaps threshold-voltage flavours for setup and hold, as the sixth and
seventh passes did. `FIRST_ROUTE=route ECO_INPUT=build/pnr/8_2_reroute.odb` gives the older
path with a repair on the first route's extracted parasitics and a second detailed route of
the whole block. From a clean checkout the stages add up to about 2 h 20 min to GDS
(synthesis 2 min, placement 24, clock tree 26, global route 31, detailed route 41 on 14
threads, ECO 7, final database and GDS 4), and the sign-off run with the own checks and
views beside it took 1 h 32 min (signoff-8), so about 3 h 50 min in all. That sum comes
from separate stage runs of the sixth and seventh passes (`build/pnr/stage_times.txt`), not
from one clean run.

The specification is *Tickseed-MPF specification*, the ports and registers are in
*Tickseed-MPF interface*, and the chip team's notes in *Integration notes*. Run records,
including the history of the passes, are in `runs/` (`runs/runs.csv` lists every run).

## Closed and open

Figures of commit `627d030` (signoff-8); records in runs/signoff-8.rst, runs/eco-9.rst and
runs/grt-10.rst.

Closed: the specification, review and protocol models; the frozen RTL; the testbench (twelve
runs, full coverage, the mutants bar); the flow from synthesis to GDS; sign-off of the
seventh pass's layout (SIGNOFF PASS, `signoff/pending` empty): routing, DRC and LVS, setup
and hold in every mode, slew, IR drop, the macro clock advance and reg_clk's insertion,
utilization; the hand-off views and pin orders; the BIST and scan records.

Open:

- Release 1.0: one `make signoff` and `make views` from a clean checkout, and
  `signoff run signoff/tickseed.toml --release`. signoff-8 reused the placement and clock
  tree of an earlier build, so it is not that run. The global route and the detailed route
  of the seventh pass, run again, gave the same DEF (runs/grt-10.rst, runs/eco-9.rst);
  placement and the clock tree were not repeated.
- Thin margins at signoff-8: setup +1.9 ps at SS on one macro write-data path, hold
  +3.1 ps at FF, worst slew 312 of 320 ps. A change of tool version or of any stage input
  may tip them.
- `runs/signoff.csv` holds signoff-8's figures, written by `signoff run --only
  placement,slack,power --record` on the same layout (record-8); the wire length there is
  still signoff-7's (1.35907e+06 um against 1,359,013 um, which the routing check would
  renew).
