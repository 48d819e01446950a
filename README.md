# Batumi-HHM

Batumi-HHM is the heavy-hitter flow mirror of a data-center switch ASIC, one instance per 400 Gb/s of ports, in ASAP7
at 1.06 GHz. It takes one 336-bit flow descriptor per cycle without backpressure, counts the bytes of every flow in a
four-row count-min sketch (4,096 epoch-tagged 30-bit counters per row), promotes a flow whose estimate reaches a
threshold into a two-table cuckoo flow cache with a stash, and issues a 48-bit mirror request, against credits, for
every descriptor of a cached flow. Software reaches it over APB: keys, threshold, sessions, epochs, statistics and
queries of the sketch.

The block has three levels: four hardened `sketch_row` partitions (16 two-port 128x64 SRAMs each), one hardened
`flow_cache` partition (8 SRAMs) and the top `hhm_top`, 72 SRAM macros in all.

![Placed top level](runs/hhm_top_place.png)

The design is **not signed off**. Both partitions are: `sketch_row` and `flow_cache` each end SIGNOFF PASS (28
passed) in a whole `signoff run` with `--record`, rebuilt from synthesis at their frozen outlines with the flow of
`d86f381` (run record "Partitions signed off"). The top has not been signed off on these partitions. With the place
hook of `3a72f7c` its global route finishes without overflow in 1,526 s, and with the clock trunk's spacing-only
rule of `ecbe3b4` its detailed route ends with no marker in 1 h 53 min (run record "Top middle channel
congestion"). Its ECO stage and sign-off on that route have not finished, so its figures below are still those of
`d5808fb`. Each miss stands under "Open items" and in `signoff/pending`.

## Targets and measured results

Figures come from the runs recorded in `runs/` (each names its commit). Placed timing is at the SS corner with
OCV (5%, 10% on the typical-only SRAM view), 30 ps setup uncertainty and estimated wire parasitics, before the clock
tree; routed timing is sign-off's, from extracted parasitics. Figures on the SRAM's typical-only Liberty view are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1 descriptor per cycle, 1.06 per ns | 1.000 per cycle in the workload run (1.06 per ns at 0.943 ns) | bench `+test=workload`, `b6c8aa2` |
| descriptor to mirror request | at most 11 cycles | 8 cycles, the longest in every run | bench, `b45ee7a` |
| promotion visible to arrivals | 12 cycles after the crossing | 7 cycles by the schedule; every descriptor from the crossing plus 7 mirrored in the bench | bench `+test=mirror`, `b45ee7a` |
| placed setup WNS at SS, sketch_row | no worse than -47 ps (5% of the period) | +17.9 ps with scan | runs/2026-12-21-first-full-pass.rst, `748d276` |
| placed setup WNS at SS, flow_cache | no worse than -47 ps | +59.7 ps with scan | runs/2026-12-21-first-full-pass.rst, `748d276` |
| placed setup WNS at SS, hhm_top | no worse than -47 ps | -1.0 ps with scan, on the routed row's views | runs/2026-12-21-top-placement.rst, `b08ea90` |
| routed slack (sign-off, every mode and corner) | setup and hold at least 0 | sketch_row +14.9 / +9.3 ps, flow_cache +7.4 / +10.6 ps (flow `d86f381`); hhm_top +13.4 / +4.8 ps (`d5808fb`, earlier partitions) (setup / hold) | run records "Partitions signed off", "Top closure and second partition pass" |
| flat timing (own check, both modes, SS and FF) | setup and hold at least 0 | setup +6.5 ps at SS, hold +2.1 ps at FF, no failing endpoint | run record "Top closure and second partition pass", `d5808fb` |
| synthesised cells, sketch_row | estimate 19,000, planned 38,000, at most 57,000 | 21,460 first, 22,183 now (registered key switch) | run record "Partitions signed off" |
| synthesised cells, flow_cache | estimate 20,000 (STASH_DEPTH 8 to 24) | 19,846 at STASH_DEPTH 17 | run record "Partitions signed off" |
| synthesised cells, hhm_top own logic | estimate 13,000, planned 26,000 | 15,846 | runs/2026-12-21-top-placement.rst |
| starting utilization | sketch_row 52%, flow_cache 54% | 53.1% (missed, frozen outline), 53.9% (`checks/targets`, `d86f381`) | run record "Partitions signed off" |
| top aspect and channels | 2:1, channels at most 12 um | 2.000:1, channels 10.76 to 11.54 um (`checks/targets`) | runs/2026-12-21-top-placement.rst |
| SLVT share | at most 25% of cells | row 0.7%, cache 0.6% of the final cells (`checks/targets` on the final databases, `d86f381`); top 1.7% after the clock tree (`d5808fb`) | run record "Partitions signed off" |
| mutants | 26 of 30, 14 of 20 at every level | top 26 and 17, row 28 and 19, cache 30 and 17 | runs/2026-12-21-mutants.rst |
| coverage of the RTL by all benches | 90% of lines and branches | 99.2% of lines, 98.9% of branches (top bench); 100% in both partitions | `checks/coverage`, `2568846` |
| routing | no overflow, no router violation | 0 and 0 at every level | run record "Top closure and second partition pass", `d5808fb` |
| DRC | none | row 0, cache 0 (`d86f381`); top 1 (V1.S.2, open, `d5808fb`) | `runs/signoff.csv` |
| IR drop | 1% in each partition, 2% at the top | row 0.42%, cache 0.33% (`d86f381`); top 10.66% (open, `d5808fb`), of which sign-off's point model of the partitions is most; `make check-top-ir` 4.08% on VDD, 3.28% on VSS (partitions 1.73% and 1.63%, top's own cells 3.63% and 3.03%, `3a72f7c`) | run records "Partitions signed off", "Top IR drop: where the partitions' current enters" |
| clock insertion and skew | 590 ps, 100 ps, flat through both levels | 601.1 ps and 227.8 ps at SS, 388.6 ps and 160.6 ps at FF (open, `d5808fb`); new structure at the clock-tree stage about 520 ps and 92 ps at SS, placement parasitics | run records "Top closure and second partition pass", "Clock structure" |

