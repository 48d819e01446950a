Runs
====

Every run that decided something, in order. Timing is setup at the SS corner and hold at FF, after detailed
placement with placement parasitics and ideal clocks (hold not yet repaired), or from sign-off's extracted
parasitics where the stage says so. Overflow is global routing's, DRC the sign-off deck's count. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - row first placement
     - ``d8d4579``
     - ``sketch_row``
     - detailed placement
     - -9.1
     - -29.1
     - -6.7
     - not routed
     - not routed
     - 14,786
   * - row with registered configuration bus
     - ``c648ae2``
     - ``sketch_row``
     - detailed placement
     - +44.5
     - 0
     - -7.0
     - not routed
     - not routed
     - 14,883
   * - cache at STASH_DEPTH 17
     - ``c648ae2``
     - ``flow_cache``
     - detailed placement
     - +72.5
     - 0
     - -12.0
     - not routed
     - not routed
     - 10,478
   * - top first placement
     - ``c38b56d``
     - ``hhm_top``
     - detailed placement
     - -231.0
     - -55,246
     - -6.6
     - not routed
     - not routed
     - 102,876
   * - top with the query key after the input register
     - ``2b6a6e0``
     - ``hhm_top``
     - detailed placement
     - -827.0
     - -664,049
     - -7.4
     - not routed
     - not routed
     - 102,876
   * - top with the op flags fixed in the west
     - ``0290f50``
     - ``hhm_top``
     - detailed placement
     - -404.7
     - -175,900
     - -7.6
     - not routed
     - not routed
     - 102,876
   * - top with the west input logic
     - ``94447f0``
     - ``hhm_top``
     - detailed placement
     - -4.5
     - -7.2
     - -6.9
     - not routed
     - not routed
     - 102,876
   * - row with scan, routed (sign-off)
     - ``748d276``
     - ``sketch_row``
     - final, sign-off
     - -19.4
     - -197
     - +5.8
     - 0
     - 2 (V1.S.2)
     - 14,883
   * - cache with scan, routed (sign-off)
     - ``748d276``
     - ``flow_cache``
     - final, sign-off
     - -9.4
     - -25
     - +8.5
     - 0
     - 0
     - 10,472
   * - top with scan on the routed row's views
     - ``b08ea90``
     - ``hhm_top``
     - detailed placement
     - -1.0
     - -1.0
     - -1.2
     - not routed
     - not routed
     - 100,926
   * - top after its clock tree, global route probe
     - ``b08ea90``
     - ``hhm_top``
     - clock tree, global route (5 iterations)
     - -239.5
     - -4,674
     - +13.9
     - 214,953
     - not routed
     - 100,926

   * - row rebuilt, routed (sign-off)
     - ``d5808fb``
     - ``sketch_row``
     - GDS, whole sign-off
     - +8.1
     - 0
     - +7.3
     - 0
     - 0
     - 14,883
   * - cache rebuilt, routed (sign-off)
     - ``d5808fb``
     - ``flow_cache``
     - GDS, whole sign-off
     - +15.7
     - 0
     - +8.1
     - 0
     - 0
     - 10,472
   * - top with ECO, routed (sign-off)
     - ``d5808fb``
     - ``hhm_top``
     - ECO, GDS, whole sign-off
     - +13.4
     - 0
     - +4.8
     - 0
     - 1
     - 100,926
   * - row rebuilt, no late gates, ECO stage
     - ``88491b9``
     - ``sketch_row``
     - ECO, GDS, whole sign-off
     - +15.0
     - 0
     - +8.4
     - 0
     - 0
     - 15,201
   * - cache rebuilt, fanout bound, ECO stage
     - ``88491b9``
     - ``flow_cache``
     - ECO, GDS, whole sign-off
     - +22.8
     - 0
     - +10.0
     - 0
     - 0
     - 10,472
   * - top, op bus buffers in channel rows (partitions of 88491b9)
     - ``d86f381``
     - ``hhm_top``
     - clock tree, first global route without iterations
     - -15.1
     - -240.0
     - -0.1
     - 8,263 (37,846 before)
     - not routed
     - 100,926
   * - row at its frozen outline, whole sign-off (PASS)
     - ``d86f381``
     - ``sketch_row``
     - ECO, GDS, whole sign-off
     - +14.9
     - 0
     - +9.3
     - 0
     - 0
     - 14,883
   * - cache with array names, whole sign-off (PASS)
     - ``d86f381``
     - ``flow_cache``
     - ECO, GDS, whole sign-off
     - +7.4
     - 0
     - +10.6
     - 0
     - 0
     - 10,472
   * - row aging ECO on the routed database
     - ``d9d7b91``
     - ``sketch_row_eco``
     - global route; detailed route not finished
     - not timed
     - not timed
     - not timed
     - 1,173
     - not routed
     - 14,883
   * - row aging ECO at the count select (sign-off's extraction)
     - ``aa3fdc2``
     - ``sketch_row_eco``
     - GDS, sign-off failed (slack, equiv)
     - -8.5
     - -80.8
     - +5.5
     - 0
     - 0
     - 14,883
   * - top on the spacing-only trunk route, ECO and whole sign-off (FAIL; old descriptor event)
     - ``d2d2f00``
     - ``hhm_top``
     - ECO, GDS, whole sign-off
     - -5.0
     - -5.0
     - +11.4
     - 0
     - 1 (V1.S.2)
     - 100,926
   * - top with the descriptor event register and the enables at the mouth (global-route parasitics)
     - ``18307d4``
     - ``hhm_top``
     - global route
     - -1.8
     - -4.5
     - +10.0
     - 0
     - not routed
     - 100,926
   * - the same top after detailed route (extracted parasitics)
     - ``18307d4``
     - ``hhm_top``
     - detailed route; ECO stage not finished
     - +3.8
     - 0
     - -0.8
     - 0
     - no router marker; deck not run
     - 100,926

   * - row rebuilt on an empty build folder, whole sign-off (PASS)
     - ``46180f2``
     - ``sketch_row``
     - GDS, whole sign-off
     - +14.9
     - 0
     - +9.3
     - 0
     - 0
     - 14,883
   * - cache rebuilt on an empty build folder, whole sign-off (PASS)
     - ``46180f2``
     - ``flow_cache``
     - GDS, whole sign-off
     - +7.4
     - 0
     - +10.6
     - 0
     - 0
     - 10,472
   * - ECO row on the rebuilt row, whole sign-off (OPEN, equiv)
     - ``46180f2``
     - ``sketch_row_eco``
     - GDS, whole sign-off
     - +3.4
     - 0
     - +5.5
     - 0
     - 0
     - 14,883
   * - top with denser M5 and M7 straps (global-route parasitics)
     - ``6154482``
     - ``hhm_top``
     - global route
     - -264.9
     - -1,210.5
     - +9.9
     - 0
     - not routed
     - 100,926
   * - top with M7 straps at 5.4 um (global-route parasitics)
     - ``7ddb9cf``
     - ``hhm_top``
     - global route
     - -181.0
     - -487.5
     - +10.0
     - 0
     - not routed
     - 100,926
   * - top with M8 and M9 straps at 10.8 um (extracted parasitics before the ECO repair)
     - ``4e40782``
     - ``hhm_top``
     - detailed route; ECO stage not finished
     - +4.0
     - 0
     - -0.6
     - 0
     - no router marker; deck not run
     - 100,926
   * - release run 1, top signed off whole (sign-off's extracted parasitics)
     - ``c3edb17``
     - ``hhm_top``
     - final, sign-off FAIL (clock-pin slew)
     - +4.0
     - 0
     - +10.4
     - 0
     - 2
     - 100,926
   * - release run 2 (release 1.0), top signed off whole (sign-off's extracted parasitics)
     - ``49576d7``
     - ``hhm_top``
     - final, sign-off OPEN (ir, drc, electrical)
     - +1.1
     - 0
     - +8.7
     - 0
     - 1
     - 100,926
   * - release run 2 (release 1.0), row (sign-off)
     - ``49576d7``
     - ``sketch_row``
     - final, SIGNOFF PASS
     - +14.9
     - 0
     - +9.3
     - 0
     - 0
     - 14,883
   * - release run 2 (release 1.0), cache (sign-off)
     - ``49576d7``
     - ``flow_cache``
     - final, SIGNOFF PASS
     - +7.4
     - 0
     - +10.6
     - 0
     - 0
     - 10,472
   * - attempt: views over the input transition and a second ECO round, top (sign-off's extracted parasitics)
     - ``60958d4`` (branch ``views-over-transition``)
     - ``hhm_top``
     - final, SIGNOFF FAIL (slack, crossings, electrical's stale row; open ir, drc)
     - -15.0
     - -49.0
     - +7.8
     - 0
     - 1
     - 100,926
   * - reset beside the rows, chains off synchronisers, late query-key gates, top (global route's parasitics)
     - ``7ba7c2d`` (branch ``closure2``)
     - ``hhm_top``
     - global route; detailed route stopped on one short
     - -170.1
     - -657.4
     - +10.1
     - 0
     - not run
     - 100,926
   * - cache gates at their registers, early sinks delayed, top (sign-off's extracted parasitics)
     - ``8bc8b79``
     - ``hhm_top``
     - final, SIGNOFF OPEN (ir, electrical)
     - +8.2
     - 0
     - +9.0
     - 0
     - 0
     - 100,926
   * - cache gates at their registers, cache (sign-off)
     - ``8bc8b79``
     - ``flow_cache``
     - final, SIGNOFF PASS
     - +20.2
     - 0
     - +10.2
     - 0
     - 0
     - 10,472
   * - flat input gap, early limit 25 ps, ECO route's pin parsing, top (sign-off's extracted parasitics)
     - ``ed1fa2f``
     - ``hhm_top``
     - final, SIGNOFF OPEN (ir, electrical); flat setup -0.4
     - +3.2
     - 0
     - +9.1
     - 0
     - 0
     - 100,926
   * - threshold-voltage swap after the ECO route, top (sign-off's extracted parasitics)
     - ``ae6eef5``
     - ``hhm_top``
     - final, SIGNOFF OPEN (ir, electrical); flat setup +6.9
     - +21.3
     - 0
     - +9.1
     - 0
     - 0
     - 100,926
   * - cache drain judges a slot written at the S change by its tag, cache (sign-off's extracted parasitics)
     - ``5e2b591``
     - ``flow_cache``
     - final, SIGNOFF PASS
     - +14.9
     - 0
     - +9.7
     - 0
     - 0
     - 10,472
   * - split of slow input nets in the ECO repair, top (sign-off's extracted parasitics)
     - ``5e2b591``
     - ``hhm_top``
     - final, SIGNOFF OPEN (ir, electrical); flat setup +7.4, flat skew 113.3
     - +15.0
     - 0
     - +7.5
     - 0
     - 0
     - 100,926
   * - split of slow wires after the ECO route, top (sign-off's extracted parasitics)
     - ``9a7f868``
     - ``hhm_top``
     - final, SIGNOFF OPEN (ir); flat setup +7.4, flat skew 113.1
     - +15.0
     - 0
     - +7.5
     - 0
     - 0
     - 100,926

Records:

* ``2026-12-21-first-synthesis.rst``: cells per level at the first synthesis, and the stash depth
* ``2026-12-21-partition-placement.rst``: both partitions through detailed placement
* ``2026-12-21-top-placement.rst``: the top through detailed placement
* ``2026-12-21-mutants.rst``: mutant draws and the tests they called for
* ``2026-12-21-first-full-pass.rst``: scan, clock trees, routing, GDS and the whole sign-off runs
* ``2026-12-22-top-closure.rst``: the top's diagnosis and fixes, the rebuild of every level, the top's ECO stage,
  the whole sign-off runs of every level, and the flat clock tree
* ``2026-12-22-own-check-demos.rst``: the four-state reset simulation and the coverage check each run as they stand
  and on a bad input, and the coverage bar that one top-bench run meets alone
* ``2026-12-22-row-input-register.rst``: the row's input register and registered key switch, the sinks' spread
  before and after, the restore and short-reset phases of the row bench, and the mutant, fault and coverage runs
* ``2026-12-22-clock-structure.rst``: the causes of the flat clock misses, the row without late gates, the top's
  grouped trees, feed buffers and balance, and the clock-tree stage figures
* ``2026-12-22-partition-closure.rst``: both partitions rebuilt with the fanout bound and the ECO stage, their whole
  sign-off runs, the cache's slew and the row's outline
* ``2026-12-22-top-grid.rst``: the supply vias over each partition and a hand estimate of the top's drop
* ``2026-12-23-top-channel-congestion.rst``: the top's first global route, the op bus buffers along the middle
  channel's edges and their spread over its rows, then the config bus, the lookup key's way to the cache and the
  buffers beside the blocks, the global route of the top on the signed-off partitions, the clock trunk's rule that
  left Rect Only markers in the detailed route, and the top's ECO stage
* ``2026-12-23-top-ir-reading.rst``: where sign-off's IR analysis puts a partition's current, the same solver with
  the current over the partitions' supply pins, the top's own cells in the south-west corner, and grid trials
* ``2026-12-23-partition-signoff.rst``: both partitions at their frozen outlines, signed off whole
* ``2026-12-23-eco-change-count.rst``: the count of instances that the row's ECO changes, its rules, and its runs
  on the row's final DEF, on edited copies below and above the 5% limit, and on the base flow's own repair
* ``2026-12-23-row-eco-database.rst``: the scripted database ECO of the aging change on the rebuilt row, the
  cause of the first attempt's failed global route, the patch, its change count, and what was not run
* ``2026-12-23-row-eco-cut-point.rst``: the aging ECO patched at the count select, its cut nets and proof, the
  timing of the first patch and the select cells, the ECO repair stage, both detailed routes, the change count
  and the sign-off run
* ``2026-12-23-top-descriptor-event.rst``: the descriptor event registered before its counter, its bench, mutant
  and coverage runs, and the top's decision enables placed beside the middle channel's mouth
* ``2026-12-23-top-signoff-reading.rst``: the top's route of ``ecbe3b4`` finished with the flow of ``d2d2f00`` and
  signed off whole, the supply pins of dont-touch cells, the IR row tried again, the V1.S.2 marker read, and the flat
  clock tree and timing on it
* ``2026-12-24-statistics-timing.rst``: the top bench's check of the statistics count cycles, the register read
  timing that the specification had one cycle early, the new workload phase, and its runs on bad inputs
* ``2026-12-24-top-grid-ir.rst``: the top's own cells' drop read again, grid trials on one placement, a denser M5
  grid that cut the drop and broke the op bus's routes, and the grid that the flow builds now
* ``2026-12-24-partition-rebuild.rst``: both partitions rebuilt on an empty build folder and signed off again, the
  ECO route's three failures and their handling, and the clock spread inside each partition
* ``2026-12-24-top-ir-power-model.rst``: the top IR check's own-cell case, which drew the AO cells' default power
  that the solver adds to the given powers, and the check at the workload's power of the top's sign-off run
* ``2026-12-24-release-runs.rst``: two runs of ``make signoff`` from a clean checkout, the first one's clock-pin
  slew, flat setup and slew misses traced and fixed, the second one (release 1.0) with every figure, the flat
  checks on an edited copy of good inputs, and what stays open
* ``2026-12-24-view-transitions.rst``: the partitions' views against the input transition and their merge into
  tables, the slews that the top's ECO route made and a second ECO round, the V1 corners at the clock gates and
  their fix, the clock estimate against the routed top, and one ``make signoff`` of the first two fixes from a
  clean checkout, which missed setup at the rows' reset input (an attempt, on branches)
* ``2026-12-25-reset-placement.rst``: the rows' reset input, the scan stitch at a synchroniser and the query key's
  clock gate enables read to their causes, the core reset placed at the rows' pins, chains that end a domain's run
  off a first stage, late query-key gates, and one ``make signoff`` from a clean checkout whose top stopped in
  detailed route on one short (an attempt, on a branch)
* ``2026-12-25-epoch-turn-repairs.rst``: the stash slot freed at the epoch turn, the row key switch after four
  advances without an op and the APB slave's reset register read to their causes, fixed and tested, IR judged at SS,
  the core reset placement and scan stitch rule written again, and one layout and sign-off of ``222d42f`` from a fresh
  clone: the row signed off, the cache failed on clock-pin slew, the top met setup and hold with flat timing passing
* ``2026-12-25-cache-gates-early-sinks.rst``: the cache's clock gates moved to their registers and held within 25 um,
  the reset synchroniser's early clock delayed by a buffer chain, the top's global route on the horizontal layers,
  and one ``make signoff`` of ``8bc8b79``: both partitions signed off, the top and the ECO top open on IR and three
  slews only, both hand-off sets written, the flat skew at 137.4 ps and flat setup missed by 4.3 ps
* ``2026-12-26-flat-budget-early-tail.rst``: the top's input budgets against the flat mean clock arrival, the tree's
  early tail brought to 25 ps of the median, the ECO route's parser for a pin without an access point, and a
  threshold-voltage swap after the ECO route; ``make signoff`` of ``ed1fa2f`` (flat skew 113.7 ps, flat setup -0.4 ps)
  and of ``ae6eef5`` (flat setup +6.9 ps); the split of the top's last slow nets tried outside ``make``
* ``2026-12-26-drain-turn-slew-split.rst``: the cache's drain judged a slot that a drain wrote at the S change by its
  tag, two new cache cases, the top's ECO repair splitting input nets still slow after ``repair_design``, and one
  ``make signoff`` of ``5e2b591``: both partitions signed off, flat timing met, flat skew 113.3 ps, the top's two
  new slews from the ECO route's fallback to every net
* ``2026-12-26-slow-wire-split.rst``: a stage that splits the wires of input pins still over 310 ps on the routed
  database after the last ECO route, on both tops, and one ``make signoff`` of ``9a7f868``: no pin over the slew
  limit on either top (306.1 ps at most), both tops open on the IR ``tool:`` row only (and the ECO top on the ECO
  row's verdict), flat timing met, flat skew 113.1 ps
