# Batumi-HHM

Batumi-HHM is the heavy-hitter flow mirror of a data-center switch ASIC, one instance per 400 Gb/s of ports, in ASAP7
at 1.06 GHz. It takes one 336-bit flow descriptor per cycle without backpressure, counts the bytes of every flow in a
four-row count-min sketch (4,096 epoch-tagged 30-bit counters per row), promotes a flow whose estimate reaches a
threshold into a two-table cuckoo flow cache with a stash, and issues a 48-bit mirror request, against credits, for
every descriptor of a cached flow. Software reaches it over APB: keys, threshold, sessions, epochs, statistics and
queries of the sketch.

The block has three levels: four hardened `sketch_row` partitions (16 two-port 128x64 SRAMs each), one hardened
`flow_cache` partition (8 SRAMs) and the top `hhm_top`, 72 SRAM macros in all.

![Top level in the run of 9a7f868 (final GDS)](runs/hhm_top_slowsplit_gds.png)

The design is **not signed off**. After release 1.0 (the commit tagged `v1.0`, below) the RTL was mended for four
faults: a promotion into a stash slot freed at the epoch turn was lost and the dead entry written back, the row keys
did not switch after four advances (or a multiple of four) without an op, the APB slave's pickup and hold registers
could disagree on the reset's asynchronous assertion, and the cache's drain took a slot that a drain had written at
the edge at which S changes as live, so it evicted a live entry for a dead one. The IR limit is now judged at SS
(0.63 V), and the top places the core reset's synchroniser beside the rows and keeps scan runs off a synchroniser's
first stage. The cache's clock gates stand at the centre of their registers, which they hold within 25 um, and the top's
global route holds back 0.2 of the tracks on its horizontal layers. The top's flow times its functional inputs against
the flat design's mean clock arrival (35 ps later than its own registers'), its clock-tree stage brings registers more
than 25 ps before the median up to it, its ECO repair splits the nets of input pins still over their slew limit after
`repair_design`, its ECO route clears the net of a pin without an access point and routes only the changed nets, a
stage swaps threshold voltages on the ECO-routed database for setup, and a last stage splits the wires of input pins
still over 310 ps on that database's extracted parasitics and routes those nets alone (the ECO top runs it too).
One `SIGNOFF_FLAGS=--record make signoff` with the layout inputs of `9a7f868` (run record "The top's slow wires split
after the ECO route: a run of 9a7f868") gave:

* `sketch_row` SIGNOFF PASS (28 passed) and `flow_cache` SIGNOFF PASS (28 passed), on the layouts of the run of
  `5e2b591`, which this run's inputs left as they were.
* `hhm_top` SIGNOFF OPEN (28 passed): setup +15.0 ps at SS and hold +7.5 ps at FF, electrical (slowest input pin
  306.1 ps at SS, at most 320), crossings, DRC, clocks and levels clean. It is open on its IR row only (sign-off's
  point model of the partitions, a `tool:` row; the project's own check stands in and passes). Its first sign-off in
  the run failed on the electrical pending row, which no longer held; the row was removed and the top signed off
  again.
* `sketch_row_eco` SIGNOFF OPEN (28 passed) on equivalence, as before, and `hhm_top_eco` SIGNOFF OPEN (28 passed):
  setup +15.0 ps and hold +7.5 ps, electrical clean (306.1 ps at most), open on IR and on the ECO row's verdict.
* Own checks: flat timing passes in both modes at SS and FF (setup +7.4 ps at SS, hold +7.5 ps at FF), and on the ECO
  design (setup +9.6 ps at SS, hold +7.5 ps at FF). The flat clock tree's skew is 113.1 ps at SS (113.3 ps in the run
  of `5e2b591`, 121.1 ps in release 1.0) and 111.2 ps on the ECO design, which misses the 100 ps target. The top IR
  check passes at 0.63 V on both designs, and both hand-off view sets are written. Counting the top's second
  sign-off, 25 of the run's 27 steps passed; the two that failed are the flat clock tree's skew on both designs.

The commits after `9a7f868` change only documents, `signoff/pending`, `runs/` and the Makefile's log names of the
split's detailed route. Each miss stands under "Open
items" and in `signoff/pending`. The work after release 1.0 on branches
`views-over-transition`, `cut-corners` and `closure2` (run records "Views over the input transition, a second ECO round
and V1 corners: an attempt" and "Core reset beside the rows, chains off synchronisers and the query key's gates: a run
of 7ba7c2d") is not in this repository. The reset placement and the scan stitch rule were written again on the main
line; the partitions' views over the input transition, the second ECO round at the top and the V1 corner fix of the
ECO route were not.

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
| routed slack (sign-off, every mode and corner) | setup and hold at least 0 | sketch_row +7.4 / +9.6 ps, flow_cache +14.9 / +9.7 ps, hhm_top +15.0 / +7.5 ps, sketch_row_eco +9.5 / +10.9 ps, hhm_top_eco +15.0 / +7.5 ps (setup at SS / hold at FF; run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868", `runs/signoff.csv` |
| flat timing (own check, both modes, SS and FF) | setup and hold at least 0 | setup +7.4 ps at SS, hold +7.5 ps at FF, every mode and corner passes; the ECO design +9.6 ps and +7.5 ps (run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868" |
| synthesised cells, sketch_row | estimate 19,000, planned 38,000, at most 57,000 | 22,352 (run of `9a7f868`; 21,460 before the registered key switch, run record "Partitions signed off") | run record "The top's slow wires split after the ECO route: a run of 9a7f868", `runs/signoff.csv` |
| synthesised cells, flow_cache | estimate 20,000 (STASH_DEPTH 8 to 24) | 19,874 at STASH_DEPTH 17 (run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868", `runs/signoff.csv` |
| synthesised cells, hhm_top own logic | estimate 13,000, planned 26,000 | 16,172 (run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868" |
| starting utilization | sketch_row 52%, flow_cache 54% | 53.21% (missed, frozen outline), 54.05% (`checks/targets`, run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868" |
| top aspect and channels | 2:1, channels at most 12 um | 2.000:1, channels 10.76 to 11.54 um (`checks/targets`, run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868" |
| SLVT share | at most 25% of cells | row 0.8%, cache 0.4%, top 3.9% of the final cells (`checks/targets` on the final databases, run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868" |
| mutants | 26 of 30, 14 of 20 at every level | top 26 and 16, row 27 and 19 (one proved equivalent), cache 29 and 20 (one survivor argued equivalent, one proved) in the run of `9a7f868` (ECO top 26 and 17); one top survivor argued equivalent in `8f7be2a` | run record "The top's slow wires split after the ECO route: a run of 9a7f868", run record "The cache's drain at the epoch turn and the top's slow nets: a run of 5e2b591" (the cache survivor's argument), runs/2026-12-21-mutants.rst, run record "Top: descriptor event register and the decision enables" |
| coverage of the RTL by all benches | 90% of lines and branches | 99.2% of lines, 99.0% of branches over the 46 runs of every bench, the ECO's included (`f4bd976`) | `checks/coverage`, run record "Top: descriptor event register and the decision enables" |
| routing | no overflow, no router violation | 0 and 0 at every level (run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868" |
| DRC | none | row 0, cache 0, top 0 (run of `9a7f868`) | `runs/signoff.csv`, run record "The top's slow wires split after the ECO route: a run of 9a7f868" |
| IR drop, at SS (0.63 V) | 1% in each partition, 2% at the top, 3% on a rail | row 0.582%, cache 0.404%; top 8.608% in sign-off 1.6d (open, a `tool:` row: its point model of the partitions); `make check-top-ir`, which stands in: top 1.173% on VDD and 0.460% on VSS, 1.755% and 1.042% with the row (run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868", run record "Top IR check: the own cells at the workload's power" |
| clock insertion and skew | 590 ps, 100 ps, flat through both levels | 478.7 ps and 113.1 ps at SS (skew missed), 306.3 ps and 77.9 ps at FF; clock-pin slew at most 35.2 ps at TT at the top and 23.0 ps in the cache (at most 60) (run of `9a7f868`) | run record "The top's slow wires split after the ECO route: a run of 9a7f868" |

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
design and the ECO in `build/handoff/`; it stops on the first missing view), `make check-eco-changes` (instances the ECO row changes, under 5%), `make eco-sources` (the ECO's patched
sources in `build/eco/src`), `make abstract-sketch_row_eco` (the ECO row's LEF and Liberty views, under the row's
name), `make eco-hhm_top_eco` (the aging ECO of the signed-off top: the ECO row's abstract under all four rows, a
repair held to the paths through the rows' pins, a reroute of the changed nets, the split of slow wires, the final
stage and the GDS). Stages keep their databases in `build/LEVEL/` and rerun only when the content of one of
their inputs changes. The top goes from detailed route through an ECO stage (extraction, repair of slews and hold on
the extracted parasitics, a split of the nets of input pins still over their slew limit, and a detailed route of the
changed nets, or of every signal net again when that stops), a threshold-voltage swap on the extracted parasitics of
that route (setup, no wire routed again) and a split of the wires of input pins still over 310 ps on those parasitics
(a buffer half-way along each, and a detailed route of the split nets alone) to its final stage; the ECO top takes the
same split after its repair.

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

## Release 1.0

Release 1.0 is tagged `v1.0`. Its results come from one `SIGNOFF_FLAGS=--record make signoff` in a fresh clone of
`49576d7` with an empty `build/` folder (15:11 to 19:05, run record "Release runs: make signoff from a clean
checkout"). The commits from `49576d7` to the tag change documents, `signoff/pending`, `runs/` and two helper
scripts that neither the build nor the run reads (`checks/bad_inputs/scale_spef_caps.py`,
`flow/scripts/render_gds.py`); `runs/signoff.csv` at the tag is the run's own record (it now holds the run of `ae6eef5`). An earlier clean run of `c3edb17` (same
partitions, the top before the clock and transition fixes) is in the same run record.

![Top level of release 1.0 (final GDS)](runs/hhm_top_release_gds.png)

Signed off (SIGNOFF PASS in the release run): `sketch_row` and `flow_cache`, each 27 passed (lock and record not
applicable in a clone without the lock folder; the lock check passes in CI).

Not signed off:

* `hhm_top`: SIGNOFF OPEN, 25 passed; setup +1.1 ps at SS, hold +8.7 ps at FF, clock-pin slew 34.3 ps at TT (at
  most 60), port skew 30.3 ps, power 709.7 mW. Open: ir (`tool:` row, 7.06% on VDD and 6.95% on VSS in sign-off's
  point model of the partitions; `make check-top-ir` stands in and passes with 1.206% on VDD and 0.387% on VSS,
  1.637% and 0.818% with the row's 0.431%), drc (one V1.S.2 marker at a clock gate's `CLK` pin) and electrical
  (two wires at 369.4 ps and 337.1 ps at SS, at most 320).
* `sketch_row_eco`: SIGNOFF OPEN, 27 passed; equivalence leaves the untouched key hash's 95 registers undecided.
  Setup +3.4 ps at SS, hold +5.5 ps at FF; the ECO changes 1.859% of the row's instances.
* `hhm_top_eco`: SIGNOFF FAIL, 25 passed; failed on ir, drc and electrical (the base top's items, one slew of the
  two left after its repair of three cells), which had no pending rows under this level's name in the run (added
  since), and open on levels (the ECO row's verdict). Setup +1.2 ps at SS, hold +8.8 ps at FF.
* Flat clock tree (own check): insertion 452.2 ps at SS and 283.8 ps at FF (at most 590), skew 121.1 ps at SS (at
  most 100, missed) and 77.7 ps at FF.
* Flat timing (own check): setup -15.8 ps at SS in function mode over two endpoints into the cache's lookup key;
  hold and every other mode and corner pass (hold +8.7 ps at FF). On the ECO design: setup -8.1 ps at SS on the same cache
  path, every other item passes (hold +5.5 ps at FF); its flat clock tree misses as the base (121.1 ps at SS).
* Floorplan and scan, targets (open on the row's utilization and the top's IR rows), scan shift of every chain,
  the top IR check, the ECO's change count and both hand-off view sets pass.

## Open items

Each stands in `signoff/pending`, the sign-off checks and targets under their level's key and the own checks under a
key without a colon, with its figure from the run of `9a7f868` (run record "The top's slow wires split after the ECO
route: a run of 9a7f868") unless it says otherwise; the run records give the causes.

* Flat clock tree (`clock_tree.skew`): skew 113.1 ps at SS (at most 100), 111.2 ps on the ECO design; 77.9 ps at FF
  passes. The earliest sink is the top's `statistics[19]_reg` at 365.6 ps and the latest `u_row3`'s
  `bank[11].u_scrubber.hold_live[7]_reg` at 478.7 ps. The top's registers arrive from 365.6 to 458.0 ps, the cache's
  sinks from 373.0 to 434.5 ps and the rows' from 415.5 to 478.7 ps. This meets the 113.3 ps of the run of `5e2b591`
  and the 121.1 ps that release 1.0 listed, and misses the target.
* `hhm_top` ir: a `tool:` row. Sign-off 1.6d puts each partition's whole power at one node at its centre (8.608% on
  VDD and 8.475% on VSS at SS, the same in this run as in the run of `5e2b591`). `make check-top-ir` stands in at
  0.63 V, with each partition's power over its M6-M7 via arrays and the top's own cells at the power of the top's
  sign-off run, and passes: 1.173% on VDD and 0.460% on VSS for the top, 1.755% and 1.042% with the row's 0.582%. The
  targets check reads sign-off's figure, so its two IR rows stay open too.
* The aging ECO: the ECO row's equivalence leaves 91 registers of the untouched key hash undecided (`sketch_row_eco`
  SIGNOFF OPEN, the project's own comparison proves them, run record "Row ECO at the count select"), and the ECO top's
  levels check is open on the ECO row's verdict. Both hand-off view sets were written in the run.
* `sketch_row` starting utilization: 53.21% at floorplan against 52% +-0.5. The locked die-area goal holds the
  outline, and the RTL change after freeze added 1,233 cells, so both can't hold.
* Own checks: the flat clock-tree and flat timing checks have failed on an edited copy of good inputs, on missing
  inputs and on real figures over their limits (run record "Release runs: make signoff from a clean checkout"). The
  coverage bar is met by most single top-bench runs (run record "Own checks on bad inputs"). The top's
  threshold-voltage swap stage stopped with "the repair moved" on a copy of the stage that moved one cell after its
  swaps (run record "The cache's drain at the epoch turn and the top's slow nets: a run of 5e2b591").
* The cache bench: one mutant of the full draw survives, the sweep's view of bit 0 of a tag that a drain wrote at the
  edge after the sweep's read held at 1; it is argued equivalent under the rule that `ep_epoch` changes only after
  `ep_swept` rises (run record "The cache's drain at the epoch turn and the top's slow nets: a run of 5e2b591"). The
  cases `epochs`, `sweep` and `turn` change `ep_epoch` while `ep_swept` is low, outside that rule, and no case has the
  sweep decide on a slot that a drain wrote at the edge after its read.
* The design's own limits stand in "Batumi-HHM specification": a bank read in every cycle stops its sweep and so the
  epoch advance (the status register shows it) and holds the stash's drains, so that new flows are dropped once the
  stash is full (section "Sweep time"), and an eviction chain that reaches eight moves loses its last entry until that
  flow crosses the threshold again (section "Drain and eviction").
* Found earlier and not read again in this run: about 11.5 ps of the cache input's flat miss in release 1.0 was not
  explained by the views, and the release views' clock-to-output figures are 11.7 ps later than a session that reads
  the abstract stage's SPEF alone writes (run record "Views over the input transition, a second ECO round and V1
  corners: an attempt"). The middle channel is at full use at global route (run record "Core reset beside the rows, chains off
  synchronisers and the query key's gates: a run of 7ba7c2d"); in the run of `8bc8b79` it routed with no overflow
  only once 0.2 of the tracks, not 0.25, were held back on the horizontal layers.