## Using the repository

The tools it needs are on the machine: the sign-off command `signoff`, OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with pytest and docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs the Python packages and checks that the tools exist.

The test command is `make ci`. It runs the lock check, the reference model's tests, both case generators' rebuild
checks, the documents, the four-state reset simulation, the RTL coverage of every bench run of the base design
(`checks/coverage`), `signoff run --only lock,design,bench,mutants` on every level, the flow of `sketch_row` through
global placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies), the floorplan and scan check, the own target checks on the row and on the top bench's figures, the top IR
check's unit tests, and `signoff run --early` on every level. For the aging ECO it runs `make eco-sources`, the unit
tests of the ECO netlist tool and of the change count, the patched model's tests and case checks, and
`signoff run --only lock,design,bench` on the ECO row (with mutants) and on the ECO top. It ends with a line
`N passed, M failed`. Open items stand in `signoff/pending`, one row each with its figure.

`make signoff` rebuilds every level to GDS (partitions first, then the top from their routed abstracts), runs
`signoff run` whole on every level in hierarchy order, and then the project's own checks: the floorplan and scan
check, `checks/targets` (SLVT share, utilization, aspect and channels, routing layers, IR-drop split, latency and
promotion), the scan shift simulation of every chain, the flat clock-tree and flat timing scripts, and the top IR
check. The sign-off command measures the rest. In the first pass detailed routing alone took about an hour a level at
four threads.

