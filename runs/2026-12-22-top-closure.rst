Top closure and second partition pass
=====================================

The first pass left the top at -239.5 ps after its clock tree and its global route at 214,953 overflow. This run
record follows the diagnosis, the fixes and the runs that took every level to GDS and sign-off. Scratch runs read
the partitions' routed views of the first pass; the runs of record are named with their commit.

Diagnosis of the top
--------------------

Three causes were read from the first pass's clock-tree database (nets, buffer trees and clock paths dumped
from ``build/hhm_top/cts.odb``):

* Timing-driven global placement keeps the buffers of its first electrical repair (``place*``, 2,762 of them).
  They were placed while the input register still stood in the south-east, and the place hook then moved the
  registers west without them: ``op_key[150]`` ran from its register in the west channel through eight
  ``BUFx6f`` down the middle channel to its QN inverter at (432, 80) in the south-east, and back west to the
  rows' pins. At x = 250 um, 443 op-bus nets crossed the middle channel for 296 key bits, against about 580
  derated tracks, with 83 query-key nets and 32 read-word nets beside them.
* The query key's last word had its clock gate in the south-east, so its gated clock crossed the die through
  three buffers (686 ps against a mean of 441 ps), which made most of the 364 ps of setup skew.
* The global router closes its top signal layer over a block whose next layer down is obstructed, as if the
  layer were boxed in from above and below. With signals to M7, M7 had no capacity over the partitions: M7's
  resources were 537,243 against 1,058,067 with the layer open, so every vertical net over a row (the
  ``cfg_``, ``cnt_`` and ``ep_`` buses to the rows' outer edges) was counted as overflow at zero capacity.

Fixes
-----

* The place hook (``flow/hhm_top/gplace.tcl``) removes the global placement buffers first, puts each bit of the
  input register and of the query key beside its own ``desc_data`` pin along the west channel, moves each
  register's QN inverter and clock gate (with the gate's own enable logic) beside it, puts the query key's read
  word at the west end of the south channel, and builds two-level trees (runs of at most 24 loads behind a
  ``BUFx6f``, one ``BUFx16f`` trunk a side) for the key multiplexer's select and the other wide west nets. A
  first version also moved the query key's write data register, which synthesis had merged with the register
  file's own: the register file's writes then ran from the south-west corner (-145.8 ps at the first global
  route), so that register stays where global placement puts it.
* Each partition's scan ports stand on the die edge beside its scan pins: chains 0 to 3 (``u_row0``,
  ``u_row1``) on the north edge, the rest on the south edge.
* The global route stage takes a guard layer for the top (``route_guard_layer M8``): the router's range reaches
  M8 at no capacity, so that no route uses it and M7 stays open over the partitions. Detailed routing keeps
  M2 to M7.

Partitions
----------

Both partitions were rebuilt from synthesis with the flow of ``0565f11`` (the test enables freed for the
electrical repair inside the incremental global route as well as before the tree, 20% repair margin, the row's
input-register gates three buffers late), at four threads each:

.. list-table::
   :header-rows: 1

   * - stage
     - ``sketch_row`` SS setup / FF hold (ps)
     - ``flow_cache`` SS setup / FF hold (ps)
   * - clock tree and repair
     - +4.1 / +14.7
     - +39.0 / +14.8
   * - global route and repair
     - +20.0 / +12.1
     - +22.5 / +10.1
   * - final (OpenRCX)
     - +12.6 / +7.3
     - +15.7 / +8.1
   * - sign-off (its own extraction)
     - +8.1 / +7.3
     - +15.7 / +8.1

No global-route overflow (30.5% and 40.1% of the resources used) and no violation left by the detailed router.
The whole sign-off runs (``signoff run signoff/LEVEL.toml -j 4``) pass slack, drc (the row's two V1.S.2 markers
of the first pass are gone) and electrical on the row; what stays open:

* ``sketch_row`` clocks: port skew 56.2 ps at SS (at most 47.2 ps), 65 of 897 port registers. The input
  register's clock gates take their enable from ``op_valid`` and are clocked three buffers late to meet the
  ``op_`` budget, which puts their registers past the mean arrival that the port budgets count from.
