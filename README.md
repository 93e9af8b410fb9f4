# Tickseed-MPF

Tickseed-MPF is the multipath failover and command replay engine of a dual-controller NVMe
enclosure bridge. It keeps every submission in a replay log of 22 SRAM macros until its
completion returns, sends it to controller A or B of the drive that owns the LUN, and reissues it
on the other controller when a path is lost or the command times out. It is one flat block in
ASAP7 at 850 MHz, with MBIST on every macro and 16 scan chains.

![Final layout of run signoff-13](runs/signoff-13.png)

Release 1.0 (commit `01c552f`, run release-1.0) is signed off and released; its flow
legalizes the global route's repairs in the placer's default window too, so that a rebuild by
`make signoff` in a clean checkout of it may stop as in runs/clean-1.rst (not tried). Main has
since taken the mends of four faults found by driving release 1.0 at its ports, and one
constraint gap:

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

Figures below come from run signoff-13 (runs/signoff-13.rst, runs/clean-1.rst): a build on
this machine from an empty build folder, stage by stage in one folder: synthesis to clock tree
at the scripts of `36c9c2c`, global and detailed route at `e5b6db2`, the route fix at
`bace0d3`, and the ECO, final database, GDS and `make signoff` at `ffaab3d` (the scripts of
the earlier stages are unchanged since, so each stage was up to date under the later commits).
It is not one `make signoff` from an empty folder. Sign-off printed **SIGNOFF OPEN**: 29
checks passed, and nothing failed but the mutants item, which stands open on its pending row
(a 'tool:' row). The layout is not signed off, since only SIGNOFF PASS is. One own check fails:
the clock pin of metadata bank 1 is 60.0 ps ahead of the mean flop clock at FF, over the 60 ps
limit, so `make signoff` exits 2 after printing the verdict. runs/signoff.csv holds the
figures of signoff-12, an earlier layout; signoff-13's lie within the record bar (the record
check passed 19 of 19).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and bist | 1.176 ns | +10.9 ps in func, +16.7 ps in bist | signoff-13 |
| Hold at FF, every mode | 0 ps | func +3.51 ps, bist +4.19 ps, shift +3.51 ps | signoff-13 |
| Shift, with scan_en timed | 10 ns | setup +3.68 ns at SS, removal +25.8 ps at FF | signoff-13 |
| Slew and capacitance | Liberty limits | no pin over; worst slew 308.7 ps of 320 at SS, capacitance 16.3 of 23.04 fF | signoff-13 |
| Sign-off routing | clean | clean: 0 router violations, no open or short | signoff-13 |
| Detailed-route markers | clean | zero after 13 passes (clean-1); the route fix's first round left none of the router or of its rule check | clean-1, signoff-13 |
| DRC and LVS | clean | pass | signoff-13 |
| reg_clk insertion against clk | within 30 ps | +12.9 ps at SS, -20.4 ps at FF | signoff-13 own checks |
| Macro clock advance | 40 to 60 ps at FF | **48.7 to 60.0 ps: metadata bank 1 over 60 (miss)** | signoff-13 own checks |
| Clock skew at the flops | reported | clk 50.8 ps SS, 36.9 ps FF; reg_clk 46.0 ps SS, 11.9 ps FF | signoff-13 own checks |
| Utilization | 52% (51.5 to 52.5) | 52.34% | signoff-13 own checks |
| Die area | 78,500 to 79,300 um2 | 78,907 um2 (354.672 x 222.48 um) | signoff-13 |
| SLVT share | at most 32% | 6.10% | signoff-13 own checks |
| Static IR drop | 3% per rail | 1.81% on VDD, 1.68% on VSS | signoff-13 |
| Power at 850 MHz | reported | 97.72 mW with the bench's workload | signoff-13 |
| Scan shift | every chain at 10 ns, lengths within 5% | 16 chains of 785 or 786 flops; one capture through each of the 22 macro bypasses | signoff-13 own checks |
| Control outputs after reset | none unknown | all 19 known | signoff-13 own checks |
| MBIST, all 22 macros | under 20,000 cycles | 5,124 on RTL and netlist | signoff-13 own checks |
| Sustained rate, latencies | 2.0 cycles per command; completion 6; data mover 2 | 2.000 (and 2.000 with all traffic on A or on B); 5; 2 | signoff-13 bench |
| Coverage | 90% of lines and branches | 99.8% and 99.75% | signoff-13 |
| Mutants | 26 of 30, 14 of 20 in control | **25 of 30** (open, tool row) and 19 of 20 | signoff-13 |
| Gate-level simulation | every bench run | 24 of 24 | signoff-13 |
| Cells | planned 50,000 | 79,735 after synthesis (LOG_DEPTH 768); 95,054 standard cells placed | signoff-13 |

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
threshold-voltage flavours for setup, for slew (the driver of a net over 305 ps at SS one
flavour faster; what is left goes to `build/pnr/reports/8_eco_slew.rpt`) and for hold.
`FIRST_ROUTE=route ECO_INPUT=build/pnr/8_2_reroute.odb` gives the older path with a repair on
the first route's extracted parasitics and a second detailed route of the whole block. In the
clean build here (clean-1, signoff-13) the stages took: floorplan and power grid 2.9 min,
placement 29.8, scan and spares 1.6, clock tree 34.9, area recovery 3.2, global route 73.9,
detailed route 166 (14 threads), route fix 4.1, ECO 19.4, final and GDS 6.7, and the sign-off
with own checks and views 143 min (`build/pnr/stage_times.txt`), about 8 h in all; signoff-9's
stages on an earlier machine took 0.5 to 0.7 times as long. The resize list names one cell by
place. The flow is not bit-exact from one machine to another: an entry whose cell is missing
or stands elsewhere, or has no room east or west for the wider master, is not applied
(`build/pnr/reports/8_fix_lists.rpt` says so) and sign-off judges the net as it is;
`make check-flow-cases` runs the stage on such a list and tests the resize's place.