Other targets: `make final` (every level to GDS), `make final-LEVEL`, `make place-LEVEL`, `make synth-LEVEL`,
`make test-model`, `make bench`, `make check-floorplan LEVEL=...`, `make check-scan-shift LEVEL=...`,
`make check-four-state`, `make check-top-ir` (the top's IR share on both rails with the partitions' power over their
M6-M7 arrays, at most 2%, and at most 3% with the worst partition's), `make handoff` (the hand-off views of the base
design and the ECO in `build/handoff/`; it stops on the first missing view, and so far only the partitions' views
exist), `make check-eco-changes` (instances the ECO row changes, under 5%), `make eco-sources` (the ECO's patched
sources in `build/eco/src`). Stages keep their databases in `build/LEVEL/` and rerun only when the content of one of
their inputs changes. The top goes from detailed route through an ECO stage (extraction, repair of slews and hold on
the extracted parasitics, and a detailed route of the changed nets, or of every signal net again when that stops) to
its final stage.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), plan review (`design_review.rst`), integration rules (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAM, clock gate and synchronisers |
| `model/` | reference model in Python, cycle models of the two partitions, their tests, and the generators of the benches' cases |
| `tb/`, `tests/cases/` | the top-level testbench, one testbench per partition, and their generated cases |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and abstract scripts, per level and per stage |
| `checks/` | the project's own checks (floorplan and scan targets, scan shift, coverage, targets, flat clock tree and timing, four-state simulation, CI and sign-off scripts) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | table of runs and the record of each run that decided something |

## RTL freeze and outlines

The RTL is frozen at `b45ee7a`. Later changes to `rtl/` need a run record that gives the reason. The outlines then
join the limits:

| level | die (um) | die area (um2) | core (um) | core area (um2) |
|---|---|---|---|---|
| `sketch_row` | 156.600 x 95.040 | 14,883.3 | 152.280 x 90.720 | 13,814.8 |
| `flow_cache` | 91.476 x 114.480 | 10,472.2 | 87.156 x 110.160 | 9,601.1 |
| `hhm_top` | 449.280 x 224.640 | 100,926.3 | 444.960 x 220.320 | 98,033.6 |

The flow holds each partition's core at this size (`frozen_core` in its setup) and lets the utilization follow the
netlist, under a ceiling.

## Open items

Each stands in `signoff/pending` with its figure, and the run records give the causes. The partitions' figures are
from the sign-off runs of the flow of `d86f381`, the top's from those of `d5808fb`.

* `sketch_row` starting utilization: 53.14% at floorplan against 52% +-0.5. The locked die-area goal holds the outline,
  and the RTL change after freeze added 1,233 cells, so both can't hold.
* `hhm_top`: not signed off on the new partitions. The place hook of `3a72f7c` (op bus and lookup key in their
  channel rows, buffers at the cache's west pins, buffers beside the blocks lifted into the channels) takes the first
  global route's overflow from 10,313 to 1,173, and the global-route stage ends with none. The trunk's double-width
  rule left Rect Only markers on M5 that no router iteration removed; with double spacing at the layers' own width
  (`ecbe3b4`) the detailed route ends with no marker in 1 h 53 min, still 100 minutes of it in the first pass and
  the first iteration, because the middle channel's gcells average 91% of their capacity (run record "Top middle
  channel congestion"). Setup misses at SS on the descriptor counter of the statistics: -20.7 ps on the route
  stage's extracted parasitics and -12.6 ps on the ECO repair's estimate (`c04295e`). Its event (`op_valid` without
  `op_query`) leaves the decision flops at the west end of the middle channel and crosses the die unregistered into
  the counter's carry chain. The statistics register `pr_drop` before its adder for the same reason, and the same
  register for this event is the planned fix. The detailed route of the repair's 78 nets took 52 minutes for its
  first pass (727 markers) and was stopped in its first iteration, so the top has no final database on this route.
* `hhm_top` ir: a `tool:` row. Sign-off's analysis puts each partition's whole power at one node at its centre,
  which gives its 10.66%; the same solver with the power over the partitions' M6-M7 arrays gives 1.73% for the
  partitions (`flow/scripts/top_ir_estimate.tcl`, run record "Top IR drop: where the partitions' current enters").
  `make check-top-ir` stands in for sign-off's figure on both rails, and fails on the global-route database of
  `3a72f7c`: 4.08% on VDD and 3.28% on VSS for the top, 4.51% and 3.71% with the row's 0.43%. Most of it is the
  top's own cells at the default activity (3.63% on VDD in the south-west corner, 3.03% on VSS beside the cache),
  through the single via stacks from the rails to the M5 straps; a denser M5 mesh took VDD to 2.53% in a trial, and
  the grid waits for sign-off's own power figures of the top.
* `hhm_top` clocks: port skew 78.4 ps at SS and one clock pin at 60.4 ps of slew at TT on the old structure.
* `hhm_top` drc: one V1.S.2 marker at (394.37, 33.65) in the top's own logic, not analysed yet.
* `hhm_top` levels: the top's levels check reads the partitions' verdicts, which now pass; it has not been rerun.
* Flat clock tree (`checks/clock_tree`, own check): insertion 601.1 ps at SS and skew 227.8 ps at SS, 160.6 ps at FF
  on the old structure.
* Own checks: `make signoff` now flushes the chains of the final netlists (`STAGE=final`); both chains of a routed row
  shifted right. The clock-tree and flat-timing checks fail on a missing input but have not yet been run on a complete
  input with a figure over its limit. The coverage bar is met by most single top-bench runs (run record "Own checks on
  bad inputs").
* The aging ECO has its specification, review, RTL and bench patches, configurations, passing benches, the change
  count (`checks/eco_changes`, run record "ECO change count on the row") and a scripted database ECO
  (`make eco-sketch_row_eco`). The ECO now patches at the count select (run record "Row ECO at the count select"):
  it is proved against the ECO netlist at every endpoint, routes without markers and changes 1.859% of the row's
  instances. With the patch's own cells sized for their loads and its busiest register inputs buffered, setup meets
  at SS by 3.4 ps at sign-off. Equivalence still leaves the untouched key hash's 96 registers undecided, so the ECO
  row's sign-off stays open on equiv. There is no signed-off ECO row, ECO top, hand-off view set or release yet.
* The interface specification lists the design's own limits: a bank read in every cycle stops its sweep and so the
  epoch advance (the status register shows it), and an eviction chain that reaches eight moves loses its last entry
  until that flow crosses the threshold again.