* ``flow_cache`` electrical: slew up to 340 ps at SS on 16 pins of one multiplexer select net (a ``BUFx10``
  driving 53 inputs). The repair at global route kept its 20% margin on estimated parasitics; no repair on the
  extracted parasitics (an ECO round) has run yet.
* ``flow_cache`` rtl: sign-off pairs registers by name, and synthesis names the bits of the unpacked array
  ``u_sweep.epoch_delay [8]`` of 2-bit words ``epoch_delay[BIT][WORD]`` (``epoch_delay[0][7]_reg`` is word 7,
  bit 0) and renames words 6 and 7 after ``dying_tag`` and ``dead_tag``. The 62 pairs that "differ" compare
  different registers. The equivalence of the final netlist with the synthesised one passes.

Top
---

The top of record was built from synthesis with ``0565f11`` on the rebuilt partitions' views, at six threads:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - FF hold (ps)
     - note
   * - detailed placement
     - +1.5
     - -1.9
     - ideal clocks, hold not yet repaired
   * - clock tree and repair
     - +5.8
     - +14.8
     - 4,108 hold buffers, most on scan inputs
   * - first global route
     - -166.7
     - -35.9
     - no overflow, 13 extra router iterations
   * - global route and repair
     - -1.7
     - +10.1
     - no overflow; the two worst endpoints are the core reset into ``u_row0`` and ``u_row2``

Global routing ended with no overflow on any layer (``hhm_top_groute_congestion.png`` beside this record)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              901667        293593           32.56%             0 /  0 /  0
   M3             1131629        256145           22.64%             0 /  0 /  0
   M4              858882        170691           19.87%             0 /  0 /  0
   M5              822724         77652            9.44%             0 /  0 /  0
   M6              528148         73083           13.84%             0 /  0 /  0
   M7             1058067         32742            3.09%             0 /  0 /  0
   M8                   0             0            0.00%             0 /  0 /  0
   Total          5301117        903906           17.05%             0 /  0 /  0

The middle channel runs hottest on the map, as the plan expects: it carries the op and lookup buses. Review
findings 6 and 7 are closed on this run.

Rebuild, ECO and sign-off of record
-----------------------------------

Every level was rebuilt from synthesis on a new machine with the flow of ``d5808fb`` (partitions at four threads,
the top at six). Each stage up to the top's detailed route repeated the earlier figures exactly (row final
+12.6 / +7.3 ps, cache final +15.7 / +8.1 ps, top global route -1.7 / +10.1 ps with no overflow, top detailed
route with no violation in 1,673 s).

The top's detailed route left FF hold at -21.8 ps (269 endpoints, the worst ``promotion_session[5]_reg`` into
``u_cache/pr_session[5]``) and slews up to 352 ps at SS on 19 nets. Two fixes were tried:

* A 40 ps hold margin at global route (in place of 10 ps) met 4,145 endpoints and stopped on the buffer limit
  (RSZ-0060 at 6,305 buffers). The margin stays 10 ps.
