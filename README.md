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

The design is **not signed off**. Both partitions have been taken from the scan netlist through clock trees and
routing to GDS and have had a whole `signoff run`, recorded in `runs/signoff.csv`: every check passes or is
listed open (sketch_row: drc, slack, clocks, electrical; flow_cache: rtl, slack, electrical). The top has been placed with scan on the routed partitions' views
and has its clock tree, but its global route did not converge in this first pass, so it has no GDS or sign-off run
yet. The misses are listed under "Open items" and in `signoff/pending`, and they are the closure work.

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
| routed setup slack at SS (sign-off) | at least 0 | sketch_row -19.4 ps, flow_cache -9.4 ps (open) | runs/2026-12-21-first-full-pass.rst |
| synthesised cells, sketch_row | estimate 19,000, planned 38,000, at most 57,000 | 21,460 first, 20,950 now | runs/2026-12-21-first-synthesis.rst |
| synthesised cells, flow_cache | estimate 20,000 (STASH_DEPTH 8 to 24) | 19,818 at STASH_DEPTH 17 | runs/2026-12-21-first-synthesis.rst |
| synthesised cells, hhm_top own logic | estimate 13,000, planned 26,000 | 15,846 | runs/2026-12-21-top-placement.rst |
| starting utilization | sketch_row 52%, flow_cache 54% | 52.0%, 54.0% (`checks/targets`) | runs/2026-12-21-first-full-pass.rst |
| top aspect and channels | 2:1, channels at most 12 um | 2.000:1, channels 10.76 to 11.54 um (`checks/targets`) | runs/2026-12-21-top-placement.rst |
| SLVT share | at most 25% of cells | 0% row and cache at global placement, 1.7% top after the clock tree | runs/2026-12-21-first-full-pass.rst |
| mutants | 26 of 30, 14 of 20 at every level | top 26 and 17, row 28 and 19, cache 30 and 17 | runs/2026-12-21-mutants.rst |
| coverage of the RTL by all benches | 90% of lines and branches | 99.2% of lines, 98.9% of branches (top bench); 100% in both partitions | `checks/coverage`, `2568846` |
| routing | no overflow, no router violation | 0 and 0 in both partitions | runs/2026-12-21-first-full-pass.rst |
| DRC | none | row 2 (V1.S.2), cache 0 | runs/2026-12-21-first-full-pass.rst |
| IR drop | 1% in each partition, 2% at the top | row 0.62%, cache 0.34% | runs/2026-12-21-first-full-pass.rst |
| clock insertion and skew | 590 ps, 100 ps, flat through both levels | not measured flat; the top's own tree reaches 686 ps with 364 ps of skew after the clock tree stage (open) | runs/2026-12-21-first-full-pass.rst |

## Using the repository

The tools it needs are on the machine: the sign-off command `signoff`, OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with pytest and docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs the Python packages and checks that the tools exist.

The test command is `make ci`. It runs the lock check, the reference model's tests, both case generators' rebuild
checks, the documents, the four-state reset simulation, the RTL coverage of every bench run (`checks/coverage`),
`signoff run --only lock,design,bench,mutants` on every level, the flow of `sketch_row` through global placement with
its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), the
floorplan and scan check, the own target checks on the row and on the top bench's figures, and `signoff run --early`
on every level. It ends with a line `N passed, M failed`. Open items stand in `signoff/pending`, one row each with
its figure.

`make signoff` rebuilds every level to GDS (partitions first, then the top from their routed abstracts), runs
`signoff run` whole on every level in hierarchy order, and then the project's own checks: the floorplan and scan
check, `checks/targets` (SLVT share, utilization, aspect and channels, routing layers, IR-drop split, latency and
promotion), the scan shift simulation of every chain, and the flat clock-tree and flat timing scripts. The sign-off
command measures the rest. In the first pass detailed routing alone took about an hour a level at four threads.

Other targets: `make final` (every level to GDS), `make final-LEVEL`, `make place-LEVEL`, `make synth-LEVEL`,
`make test-model`, `make bench`, `make check-floorplan LEVEL=...`, `make check-scan-shift LEVEL=...`,
`make check-four-state`. Stages keep their databases in `build/LEVEL/` and rerun only when the content of one of
their inputs changes.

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

## Open items

Each stands in `signoff/pending` with its figure, and the run records give the causes.

* Routed timing of the partitions: sketch_row -19.4 ps (42 endpoints behind the `op_key` pins) and flow_cache
  -9.4 ps at SS, the row's port skew of 58.6 ps (at most 47.2 ps), and slews up to 444 ps on clock-gate SE pins in
  both, because the test-enable tree is repaired only before the clock tree. An ECO round on the routed databases
  is the next step.
* Two V1.S.2 spacing markers in the row's layout; the cache's 62 registers of the epoch delay line that sign-off's
  RTL check finds different over random cycles, not analysed yet.
* The top: -239.5 ps at SS after its clock tree (the partitions' scan ports cross the die against the functional
  port budget, the query key's local reset fans out along the west channel, and the tree clocks the west input
  cluster up to 686 ps, 364 ps of skew), and its global route did not converge (a total overflow of 214,953 in a
  five-iteration probe, mostly on M2 and M3 at the west channel's mouth and along the middle channel). Review
  findings 6 and 7 stay open on that evidence. Detailed routing, GDS, the top's sign-off run, flat timing and the flat clock-tree check have
  not run at the top.
* The interface specification lists the design's own limits: a bank read in every cycle stops its sweep and so the
  epoch advance (the status register shows it), and an eviction chain that reaches eight moves loses its last entry
  until that flow crosses the threshold again.
