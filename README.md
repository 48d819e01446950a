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

The design is **not signed off**. This state is the trial netlist: specification, reference model, full RTL and
testbench, constraints, and the flow through detailed placement of every level. Routing, scan insertion, clock trees,
GDS and the full sign-off runs are the next work (see "Open items").

## Targets and measured results

Figures come from the runs recorded in `runs/` (each names its commit). Placed timing is at the SS corner with
OCV (5%, 10% on the typical-only SRAM view), 30 ps setup uncertainty and estimated wire parasitics, before the clock
tree; such figures on the SRAM's typical-only Liberty view are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 1 descriptor per cycle, 1.06 per ns | 1.000 per cycle in the workload run (1.06 per ns at 0.943 ns) | bench `+test=workload`, `b6c8aa2` |
| descriptor to mirror request | at most 11 cycles | 8 cycles, the longest in every run | bench, `b6c8aa2` |
| promotion visible to arrivals | 12 cycles after the crossing | 7 cycles by the schedule; every descriptor from the crossing plus 7 mirrored in the bench | bench `+test=mirror`, `b6c8aa2` |
| placed setup WNS at SS, sketch_row | no worse than -47 ps (5% of the period) | +44.5 ps | runs/2026-12-21-partition-placement.rst, `c648ae2` |
| placed setup WNS at SS, flow_cache | no worse than -47 ps | +72.5 ps | runs/2026-12-21-partition-placement.rst, `c648ae2` |
| placed setup WNS at SS, hhm_top | no worse than -47 ps | -4.5 ps on `94447f0` (previous outline, placed partition views) | runs/2026-12-21-top-placement.rst |
| synthesised cells, sketch_row | estimate 19,000, planned 38,000, at most 57,000 | 21,460 first, 20,904 now | runs/2026-12-21-first-synthesis.rst |
| synthesised cells, flow_cache | estimate 20,000 (STASH_DEPTH 8 to 24) | 19,818 at STASH_DEPTH 17 | runs/2026-12-21-first-synthesis.rst |
| synthesised cells, hhm_top own logic | estimate 13,000, planned 26,000 | 15,746 | runs/2026-12-21-first-synthesis.rst |
| starting utilization | sketch_row 52%, flow_cache 54% | 52.0%, 54.0% | runs/2026-12-21-partition-placement.rst |
| SLVT share | at most 25% of cells | 0% in both partitions after placement | runs/2026-12-21-partition-placement.rst |
| mutants, top draw | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | runs/2026-12-21-mutants.rst |
| mutants, partition draws | 26 of 30, 14 of 20 | row 16 of 30 and 16 of 20, cache 23 of 30 and 17 of 20 (open) | runs/2026-12-21-mutants.rst |
| clock insertion, skew, IR drop, routing, DRC, LVS | 590 ps, 100 ps, 1% + 2% | not measured yet | |

## Using the repository

The tools it needs are on the machine: the sign-off command `signoff`, OpenROAD with OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with pytest and docutils, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `.ci/run` installs the Python packages and checks that the tools exist.

The test command is `make ci`. It runs the lock check, the reference model's tests, the case generator's rebuild
check, the documents, the four-state reset simulation, `signoff run signoff/hhm_top.toml --only lock,design,bench,mutants`,
the flow of `sketch_row` through global placement with its checks (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies), the floorplan and scan check, and `signoff run --early` on every level.
It ends with a line `N passed, M failed`. Open items stand in `signoff/pending`, one row each with its figure.

Other targets: `make place` (every level through detailed placement, partitions first, with the partitions'
abstracts written for the top), `make place-LEVEL`, `make synth-LEVEL`, `make test-model`, `make bench`,
`make check-floorplan LEVEL=...`, `make check-four-state`. Stages keep their databases in `build/LEVEL/` and rerun
only when the content of one of their inputs changes.

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), plan review (`design_review.rst`), integration rules (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file, with wrappers for the SRAM, clock gate and synchronisers |
| `model/` | reference model in Python, its tests, and the generator of the bench's cases |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis, floorplan, power grid, placement and abstract scripts, per level and per stage |
| `checks/` | the project's own checks (floorplan and scan targets, four-state simulation, CI) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | table of runs and the record of each run that decided something |

## Open items

Each stands in `signoff/pending` with its figure, and the run records give the causes.

* The top met the placed-timing goal (-4.5 ps) on the previous outline with the partitions' placed views. The
  outline with 11.52 um channels, scan and the routed partitions' views are not placed together yet.
* Mutant draws of the partitions: the row catches 16 of 30 and the cache 23 of 30 (bar 26). Nine of the row's survivors cannot be seen at the ports (four of them change only previous-epoch
  halves, which read zero until the half-value aging ECO), and four change only the sweep time.
* Not run yet: scan insertion and the scan shift simulation, clock trees and the insertion-delay check, global and
  detailed routing (channel congestion of review findings 6 and 7), GDS, gate-level simulation, equivalence,
  crossings on a netlist, power and IR drop (review finding 9), DRC, LVS, flat timing and the whole sign-off runs.
  So no level is signed off.
* The synthesis ties the clock gates' test enable low until scan insertion connects `scan_en` and `test_mode`.
* The interface specification lists the design's own limits: a bank read in every cycle stops its sweep and so the
  epoch advance (the status register shows it), and an eviction chain that reaches eight moves loses its last entry
  until that flow crosses the threshold again.
