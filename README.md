# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It keeps every submission in a replay log of 22 SRAM macros until its
completion returns, sends it to controller A or B of the drive that owns the LUN, and reissues it
on the other controller when a path is lost or the command times out. It is one flat block in
ASAP7 at 850 MHz, with MBIST on every macro and 16 scan chains.

![Final layout of run signoff-12](runs/signoff-12.png)

Release 1.0 (commit `01c552f`, run release-1.0) is signed off and released; its flow
legalizes the global route's repairs in the placer's default window too, so that a rebuild by
`make signoff` in a clean checkout of it may stop as in runs/clean-1.rst (not tried). Main has since taken the mends of four
faults found by driving release 1.0 at its ports, and one constraint gap:

- issue-queue entries lost or sent twice when ingress and the sequencer fill one queue: the
  sequencer now checks for three free entries (*Tickseed-MPF specification*, Sequencer);
- a core reset between the beats of a command misframed every later command: ingress drops a
  beat whose `hc_last` disagrees with its position (*Tickseed-MPF interface*, Host commands);
- path changes restarted the sequencer's scan and starved timeouts, failover and DRAIN: the
  scan no longer restarts;
- with all commands on one side the rate fell to 2.003 to 2.011 cycles per command: an
  allocation refused in one cycle goes ahead of the matchers in the next, and ingress writes
  first the beat whose lane pair the sender leaves free (2.000 measured);
- `scan_en` was timed in no mode: shift mode leaves it free, and it is signed off there.

The four runs of the extra bench (queue_contention, reset_in_command, flapping_timeouts,
one_side_rate) fail on `01c552f` and pass now (`make fault-tests`, in CI). The flow also
carries the spare cells, area recovery and decap of the 1.1 work, and a route-fix stage that
resizes a cell and routes its nets again on the routed database, in rounds, until the router's
rule check in a session of its own marks nothing around them.

Figures below come from run signoff-12 (`make signoff SIGNOFF_FLAGS=--record` at commit
`ca5dc33`, on the layout that the route fix, ECO, final and GDS stages of commit `c87c16c`
made from the first route route-11, the same first route as in signoff-9 and signoff-10;
runs/signoff-12.rst, runs/signoff-10.rst, runs/signoff-9.rst). It printed **SIGNOFF OPEN**:
28 checks passed, and nothing failed but the mutants item, which stands open on its pending
row (a 'tool:' row). The layout is not signed off, since only SIGNOFF PASS is. It was not a
clean-checkout run: one clone built the stages from synthesis to the first route at commits
`0f3f249` to `ff5a971`, and the later commits were pulled into it (runs/signoff-9.rst names
each). No build of a clean checkout has reached sign-off yet: `make signoff` from a clean
checkout of `36c9c2c` stopped at the global route's first legalization (DPL-0036), and a clean
build with the mend gives another layout (runs/clean-1.rst), so runs/signoff.csv holds
figures of a layout that a clean build does not make.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and bist | 1.176 ns | +0.08 ps in func and bist (passes, by very little) | signoff-12 |
| Hold at FF, every mode | 0 ps | func +2.85 ps, bist +3.48 ps, shift +2.85 ps | signoff-12 |
| Shift, with scan_en timed | 10 ns | setup +3.72 ns at SS, removal +25.7 ps at FF | signoff-12 |
| Slew and capacitance | Liberty limits | no pin over; worst slew 309.2 ps of 320 at SS (signoff-9: 27 pins over) | signoff-12 |
| Sign-off routing | clean | clean: 0 router violations, no open or short (signoff-10: 1 M4 corner spacing) | signoff-12 |
| Detailed-route markers | clean | zero after twelve passes (route-11); the route fix's second round left none of the router or of its rule check (fix-3) | route-11, fix-3 |
| DRC and LVS | clean | pass | signoff-12 |
| reg_clk insertion against clk | within 30 ps | +3.5 ps at SS, -26.6 ps at FF | signoff-12 own checks |
| Macro clock advance | 40 to 60 ps at FF | 48.9 to 56.8 ps | signoff-12 own checks |
| Clock skew at the flops | reported | clk 45.9 ps SS, 37.4 ps FF; reg_clk 46.1 ps SS, 11.9 ps FF | signoff-12 own checks |
| Utilization | 52% (51.5 to 52.5) | 52.32% | signoff-12 own checks |
| Die area | 78,500 to 79,300 um2 | 78,907 um2 (354.672 x 222.48 um) | signoff-12 |
| SLVT share | at most 32% | 6.10% | signoff-12 own checks |
| Static IR drop | 3% per rail | 1.91% on VDD, 1.71% on VSS | signoff-12 |
| Power at 850 MHz | reported | 97.67 mW with the bench's workload | signoff-12 |
| Scan shift | every chain at 10 ns, lengths within 5% | 16 chains of 785 or 786 flops; one capture through each of the 22 macro bypasses | signoff-12 own checks |
| Control outputs after reset | none unknown | all 19 known | signoff-12 own checks |
| MBIST, all 22 macros | under 20,000 cycles | 5,124 on RTL and netlist | signoff-12 own checks |
| Sustained rate, latencies | 2.0 cycles per command; completion 6; data mover 2 | 2.000 (and 2.000 with all traffic on A or on B); 5; 2 | signoff-12 bench |
| Coverage | 90% of lines and branches | 99.8% and 99.75% | signoff-12 |
| Mutants | 26 of 30, 14 of 20 in control | **25 of 30** (open, tool row) and 19 of 20 | signoff-12 |
| Gate-level simulation | every bench run | 24 of 24 | signoff-12 |
| Cells | planned 50,000 | 79,735 after synthesis (LOG_DEPTH 768); 95,046 standard cells placed | signoff-12 |