The specification is *Tickseed-MPF specification*, the ports and registers are in
*Tickseed-MPF interface*, and the chip team's notes in *Integration notes*. Run records are in
`runs/` (`runs/runs.csv` lists every run).

## Closed and open

Figures of signoff-13, on the layout that the scripts of `ffaab3d` made (see above); the
commits after it change documents and run records only. The integration notes' spare-cell and
decap figures name run signoff-10, an earlier layout.

Closed: the four RTL mends and `scan_en` in shift, each RTL mend with a run that fails on
release 1.0 and passes now; the whole bench (12 runs and the extra bench's 4); the
interface notes on credit pulses, a second completion on a slot, reads during a write and
statuses at a core reset; `rtl/tks_sync.sv` removed; routing, electrical, slack, DRC, LVS and
IR in every mode on the clean build's layout; the global route's legalization of a clean
build (DPL-0036: a repair buffer over the data mover band, where 53.4 um lie without rows,
can need more move than the placer's default window of 27.0 um; the stage legalizes within
54 um); the route fix on a layout other than its list's; CI (run ci-4,
55 min on a clean clone of `ffaab3d` with the sign-off of signoff-13 beside it).

Open:

- Macro clock advance (own check, a miss): the clock pin of metadata bank 1
  (`u_meta.g_bank[1]`) is 60.0 ps ahead of the mean flop clock at FF, over the 60 ps limit by
  less than 0.05 ps (the check prints one decimal); the other 21 macros lie at 48.7 to 56.3 ps.
  The ECO's trim by flavour reached the same 60.0 ps and had no cell of the macro branch left
  to change; a fix needs the clock tree stage's aim for that macro, and so a new build from the
  clock tree on (about 5 h to GDS here, and the sign-off after it). `make signoff` exits 2 on this check.
- `make signoff` from an empty build folder has not been run in one go at `ffaab3d`: signoff-13
  built the same stages in one folder over three commits, and on another machine the layout
  will differ again (clean-1's first route differs from signoff-9's). A failure that only
  another layout shows, as DPL-0036 and the resize's overlap were, cannot be ruled out.
- runs/signoff.csv holds signoff-12's figures (an earlier layout); signoff-13's lie within the
  record bar, and it was not renewed with `--record`.
- On this machine `make signoff` from an empty folder takes about 8 h (stage times above),
  longer than a session's time for runs.
- Mutants 25 of 30 (bar 26), pending row starting 'tool:', the one item that keeps the
  verdict from SIGNOFF PASS: the command's analysis leaves survivor 24 undecided at a fixed
  20 s CPU limit, whatever the patience, and did so again with signoff 1.6d (mutants-6), while
  `make mutant-proofs` proves 24 equivalent, as it does 5, 6, 7 and 17. Control survivor 110
  (s1_valid of the allocator's half 0 not reset) makes the first candidate after a core reset
  one cycle earlier, before any command can take it; this is reasoning, not a proof.
- Thin margins: setup +10.9 ps at SS, hold +3.5 ps at FF, worst slew 308.7 of 320 ps (on
  `net11815`, whose driver has no faster flavour left).
- The west pin order changed from release 1.0: `hc_last` now lies inside the `hc_` stretch.
- The protocol models were not run (rumur is not installed here), and their arbiter keeps the
  fixed order of before the one-sided rate mend.
- Known weaknesses of the rate mend: completion matchers now wait more at the metadata
  port (about 900 of 4,400 cycles against 400, a measurement outside the bench); one read per
  run is still refused when an idle sender restarts; its timing claims were checked by
  inspection only.
- The metal-only ECO stage runs at commit `161ebb9` (on release 1.0's layout with spares
  added, not on this layout); its configuration still carries the old `hc_last` waiver.
