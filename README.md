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

The design is **not signed off**. Release 1.0 is the commit tagged `v1.0`; its figures come from one `make signoff`
from a clean checkout of `49576d7` (the release run; the commits after it change documents, `signoff/pending`,
`runs/` and two helper scripts that neither the build nor the run reads), described under "Release 1.0" below. In
that run both partitions end SIGNOFF PASS (27 passed each), and the top ends SIGNOFF OPEN (25 passed): its IR row
(sign-off's model of the partitions, a `tool:` row; the project's own check stands in and passes), one DRC marker
at a clock gate's pin and two slews over 320 ps stay open. The ECO row ends SIGNOFF OPEN on equivalence, and the
ECO top SIGNOFF FAIL on the base top's open items, for which `signoff/pending` had no rows under its name in that
run. The flat clock tree misses its skew limit at SS (121.1 ps, at most 100), and the flat timing misses setup at
SS by 15.8 ps on two paths into the cache. Each miss stands under "Open items" and, for the sign-off checks, in
`signoff/pending`.

Work after release 1.0 that is not on the main line: the partitions' timing views as tables over the input
transition and a second ECO round at the top (branch `views-over-transition`), the V1 corner fix of the ECO
route (branch `cut-corners`), and on top of both the core reset's synchroniser placed at the rows' reset pins, scan
chains whose domain runs never end on a synchroniser's first stage, and the query key's clock gates one buffer late
(branch `closure2`, `7ba7c2d`; `1b05cd8` takes the late gates out again). One `make signoff` from a clean checkout of `60958d4` missed setup at the top (-15.0
ps at SS at the rows' reset input) and failed crossings on a scan stitch (run record "Views over the input
transition, a second ECO round and V1 corners: an attempt"). One of `7ba7c2d` signed off both partitions again
(SIGNOFF PASS, 27 passed each) and put the rows' reset inputs 348 ps inside their limit at placement, but its top
stopped in detailed route on one short on M6, and its lookup key bus to the cache read -121.3 ps after the ECO
repair in a continuation by hand (run record "Core reset beside the rows, chains off synchronisers and the query
key's gates: a run of 7ba7c2d"). So none is merged, and the main line builds release 1.0 as it was.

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
| routed slack (sign-off, every mode and corner) | setup and hold at least 0 | sketch_row +14.9 / +9.3 ps, flow_cache +7.4 / +10.6 ps, hhm_top +1.1 / +8.7 ps, sketch_row_eco +3.4 / +5.5 ps (setup at SS / hold at FF; release run of `49576d7`) | run record "Release runs: make signoff from a clean checkout", `runs/signoff.csv` |
| flat timing (own check, both modes, SS and FF) | setup and hold at least 0 | setup -15.8 ps at SS in function mode (two endpoints into the cache), hold +8.7 ps at FF; every other item passes (release run of `49576d7`) | run record "Release runs: make signoff from a clean checkout" |
| synthesised cells, sketch_row | estimate 19,000, planned 38,000, at most 57,000 | 21,460 first, 22,183 now (registered key switch) | run record "Partitions signed off" |
| synthesised cells, flow_cache | estimate 20,000 (STASH_DEPTH 8 to 24) | 19,846 at STASH_DEPTH 17 | run record "Partitions signed off" |
| synthesised cells, hhm_top own logic | estimate 13,000, planned 26,000 | 15,846 | runs/2026-12-21-top-placement.rst |
| starting utilization | sketch_row 52%, flow_cache 54% | 53.1% (missed, frozen outline), 53.9% (`checks/targets`, `d86f381`) | run record "Partitions signed off" |
| top aspect and channels | 2:1, channels at most 12 um | 2.000:1, channels 10.76 to 11.54 um (`checks/targets`) | runs/2026-12-21-top-placement.rst |
| SLVT share | at most 25% of cells | row 0.7%, cache 0.6%, top 3.3% of the final cells (`checks/targets` on the final databases, release run of `49576d7`) | run record "Release runs: make signoff from a clean checkout" |
| mutants | 26 of 30, 14 of 20 at every level | top 26 and 16 (`8f7be2a`, one equivalent survivor argued), row 28 and 19, cache 30 and 17 | runs/2026-12-21-mutants.rst, run record "Top: descriptor event register and the decision enables" |
| coverage of the RTL by all benches | 90% of lines and branches | 99.2% of lines, 99.0% of branches over the 46 runs of every bench, the ECO's included (`f4bd976`) | `checks/coverage`, run record "Top: descriptor event register and the decision enables" |
| routing | no overflow, no router violation | 0 and 0 at every level (release run of `49576d7`) | run record "Release runs: make signoff from a clean checkout" |
| DRC | none | row 0, cache 0; top 1 (V1.S.2 at a clock gate's pin, open) (release run of `49576d7`) | `runs/signoff.csv`, run record "Release runs: make signoff from a clean checkout" |
| IR drop | 1% in each partition, 2% at the top, 3% on a rail | row 0.431%, cache 0.328%; top 7.06% in sign-off 1.6d (open, a `tool:` row: its point model of the partitions); `make check-top-ir`, which stands in: top 1.206% on VDD and 0.387% on VSS, 1.637% and 0.818% with the row (release run of `49576d7`) | run records "Top IR check: the own cells at the workload's power", "Release runs: make signoff from a clean checkout" |
| clock insertion and skew | 590 ps, 100 ps, flat through both levels | 452.2 ps and 121.1 ps at SS (skew open), 283.8 ps and 77.7 ps at FF; clock-pin slew at most 34.3 ps at TT at the top (at most 60) (release run of `49576d7`) | run records "Clock structure", "Release runs: make signoff from a clean checkout" |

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

## Release 1.0

Release 1.0 is tagged `v1.0`. Its results come from one `SIGNOFF_FLAGS=--record make signoff` in a fresh clone of
`49576d7` with an empty `build/` folder (15:11 to 19:05, run record "Release runs: make signoff from a clean
checkout"). The commits from `49576d7` to the tag change documents, `signoff/pending`, `runs/` and two helper
scripts that neither the build nor the run reads (`checks/bad_inputs/scale_spef_caps.py`,
`flow/scripts/render_gds.py`); `runs/signoff.csv` is the run's own record. An earlier clean run of `c3edb17` (same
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

Each stands in `signoff/pending` (the sign-off checks and targets) or here (the own checks), with its figure from
the release run of `49576d7` unless it says otherwise; the run records give the causes.

* `sketch_row` starting utilization: 53.14% at floorplan against 52% +-0.5. The locked die-area goal holds the outline,
  and the RTL change after freeze added 1,233 cells, so both can't hold.
* `hhm_top` ir: a `tool:` row. Sign-off 1.6d puts each partition's whole power at one node at its centre (7.06% on
  VDD and 6.95% on VSS, both at `u_row1`'s centre; 10.55% on `d2d2f00`'s top). `make check-top-ir` stands in on both
  rails, with each partition's power over its M6-M7 via arrays and the top's own cells at the power of the top's
  sign-off run, and passes: 1.206% on VDD and 0.387% on VSS for the top, 1.637% and 0.818% with the row's 0.431%
  (run records "Top IR check: the own cells at the workload's power", "Release runs: make signoff from a clean
  checkout"). The targets check reads sign-off's figure, so its two IR rows stay open too.
* `hhm_top` drc: one V1.S.2 marker at (430.98, 68.75), at the `CLK` pin of an `ICGx8DC_ASAP7_75t_L` clock gate: the
  router's access via stands 20.6 nm corner to corner from the cut that the pin itself carries (at most 23), a rule
  that the technology LEF does not give the router. The fix, on branch `cut-corners` and not yet in a run of the
  whole flow: the ECO route blocks each such via and routes its net again. Its search finds exactly the three
  markers of both release runs and none in the partitions, and on a copy of the release top it rerouted the one
  net with no router violation and no such via left (the deck was not run on that copy).
* `hhm_top` electrical: two wires over 320 ps at every corner, `wire17832/A` (369.4 ps at SS, 207 um along the
  south channel) and `pinbuf_3/A` (337.1 ps, 150 um along the north edge to the buffer at a row's configuration
  pin). Neither was over its limit when the ECO repair ran, which split every wire still over it; both became so
  in the ECO route after it. The second ECO round on branch `views-over-transition` reads the routed nets again:
  in the attempt's run the final top had no slew over its limit.
* Flat timing (`checks/flat_timing`, own check): setup -15.8 ps at SS in function mode, from `op_key[160]_reg` to
  the cache's `input_key[160]_reg`, and -2.8 ps on bit 194; the top alone meets them (+1.1 ps is its worst). A
  partition's timing view is written with no driving cell at its inputs (the abstract stage drops every
  `set_driving_cell`, because the timing model counts the clock port's driver into every arc), so its input setup
  leaves out the top driver's resistance through the partition's own input wire and the slope at the pin. The
  top's buffers at slow partition inputs closed the row input that the first release run missed (-7.7 ps, 269 ps
  at the pin); the cache's lookup key bits, already behind a `BUFx4f` at the pin, are 17 ps later than the view.
  Written at set input transitions, the cache's view moves by 17 ps of setup at 50 ps and 47 ps at 200 ps; a view
  merged into tables over the transition reads the path at -4.3 ps on the release top, and about 11.5 ps of the
  miss stays unexplained. The tables are on branch `views-over-transition`; in the attempt's run the cache's inputs passed flat, and the rows' reset
  fan-out missed by 35.0 ps instead (below).
* Flat clock tree (`checks/clock_tree`, own check): skew 121.1 ps at SS (at most 100), 77.7 ps at FF; insertion
  452.2 ps at SS. The top's own sinks arrive from 331.2 to 413.3 ps and the rows' from 370.6 to 452.2 ps; each row
  spreads 69 ps inside, each tail a clock gate or level buffer that the row's tree clocks early or late (run record
  "Partitions rebuilt on an empty build folder"). No fix was tried. The clock-tree stage balances the branches on
  placement parasitics, which overstate the top's own groups by 80 to 97 ps and the rows' branches by 53 to 68 ps
  against the routed top, and the east group alone spreads 82 ps (run record "Views over the input transition, a
  second ECO round and V1 corners: an attempt").
* Found in the attempts on branches `views-over-transition` and `closure2` (run records "Views over the input
  transition, a second ECO round and V1 corners: an attempt" and "Core reset beside the rows, chains off
  synchronisers and the query key's gates: a run of 7ba7c2d"), not on the main line's build:
  * the rows' reset input `rst_n` asks 184 to 234 ps of setup, and the top brought the core reset 370 um across
    the die to it (-15.0 ps at the pin, -35.0 ps flat); on `closure2` the synchroniser stands at the rows' pins
    (+348 to +358 ps at placement), not yet read after routing;
  * the scan stitch put the APB ready synchroniser's first stage before a lock-up latch (crossings fails); on
    `closure2` no domain run ends on a first stage, and the crossings check has not run on it;
  * the query key's clock gate enables cross the die from the register file's decode in one cycle (-11.2 ps at SS,
    -47.8 ps at global route without the late gates); the late gates on `closure2` came with lookup key bits
    131 and 244 ps worse at global route (the two bits read), 10 ps of it from the launch clock and the rest from the
    repair's buffering, and `1b05cd8` takes them out;
  * the middle channel is at full use along its length at global route, and the lookup key and op key bits to
    the cache and the rows run through wire buffers with segments of 100 to 180 ps there (-121.3 ps after the ECO repair in `7ba7c2d`'s continuation);
  * detailed route of `7ba7c2d`'s top ended on one short on M6 at `u_row2`'s west edge (`op_key[178]`), which
    routing the net again did not clear, and the route stage has no way past such a marker;
  * about 11.5 ps of the cache input's flat miss is not explained by the views, and the release views'
    clock-to-output figures are 11.7 ps later than a session that reads the abstract stage's SPEF alone writes.
* The aging ECO: the ECO row's equivalence leaves the untouched key hash's 95 registers undecided (`sketch_row_eco`
  SIGNOFF OPEN, the project's own comparison proves them, run record "Row ECO at the count select"). The ECO top
  carries the base top's layout and so its open items; `signoff/pending` has its rows under `hhm_top_eco` since the
  release run, which had none and so read FAIL where the base reads OPEN.
* Own checks: the flat clock-tree and flat timing checks have failed on an edited copy of good inputs, on missing
  inputs and on real figures over their limits (run record "Release runs: make signoff from a clean checkout"). The
  coverage bar is met by most single top-bench runs (run record "Own checks on bad inputs").
* The design's own limits stand in "Batumi-HHM specification": a bank read in every cycle stops its sweep and so the
  epoch advance (the status register shows it) and holds the stash's drains, so that new flows are dropped once the
  stash is full (section "Sweep time"), and an eviction chain that reaches eight moves loses its last entry until that
  flow crosses the threshold again (section "Drain and eviction").