## Building

The project needs these installed tools: the `signoff` command (the project's sign-off, which only
counts when it prints SIGNOFF PASS), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and
Python 3, and rumur for the protocol models. `build/` needs about 10 GB.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` gives it three jobs): sign-off of the sources (design, bench with its extra bench, coverage, mutants), synthesis to placement, `signoff run --early`, the floorplan and stage checks, the collar and top-bench mutant cases, each check shown failing once on a bad input, and `fault-tests` |
| `make fault-tests` | the four runs of the extra bench (queue_contention, reset_in_command, flapping_timeouts, one_side_rate) on `rtl/` and on release 1.0's RTL of commit `01c552f`: each must pass on the first and fail on the second with its own error line |
| `make signoff` | the whole flow from a clean checkout, the whole `signoff run` in func, bist and shift, and beside it the own checks (`own-checks`: scan shift and capture, four-state reset, BIST on RTL and netlist, metrics) |
| `make views` | the hand-off views in `build/views/`, each read back once by a tool, with the pin orders of `doc/pins/` held to the layout |
| `make synth`, `place`, `cts`, `groute`, `route`, `fix`, `eco`, `gds` | single stages into `build/`; a stage is redone only when the content of its inputs changes, and `build/pnr/stage_times.txt` holds each stage's start and end |
| `make congestion-map` | routing usage and pin density of a global route, summarized in a box |
| `make mutant-proofs`, `model` | the equivalence proofs of the five surviving mutants (5, 6, 7, 17, 24) with a case that must come out different and one that must stay undecided, and the protocol models (outside CI) |
| `make metal-eco ECO=NAME` | (runs at commit `161ebb9`, on release 1.0's layout with spares added; not run on the present layout) a metal-only change on the spare cells of `build/pnr/final.odb` (case `tests/cases/metal_eco_NAME/`), routed incrementally and held to the base layers, into `build/metal_eco/NAME/`; `metal-eco-synth`, `metal-eco-signoff` and `base-layers-cases` give its changed RTL's netlist, its sign-off and the base-layer check's bad cases |

`make signoff` routes once (up to 21 passes), repairs the route with the route-fix stage's
resize list, and takes it to the ECO, which trims the macro clock advance and swaps
threshold-voltage flavours for setup and hold. `FIRST_ROUTE=route ECO_INPUT=build/pnr/8_2_reroute.odb`
gives the older path with a repair on the first route's extracted parasitics and a second
detailed route of the whole block. In signoff-9 the stages took: placement 20.5 min, clock tree
16.5, global route 42, detailed route 66 and again 68 (14 threads), ECO and final 13; the
route fix 6.3 min in two rounds (fix-3), ECO to GDS 14.4 min, and the sign-off with own
checks and views 80 min in signoff-12 (`build/pnr/stage_times.txt`). The resize list names
one cell of this layout by place. The flow is not bit-exact from one machine to another, and
on a layout where that cell is missing or stands elsewhere the entry is not applied
(`build/pnr/reports/8_fix_lists.rpt` says so) and sign-off judges the net as it is;
`make check-flow-cases` runs the stage on such a list.

The specification is *Tickseed-MPF specification*, the ports and registers are in
*Tickseed-MPF interface*, and the chip team's notes in *Integration notes*. Run records are in
`runs/` (`runs/runs.csv` lists every run).

## Closed and open

Figures of commit `ca5dc33` (signoff-12), on a layout made by the flow of `c87c16c`; the
commits after it change documents and run records, the legalization window of the global-route
stage (`e5b6db2`) and the route-fix stage's handling of list entries of another layout
(`6377f86`). The integration notes' spare-cell and decap figures name run signoff-10, whose
placement the route fix left as it was (cell area, cell counts and flavour shares are equal in
signoff-12).

Closed: the four RTL mends and `scan_en` in shift, each RTL mend with a run that fails on
release 1.0 and passes now; the whole bench (12 runs and the extra bench's 4); the
interface notes on credit pulses, a second completion on a slot, reads during a write and
statuses at a core reset; `rtl/tks_sync.sv` removed; routing, electrical, slack, DRC, LVS and
IR in every mode; every own check and view; CI (run ci-3, 35.8 min on a clean clone of
`a9ad505`).

Open:

- `make signoff` from a clean checkout has not reached sign-off. From `36c9c2c` it stopped on
  two machines at the global route's first legalization (DPL-0036): a repair buffer over the
  data mover band, where 53.4 um lie without rows, needs up to 26.7 um of move, and the
  placer's default window is 27.0 um (a clean build here moved one by 26.9 um). The stage now
  legalizes within 54 um (`e5b6db2`), and the route-fix stage no longer stops where its resize
  list names a cell that stands elsewhere (`6377f86`). The clean build of those commits here
  (clean-1, runs/clean-1.rst) passed global route with zero overflow and moves of at most
  26.9 um, and its detailed route was in its third pass (41,777 and 9,605 markers after the
  first two) when the session's time for runs ended; the route fix, ECO, GDS and sign-off of
  a clean build did not run, and their figures are not known.
- A clean build's layout differs from signoff-12's, so on it the route fix's resize of
  `place10768` (the slew miss of signoff-9) may not apply, and the slew of that net, whose
  cause lies in the global route's repair on estimated wires, is then judged only by
  sign-off's electrical check.
- On this machine the clean build's stages took 1.5 to 2.1 times those of signoff-9
  (placement 29.8 min, clock tree 34.9, global route 73.9, detailed route over 110 min for
  two passes and part of a third).
- Mutants 25 of 30 (bar 26), pending row starting 'tool:', the one item that keeps the
  verdict from SIGNOFF PASS: the command's analysis leaves survivor 24 undecided at a fixed
  20 s CPU limit, whatever the patience, and did so again with signoff 1.6d (mutants-6), while
  `make mutant-proofs` proves 24 equivalent, as it does 5, 6, 7 and 17. Control survivor 110
  (s1_valid of the allocator's half 0 not reset) makes the first candidate after a core reset
  one cycle earlier, before any command can take it; this is reasoning, not a proof.
- Thin margins: setup +0.08 ps at SS on the write data of data bank 3 lane 3, hold +2.85 ps.
- The west pin order changed from release 1.0: `hc_last` now lies inside the `hc_` stretch.
- The protocol models were not run (rumur is not installed here), and their arbiter keeps the
  fixed order of before the one-sided rate mend.
- Known weaknesses of the rate mend: completion matchers now wait more at the metadata
  port (about 900 of 4,400 cycles against 400, a measurement outside the bench); one read per
  run is still refused when an idle sender restarts; its timing claims were checked by
  inspection only.
- The metal-only ECO stage runs at commit `161ebb9` (on release 1.0's layout with spares
  added, not on this layout); its configuration still carries the old `hc_last` waiver.
