# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It keeps every submission in a replay log of 22 SRAM macros until its
completion returns, sends it to controller A or B of the drive that owns the LUN, and reissues it
on the other controller when a path is lost or the command times out. It is one flat block in
ASAP7 at 850 MHz, with MBIST on every macro and 16 scan chains.

![Final layout of run eco-6 (route-6 with threshold-voltage swaps)](runs/final.png)

The block is **not signed off**. The figures below come from the last whole sign-off run,
signoff-5, unless a row names another run. signoff-5 judged the fifth layout pass (place-8,
cts-8, grt-8, route-6, eco-6 on the flow of commit `7859daf`) with the sources of commit
`bea7f40`, from `make signoff`. Its verdict is SIGNOFF OPEN: 23 checks pass, and every check
that fails stands in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and bist | 1.176 ns | func -13.4 ps on 3 endpoints (ingress aq_head to metadata n_word); bist +0.8 ps | signoff-5 |
| Hold at FF, every mode | 0 ps | +2.0 ps (passes) | signoff-5 |
| Reset removal, shift | 0 ps | +30.3 ps at FF (passes) | signoff-5 |
| Slew and capacitance | Liberty limits | 48 pins over 320 ps at SS, all loads of one net in the allocator cluster (worst 426 ps); 1 capacitance pin | signoff-5 |
| reg_clk insertion against clk | within 30 ps | +33.1 ps at SS (fails) | signoff-5, `make metrics` |
| Macro clock advance | 40 to 60 ps at FF | 40.9 to 68.5 ps, eight macros over 60 (fails) | signoff-5, `make metrics` |
| Clock skew at the flops | reported | clk 29.1 ps SS, 21.1 ps FF; reg_clk 46.8 ps SS, 10.9 ps FF | signoff-5, `make metrics` |
| Detailed-route DRC | clean | 41 router markers, 11 shorts, 38 in the allocator cluster at x 260 to 307 um, y 119 to 129 um | route-6, signoff-5 |
| Sign-off DRC and LVS | clean | DRC 4 faults, LVS 10 shorts, all in that cluster | signoff-5 |
| Utilization | 52% (51.5 to 52.5) | 52.29% | signoff-5, `make metrics` |
| Die area | 78,500 to 79,300 um2 | 78,907 um2 (354.672 x 222.48 um) | signoff-5 |
| SLVT share | at most 32% | 7.19% | signoff-5, `make metrics` |
| Static IR drop | 3% per rail | passes | signoff-5 |
| Power at 850 MHz | reported | 97.7 mW with the bench's workload | signoff-5 |
| Scan shift | every chain at 10 ns, lengths within 5% | 16 chains of 788 or 789 flops pass; one capture through each of the 22 macro bypasses passes | signoff-5, scan-1 |
| Control outputs after reset | none unknown | all 19 known (Icarus, four-state, final netlist) | signoff-5, `make xprop-reset` |
| MBIST, all 22 macros | under 20,000 cycles | 5,124 on RTL and netlist; fault runs flag exactly the planted macros | bench, bist-1 |
| Sustained rate, latencies | 2.0 cycles per command; completion 6; data mover 2 | 2.000; 5; 2 | bench |
| Coverage | 90% of lines and branches | 100% and 100% | CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 and 20 of 20 with the committed bench (signoff-5 ran the earlier bench: 25 of 30) | mutants-2 |
| Gate-level simulation | every bench run | 24 of 24 | signoff-5 |
| Cells | planned 50,000 | 79,393 after synthesis (LOG_DEPTH 768); 92,534 standard cells after routing | synth-3, signoff-5 |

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

`FIRST_ROUTE=single ECO_INPUT=build/pnr/8_route.odb` takes one detailed route straight to the
threshold-voltage swaps, as the fifth pass did. The default path adds the repair on extracted
parasitics and a second detailed route.

The specification is *Tickseed-MPF specification*, the ports and registers are in
*Tickseed-MPF interface*, and the chip team's notes in *Integration notes*. Run records,
including the history of the passes, are in `runs/` (`runs/runs.csv` lists every run).

## Closed and open

Closed: the specification, review and protocol models; the frozen RTL; the testbench (twelve
runs, full coverage, the mutants bar with the committed bench); the flow from synthesis to GDS;
the hand-off views and pin orders; the BIST and scan records; the own checks.

Open, each on `signoff/pending` with its figure and cause (signoff-5):

- Routing, DRC and LVS: the slot allocator's logic packed at the top of the spine, where its
  nets meet data bank 1's pin channel and the metadata stack's nets; plus one M4 marker at the
  seam of each macro stack.
- Slack: setup -13.4 ps on 3 endpoints that threshold-voltage swaps cannot reach; the layout had
  no repair on extracted parasitics.
- Electrical: the slew of one net's 63 loads in the same cluster, and one capacitance pin.
- Own metrics: the macro clock advance (eight macros over 60 ps) and reg_clk's insertion
  (+33.1 ps).

The sixth pass (place-9, cts-9, grt-9, route-7, eco-7; runs/place-9.rst and runs/route-7.rst)
ran the flow of this commit, whose placement scripts then differed only in comments, unused
settings and an unused procedure. It places at a target density of 0.45. The
allocator's logic no longer packs at the top of the spine: on the global route the box where
route-6 left its markers went from 366 gcells at 90% usage or more to 12, and the detailed route
ended with **zero router markers** after ten passes in 73 minutes. On its extracted parasitics the
threshold-voltage ECO (eco-7) took func setup from -20.4 to +6.6 ps with 38 swaps, in the flow's
own timing, which matched sign-off's on eco-6; one hold path reads -1.7 ps there
(u_regs.nexus_lo[16]). Its sign-off run is the next step; until then the figures above are
signoff-5's.
