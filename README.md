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

The design is **not signed off**. Both partitions are: `sketch_row` and `flow_cache` each end SIGNOFF PASS (29
passed) in a whole `signoff run`, rebuilt from an empty build folder (run record "Partitions rebuilt on an empty
build folder"), with every figure equal to their recorded runs of `d86f381`. The top is not. Its last whole sign-off
(route of `ecbe3b4`, flow of `d2d2f00`, run record "Top sign-off on the spacing-only trunk route") ends SIGNOFF FAIL
on a setup path of the descriptor counter (-5.0 ps at SS, registered since), one slew, the grid (fixed since), one
DRC marker and IR. The next build of the top (`18307d4`) routed with no marker and met setup at SS on extracted
parasitics, but its ECO stage and sign-off did not finish. In this run the top was rebuilt through global route on three grids meant for its IR drop. Denser M7 straps sent
the buses round the partitions and missed setup at SS by 181 to 265 ps; the grid of the flow now (M8 and M9 at
10.8 um) ends its global route at -1.8 ps as before (run record "Top grid: the own cells' drop and the partitions'
feed"). On that grid the top's detailed route ends with no marker in 33 minutes at eight threads, at +4.0 ps of
setup at SS and -0.6 ps of hold at FF on extracted parasitics before its ECO repair, and its ECO stage and final
stage end with no marker (`make check-top-ir` on that final database: 4.19% on VDD, 3.28% on VSS, open); its
sign-off has not run. The ECO row ends SIGNOFF OPEN (29 passed, equivalence open on the key hash). Each miss stands under
"Open items" and in `signoff/pending`.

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
| routed slack (sign-off, every mode and corner) | setup and hold at least 0 | sketch_row +14.9 / +9.3 ps, flow_cache +7.4 / +10.6 ps (flow `d86f381`, and the same in the rebuild of `46180f2`); hhm_top -5.0 / +11.4 ps (`d2d2f00`, descriptor counter, since registered) (setup / hold) | run records "Partitions signed off", "Top sign-off on the spacing-only trunk route" |
| flat timing (own check, both modes, SS and FF) | setup and hold at least 0 | setup -5.0 ps at SS (the descriptor counter), hold +9.3 ps at FF; every other item passes (`d2d2f00`) | run record "Top sign-off on the spacing-only trunk route" |
| synthesised cells, sketch_row | estimate 19,000, planned 38,000, at most 57,000 | 21,460 first, 22,183 now (registered key switch) | run record "Partitions signed off" |
| synthesised cells, flow_cache | estimate 20,000 (STASH_DEPTH 8 to 24) | 19,846 at STASH_DEPTH 17 | run record "Partitions signed off" |
| synthesised cells, hhm_top own logic | estimate 13,000, planned 26,000 | 15,846 | runs/2026-12-21-top-placement.rst |
| starting utilization | sketch_row 52%, flow_cache 54% | 53.1% (missed, frozen outline), 53.9% (`checks/targets`, `d86f381`) | run record "Partitions signed off" |
| top aspect and channels | 2:1, channels at most 12 um | 2.000:1, channels 10.76 to 11.54 um (`checks/targets`) | runs/2026-12-21-top-placement.rst |
| SLVT share | at most 25% of cells | row 0.7%, cache 0.6% of the final cells (`checks/targets` on the final databases, `d86f381`); top 1.7% after the clock tree (`d5808fb`) | run record "Partitions signed off" |
| mutants | 26 of 30, 14 of 20 at every level | top 26 and 16 (`8f7be2a`, one equivalent survivor argued), row 28 and 19, cache 30 and 17 | runs/2026-12-21-mutants.rst, run record "Top: descriptor event register and the decision enables" |
| coverage of the RTL by all benches | 90% of lines and branches | 99.2% of lines, 99.0% of branches over the 46 runs of every bench, the ECO's included (`f4bd976`) | `checks/coverage`, run record "Top: descriptor event register and the decision enables" |
| routing | no overflow, no router violation | 0 and 0 at every level | run record "Top closure and second partition pass", `d5808fb` |
| DRC | none | row 0, cache 0 (`d86f381`); top 1 (V1.S.2 at a clock gate's pin, open, `d2d2f00`) | `runs/signoff.csv`, run record "Top sign-off on the spacing-only trunk route" |
| IR drop | 1% in each partition, 2% at the top | row 0.42%, cache 0.33% (`d86f381`); top 10.55% in sign-off 1.6d (open, `d2d2f00`), of which sign-off's point model of the partitions is most; `make check-top-ir` on the current grid's final database (`4e40782`): top 4.19% on VDD and 3.28% on VSS, of which the partitions 0.44%, open | run record "Top grid: the own cells' drop and the partitions' feed" |
| clock insertion and skew | 590 ps, 100 ps, flat through both levels | 450.9 ps and 125.6 ps at SS, 283.4 ps and 78.1 ps at FF (`d2d2f00`; skew at SS open) | run records "Clock structure", "Top sign-off on the spacing-only trunk route" |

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

`make signoff` builds the two partitions side by side to GDS and their abstracts, then the top from those abstracts
while the ECO row builds and the partitions' and the ECO row's sign-off run beside it, then the ECO top beside the
top's sign-off, and the ECO top's sign-off beside the base design's own checks. It runs `signoff run` whole on every
level, each after the levels that it instantiates (`sketch_row`, `flow_cache`, `sketch_row_eco`, `hhm_top`, and
`hhm_top_eco` from the signed-off top), and then the project's own checks on both designs: the floorplan and scan
check, `checks/targets` (SLVT share, utilization, aspect and channels, routing layers, IR-drop split, latency and
promotion), the scan shift simulation of every chain, the flat clock-tree and flat timing scripts, the top IR check,
the ECO's change count and `make handoff-base` and `make handoff-eco`. The sign-off command measures the rest.
`SIGNOFF_FLAGS=--record` writes the runs' figures to `runs/signoff.csv`. Each level runs at a thread count pinned in
the Makefile (seven for each partition, eight for the top), because placement and routing repeat exactly only at the
same count; the sign-off runs beside a layout take seven cores.

Other targets: `make final` (every level to GDS), `make final-LEVEL`, `make place-LEVEL`, `make synth-LEVEL`,
`make test-model`, `make bench`, `make check-floorplan LEVEL=...`, `make check-scan-shift LEVEL=...`,
`make check-four-state`, `make check-top-ir` (the top's IR share on both rails with the partitions' power over their
M6-M7 arrays, at most 2%, and at most 3% with the worst partition's), `make handoff` (the hand-off views of the base
design and the ECO in `build/handoff/`; it stops on the first missing view, and so far only the partitions' views
exist), `make check-eco-changes` (instances the ECO row changes, under 5%), `make eco-sources` (the ECO's patched
sources in `build/eco/src`), `make abstract-sketch_row_eco` (the ECO row's LEF and Liberty views, under the row's
name), `make eco-hhm_top_eco` (the aging ECO of the signed-off top: the ECO row's abstract under all four rows, a
repair held to the paths through the rows' pins, a reroute of the changed nets, the final stage and the GDS). Stages keep their databases in `build/LEVEL/` and rerun only when the content of one of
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
from the sign-off runs of the flow of `d86f381`, which their rebuild with the flow of `46180f2` repeated exactly, the
top's from its sign-off run on the flow of `d2d2f00`.

* `sketch_row` starting utilization: 53.14% at floorplan against 52% +-0.5. The locked die-area goal holds the outline,
  and the RTL change after freeze added 1,233 cells, so both can't hold.
* `hhm_top`: not signed off. The route of `ecbe3b4` (spacing-only trunk rule), finished with the flow of
  `d2d2f00`, ends SIGNOFF FAIL (run record "Top sign-off on the spacing-only trunk route"). Its setup miss (-5.0 ps
  at SS) is the descriptor counter, whose event is registered since `8f7be2a`; with the decision enables beside the
  middle channel's mouth (`18307d4`) the next build's global route ends without overflow at -1.8 ps at SS, and its
  detailed route with no marker, at +3.8 ps of setup at SS and -0.8 ps of hold at FF on extracted parasitics, with
  14 slews over 320 ps. The current flow (grid of `4e40782`) reaches the same global route and a detailed route
  with no marker (1,993 s at eight threads), +4.0 ps at SS and -0.6 ps of hold at FF before the ECO repair (284
  cells, 555 nets to route again), and an ECO route and final stage with no marker; its sign-off, flat checks and
ECO top have not run.
* `hhm_top` grid: the 291 buffers at the cache's west pins had their supply pins on no net, because
  `global_connect` skips dont-touch cells. The final stage ties them since `42ed213` (grid then passes).
* `hhm_top` electrical: slew 331.8 ps at SS on one wire buffer's 145 um net in the middle channel, which the ECO
  repair left as it was. Extraction reads up to 68% more slew than the global-route parasitics on the west logic's
  long nets, so the top needs its ECO repair; the gap has not been traced.
* `hhm_top` ir: a `tool:` row (sign-off 1.6d, 10.55% on VDD and 10.22% on VSS at `u_row3`'s centre node on the
  final database of `d2d2f00`; not tried again in this run, whose top final database came too late for a sign-off
  run, and the command's version is unchanged). Sign-off's analysis puts each partition's whole power at one node at
  its centre. `make check-top-ir` stands in for it on both rails. On the global-route database of the current grid
  (M8 and M9 at 10.8 um) the partitions' share is 0.43% (1.73% before), and the top's share is 4.35% on VDD and
  3.32% on VSS, 4.78% and 3.75% with the row's 0.43% (4.19% and 3.28% on the final database), nearly all the top's
  own cells at the query read logic in the
  south-west corner. Denser M5 or M7 straps cut the drop in trials but cost the buses their routes (run record "Top
  grid: the own cells' drop and the partitions' feed"); the fix is not found.
* `hhm_top` drc: one V1.S.2 marker at (400.95, 64.97): the router's access via on a clock gate's `CLK` pin
  (`ICGx8DC_ASAP7_75t_L`) stands 20.6 nm corner to corner from the cut that the pin itself carries, a rule that the
  technology LEF does not give the router. The pin access fix is not written.
* Flat clock tree (`checks/clock_tree`, own check): insertion 450.9 ps at SS (passes), skew 125.6 ps at SS (at most
  100), 78.1 ps at FF (`d2d2f00`). Each row spreads 69 ps inside and the top's earliest groups arrive 56 ps before
  the rows' mean. Measured alone on their final databases, the row's registers spread from 192.0 to 260.9 ps (5th to
  95th percentile 203.4 to 237.7 ps) and the cache's from 160.9 to 224.1 ps, each tail a clock gate or level buffer
  that the tree clocks early or late (run record "Partitions rebuilt on an empty build folder"); no fix was tried.
* Own checks: `make signoff` flushes the chains of the final netlists (`STAGE=final`); both chains of a routed row
  shifted right. The clock-tree and flat-timing checks have failed on a missing input and, on `d2d2f00`, on real
  figures over their limits (skew 125.6 ps, setup -5.0 ps), but not yet on an edited copy of good inputs. The
  coverage bar is met by most single top-bench runs (run record "Own checks on bad inputs").
* The aging ECO has its specification, review, RTL and bench patches, configurations, passing benches, the change
  count (`checks/eco_changes`, run record "ECO change count on the row") and a scripted database ECO
  (`make eco-sketch_row_eco`). The ECO now patches at the count select (run record "Row ECO at the count select"):
  it is proved against the ECO netlist at every endpoint, routes without markers and changes 1.859% of the row's
  instances. With the patch's own cells sized for their loads and its busiest register inputs buffered, setup meets
  at SS by 3.4 ps at sign-off. Equivalence still leaves the untouched key hash's 96 registers undecided, so the ECO
  row's sign-off stays open on equiv; rebuilt on the rebuilt row (flow of `46180f2`) it ends SIGNOFF OPEN with 29
  passed, setup +3.4 ps, hold +5.5 ps and 95 registers undecided, and changes 1.859% of the row's instances. The top's ECO level (`make eco-hhm_top_eco`) and `make handoff-eco` have
  been run only on a stand-in top (the route of `ecbe3b4` finished with the flow of `d2d2f00`, old descriptor
  event), where the rows' paths met by 43.1 ps of setup and 27.9 ps of hold and the repair changed nothing; its
  sign-off on that stand-in had not ended. There is no signed-off ECO row, ECO top, hand-off view set or release
  yet.
* The interface specification lists the design's own limits: a bank read in every cycle stops its sweep and so the
  epoch advance (the status register shows it), and an eviction chain that reaches eight moves loses its last entry
  until that flow crosses the threshold again.
