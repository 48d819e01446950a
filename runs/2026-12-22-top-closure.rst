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