* An ECO stage on the routed database (``flow/stages/eco_extract.tcl``, ``eco.tcl``, ``eco_route.tcl``): OpenRCX
  extraction in a session of its own, then repair on the extracted parasitics (28 buffers on 19 nets for slew,
  32 hold buffers; hold -21.8 to +10.0 ps on the repair's estimate), with only new and resized cells legalised.
  Detailed routing of only the changed nets stopped with DRT-1231 (a pin without an access point) on a net that
  the repair had not touched; in a scratch run on ``flow_cache`` clearing that net moved the stop to the next
  pin, and routing every signal net again along its guides routed clean (1,574 s). The top's ECO does the
  latter: 1,642 s, no violation.

The top's final stage then read +13.4 ps setup at SS and +7.6 ps hold at FF (OpenRCX). In the shift mode the
APB-to-core paths now end, as in the function mode, with a bound of one core cycle and no hold check on the
core registers' D pins, which a scan flop does not load while ``scan_en`` is 1 (``constraints/hhm_top_shift.sdc``);
before, they failed hold by 216 ps at SS in the first whole run of the top. The lockup latches are listed under
``[[allow]]``.

Whole sign-off runs (``signoff run signoff/LEVEL.toml --record``, the partitions at ``-j 4``, the top at ``-j 14``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ps)
     - power (mW)
     - open or failed
   * - ``sketch_row``
     - OPEN, 26 passed
     - +8.1 / +7.3
     - 154.7
     - clocks (port skew 56.2 ps)
   * - ``flow_cache``
     - OPEN, 25 passed
     - +15.7 / +8.1
     - 86.3
     - rtl (``tool:``), electrical (340 ps)
   * - ``hhm_top``
     - FAIL, 23 passed
     - +13.4 / +4.8
     - 713.7
     - failed: slack, electrical and record, only because their pending rows were still in (both checks passed,
       and the run wrote the record); open: ir (10.66%), drc (one V1.S.2), clocks (port skew 78.4 ps, clock slew
       60.4 ps at TT), levels

By class: timing closed at every level (slack and electrical pass at the top, in both modes and at every
corner); the clock trees miss the port-skew bar at the row and the top; the top's static IR drop is five times
its share; one DRC marker at the top; one sign-off check (the cache's RTL comparison) is held open as a tool
limit. The pending rows of slack, electrical and record have been removed since.

The cache's RTL comparison was run again with sign-off 1.6: the same 62 of 2,839 registers differ, so its
``tool:`` row stays.

The top's IR drop is not explained yet. Its grid was counted on the floorplan: over each row, each net has 14 or
15 M7 straps and 294 to 338 M6-M7 via arrays on the row's M6 supply pins, and 28 to 40 M8-M9 via arrays, so no
partition is fed from its edges alone; yet the worst point lies in the middle of ``u_row3``.

Own checks on the final layouts: the floorplan and scan check passes 7 of 7 on the top's final database, the
scan shift simulation of the top passes all 12 chains, and ``checks/targets`` on the top passes slvt (3.2%),
layers (M7), aspect, channels, latency and promotion, and misses ir (10.66%) and ir_rail (11.25%).

Own checks seen to fail on a bad input (this run):

* ``checks/floorplan_check.py --level hhm_top`` on a copy of the flow whose guard layer was given an adjustment of
  0.5 in place of 1.0: FAIL routing layers ("a guard layer without zero capacity"), 6 passed, 1 failed; the same
  database with the committed flow: 7 passed.
* ``checks/targets/targets.py --level sketch_row --items ir`` on a copy of the row's sign-off report with the drop
  raised to 1.4%: FAIL ir ("1.400% <=1% missed").

The other own checks (scan shift, clock tree, flat timing, coverage, four-state) have not been shown failing on a
bad input in a recorded run yet.

Flat timing and clock tree
--------------------------

``checks/clock_tree/clock_tree.py --runs build/signoff`` (the three levels' final netlists and sign-off's
parasitics, flat, from the top's ``clk`` pin) on the sign-off runs above:

* SS: insertion 601.1 ps (at most 590 ps), latest ``u_row3/active_key[140]_reg``; skew 227.8 ps (at most
  100 ps), earliest ``u_descriptor_input.carried[36]_reg`` at 373.2 ps. The top's own sinks span 373.2 to
  532.7 ps, each row 426.6 to 601.1 ps, the cache 496.8 to 565.7 ps.
* FF: insertion 388.6 ps (passes); skew 160.6 ps (at most 100 ps).

Both misses are open: the rows' internal trees add about 160 ps of spread at SS below their pins, and the top
balances its own registers to the rows' mean latency, not to their latest registers.

``checks/flat_timing/flat_timing.py --runs build/signoff`` (every level's final netlist with sign-off's
parasitics, flat in sta) passes all eight items: function mode setup +6.5 ps at SS (the top alone +13.4 ps) and
hold +2.1 ps at FF (the top alone +4.8 ps); shift mode setup +780.8 ps at SS and hold +2.1 ps at FF. No endpoint
fails in either mode at either corner.
