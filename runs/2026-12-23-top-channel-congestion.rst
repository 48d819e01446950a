Top middle channel congestion
=============================

The top's global route on the clock structure of ``c869284`` took 2,497 s (34 extra router iterations), against
270 s (13 iterations) in the flow of ``d5808fb``, and its first pass read -868.9 ps at SS on a key bit that reached
the cache through a detour. These runs looked for the cause on the clock-tree database of that build (partitions
of ``88491b9``, rows 159.948 um wide), with a global route of no congestion iterations (12 s) and its report of
overflowed gcells.

Reading
-------

The first pass left 37,846 of overflow, 25,339 of it in four gcell rows along the edges of the middle channel
(y 106.5 to 110 and 114 to 118) and the rest in gcells of no capacity over the rows::

   M2   869025   339368   39.05%   13 / 0 /  6956
   M4   826845   221546   26.79%   37 / 0 / 17616
   M6   511909    70542   13.78%   11 / 0 / 12565
   Total                           61 / 4 / 37846

* The hot nets were op bus bits. Electrical repair at placement buffers each bit along its Steiner tree, which
  runs on the pin edges of the rows (pins at y 106.476 and 118.08), so 876 ``BUFx16f`` buffers stood in the
  channel's outer rows and each bit's trunk ran beside them. The worst gcells held 67 wires against 26.
* A bit whose first buffer repair had put over the south-west row was legalised beside its register in the west
  channel, and the net then crossed that row on the direct line to the channel, where no horizontal layer is free.
* Neither the clock trunk's wide rule (32 nets; 37,821 without it) nor the routing adjustment (34,422 at 0.15,
  31,330 at 0.05) changed the picture. M8 would have (2,429 with M2 to M8), but the top routes to M7 only.

Fix
---

The top's place hook (``flow/hhm_top/place.tcl``, run after repair in the place stage) moves each buffer that
drives a row's op pin into one of 32 channel rows, chosen by the bit, and each bit's first buffer to the mouth of
the channel, side by side in its row. The trunks then spread over the channel's height and the row pins are reached
by short vertical stubs.

.. list-table::
   :header-rows: 1

   * - first global route
     - overflow
     - of it in gcells with capacity
     - SS setup after the tree (ps)
     - FF hold after the tree (ps)
   * - repair as placed
     - 37,846
     - 25,339
     - -18.1
     - +14.9
   * - buffers in the channel band in channel rows (524 moved)
     - 13,921
     - 4,130
     - -18.1
     - +14.9
   * - the same, and first buffers beside a west driver at the mouth (62)
     - 13,157
     - 4,137
     - -18.2
     - -0.1
   * - every buffer west of the cache, first buffers at the mouth (860 and 316)
     - 8,263
     - 3,171
     - -15.1
     - -0.1

What is left sits at the east end: the lookup key bits leave the channel for the cache's west pins up to 80 um
further north, and the first pass takes them straight over the north-east row. The gap between that row and the
cache was 7.4 um in this build, because the rows had grown to 159.948 um; at the frozen outline of 156.6 um it is
10.8 um again, as in ``d5808fb``. A full global route of the last trial was stopped after 21 iterations (17
minutes), so the run time on the frozen rows is judged on the next top build, not here.

The top was then built on the signed-off partitions (flow of ``d86f381``, rows of 156.6 um): 832 buffers went to the
channel rows and 316 to the mouth, and the clock-tree stage read +2.7 ps at SS and +14.9 ps of hold at FF. Its
global route had not finished after 90 minutes of one thread, so the wider gap to the cache did not restore the
run time of ``d5808fb``. The lookup key's way to the cache is the next suspect.

Not checked in these trials: timing after global route and repair, and detailed routing.

Config bus, lookup key and buffers beside the blocks
----------------------------------------------------

The same first-pass route on that build's clock-tree database (flow of ``2844b52``) left 10,313 of overflow.
Sorted by the region of each overflowed gcell, 4,703 lay over ``u_row3`` in gcells of no capacity, 3,294 in the
middle channel and 1,119 over ``u_row1``::

   M2   901617   251159   27.86%   11 / 0 / 2587
   M4   859042   160665   18.70%   15 / 0 / 2068
   M6   528308    75549   14.30%    4 / 0 / 5159
   Total                           30 / 1 / 10313

* Over ``u_row3``: the config bus (``cfg_wdata``, ``cfg_addr``) and the signals from the south-east logic back to
  the west ports. Repair had put their buffers on the straight line to the loads, and legalisation had pushed them
  to the rows' sides (x 337.5 beside ``u_row3``, x 169.3 in the column between the south rows), at the rows' own
  height. A net from such a buffer to a pin beyond the row then ran straight over it, where only M7, which runs
  upright, is free. One bit, for example, went from ``wire10099`` at (337.5, 63.45) to ``u_row3/cfg_wdata[13]`` at
  (257.712, 11.52) and to buffers in the south and the middle channel, on a Steiner tree with its horizontal leg at
  y 63.45.
* Over ``u_row1``: the lookup key. It shares its nets with the op bus, and the cache takes it on its west edge up
  to 80 um north of the channel. Each key net joined the cache pin from the north-east row's pin on the channel's
  edge, and neither way round that corner was free.
* In the middle channel: the key's buffers east of the rows' pins (``wire10982`` for ``op_key[6]`` and so on)
  drive only the way on to the cache, so the spread of the op bus had given them no row. They stood in the
  channel's top six rows (160 cells there against 4 to 6 in each middle row between x 200 and 260 um), and the
  guides at x 230 um held 35 to 42 horizontal wires in the three gcell rows under ``u_row1`` against 13 to 18 in
  the others.

The top's place hook now does three things after electrical repair (``flow/hhm_top/place.tcl``):

* a buffer fed by a bit's buffer takes that bit's channel row too, so the key's continuations spread like the op
  bus
* each cache pin on the west edge north of the channel gets a ``BUFx4f`` of its own at the mouth of the gap
  between ``u_row1`` and the cache, in the row of its bit's trunk, so that the net leaves the channel along it and
  climbs the gap (291 buffers, dont_touch against the setup repair's buffer removal)
* a buffer that stands beside a block, at the block's height, with a partner pin beyond the block moves upright
  into the nearest channel where that span crosses no block (1,249 buffers on the new build)

.. list-table::
   :header-rows: 1

   * - first global route of the clock-tree database
     - overflow
     - over ``u_row3``
     - over ``u_row1``
     - middle channel
   * - place hook of ``2844b52``
     - 10,313
     - 4,703
     - 1,119
     - 3,294
   * - buffers beside the blocks lifted (a trial on that database)
     - 4,975
     - 184
     - 1,080
     - 3,158
   * - and buffers at the cache pins (trial)
     - 4,032
     - 184
     - 210
     - 3,165
   * - all three, placement and tree built again (``3a72f7c``)
     - 1,173
     - 224
     - 213
     - 612

What is left over the rows lies in the gcells that a row edge half covers, next to the channels.

With ``3a72f7c`` the top's global-route stage finished in 1,526 s with no overflow after its repair (519,344 um
of wire). The build on the partitions of ``d86f381`` with the previous hook had not finished its first global
route after 90 minutes.

.. list-table::
   :header-rows: 1

   * - stage (``3a72f7c``)
     - SS setup (ps)
     - SS TNS (ps)
     - FF setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - place
     - +2.9
     - 0
     - +135.3
     - +11.5
     - -1.9
   * - clock tree
     - -40.0
     - -178.9
     - +149.5
     - +33.6
     - +14.9
   * - global route, first pass
     - -423.0
     - -4,241.8
     - -106.6
     - +31.3
     - +2.0
   * - global route, after repair
     - -40.8
     - -242.9
     - +185.0
     - +35.7
     - +12.6

The ten setup misses after the global route all start at ``op_query_reg`` in the west input registers and end in
the descriptor counter of the statistics in the south-east logic (``statistics[21..31]_reg``), whose event is
``op_valid`` without ``op_query``. The bit takes 387 ps from the
register's output to the counter's first gate through five wire buffers across the die, and its launch clock
arrives 92 ps after the counter's (399.7 against 307.5 ps at SS). That was not the worst path before the tree
was built, so the skew between the west and east register groups is the part that changed.

Detailed route
--------------

The route stage of ``3a72f7c`` (64 iterations at most, four threads) was stopped after its twelfth iteration,
because its stubborn-tile iteration alone took 22 minutes and 52 iterations were left. Its markers by iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it
     - time
   * - first pass
     - 7,162
     - 51 min
   * - 1
     - 1,081
     - 59 min
   * - 2, 3
     - 677, 175
     - 11 and 5.5 min
   * - 4 to 8
     - 129, 115, 115, 102, 96
     - 2 min each
   * - 9, 10 (guides tiles)
     - 60, 60
     - 3 and 5 min
   * - 11 (stubborn tiles)
     - 57
     - 22 min
   * - 12
     - 57
     - 2.7 min

The first pass's largest groups of markers were M2 end-of-line keep-outs (1,872), rechecks (995) and shorts (537). In the
global route the middle channel's 12,390 gcells averaged 91% of their capacity, 8,694 of them at 90% or more,
against 47 to 66% in the other channels, so the detailed router spends its time there. The d5808fb build, whose
detailed route took 1,673 s, had the same channel. The stage writes its marker report only at the end, but its
log kept going after the twelfth iteration: the fifteenth left 45 markers, all of one kind::

   [INFO DRT-0199]   Number of violations = 45.
   Viol/Layer          M5
   Rect Only           45

Stubborn markers: the trunk's wide rule
---------------------------------------

ASAP7's M5 to M7 are rect-only, and their width tables (0.024, 0.12, 0.216 um on M5 and so on) have no double
width. The trunk's rule of ``6b81a1c`` gave its wires twice the width and spacing on M5 to M7, so where a trunk
wire of 0.048 um met a via or a branch of the layer's own width, the union was not a rectangle. The ``d5808fb``
build, which routed clean, had no such rule.

To see this alone, we routed the 32 nets that carry a non-default rule (the trunk and the tree builder's root nets)
on a copy of the global-route database with every other signal net and port removed, the first pass and three
iterations at four threads:

.. list-table::
   :header-rows: 1

   * - trunk rule
     - markers after the first pass
     - Rect Only
     - after three iterations
   * - twice the width and spacing (``3a72f7c``)
     - 261
     - 213 on M5, 17 on M6
     - 182 (177 Rect Only on M5)
   * - twice the spacing, the layer's own width
     - 16
     - 0
     - 0

The clock-tree stage now creates the trunk's rule with twice the spacing only (``ecbe3b4``). The partitions set no
trunk layers, so their path through the stage is unchanged and they were not built again; the top was rebuilt
from its clock-tree stage against the signed-off partitions' views.

The top's detailed route with that rule (flow of ``ecbe3b4``, four threads) ended with no marker:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers after it, wide rule (``3a72f7c``)
     - time
     - markers after it, spacing only (``ecbe3b4``)
     - time
   * - first pass
     - 7,162
     - 51 min
     - 6,973
     - 44 min
   * - 1
     - 1,081
     - 59 min
     - 757
     - 55 min
   * - 2
     - 677
     - 11 min
     - 402
     - 9.4 min
   * - 3
     - 175
     - 5.5 min
     - 57
     - 4.5 min
   * - 4
     - 129
     - 2 min
     - 0
     - 0.4 min
   * - stopped or ended
     - 57 after 12 iterations, stopped
     - about 2 h 50 min
     - 0
     - 1 h 53 min

The first pass and the first iteration still take 100 minutes, because the middle channel stays as full as it
was. On the route stage's extracted parasitics the top read -20.7 ps of setup at SS (TNS -89.5 ps, eight
endpoints, all in the descriptor counter of the statistics, as at global route), +201.6 ps at FF, and +34.5 / +9.5 ps of hold
at SS and FF.

ECO stage on the routed top
---------------------------

The base's ECO stage (``flow/stages/eco.tcl``) stopped in the first move of its setup repair, under the
incremental global route, with the same error that the ECO row had met::

   0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -20.739 | -6703.9 | -89.5 | 8 | statistics\[31\]_reg/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The top now takes the ECO level's repair and reroute (``ebeb613``): no incremental route, sizes only within a
footprint, a global route of the whole top for the changed nets, and a detailed route of those nets alone. Its
legalisation then failed on two ``INVx1`` that the footprint match had made ``INVx2``, which is wider, while every
start cell was locked (DPL-0033). A start cell that the repair resized is now left free (``c04295e``).

The repair fixed the slews (28 buffers on 26 nets) and hold (one buffer), and took setup at SS from -20.7 to
-12.6 ps on its own estimate, with 32 cells added and 78 nets to route again. The descriptor counter stays short,
because its enable crosses the die from the decision flops at the west end of the middle channel into the
counter's carry chain, and a footprint-bound repair can't shorten that. The statistics register ``pr_drop``
before its adder for this reason. Registering the descriptor event in the same way is an RTL change after freeze,
which takes the bench, mutants and coverage again and a new top build, so it waits for the next build of the top.

The detailed route of the 78 changed nets (``eco_reroute``, all other wires kept) took 52 minutes for its first
pass, which still walks every tile of the die, and left 727 markers, most of them shorts and end-of-line keep-outs
on M2 to M5 beside the new buffers in the full channels. It was stopped during its first iteration at the end of
this pass, so the top has no ECO, final or GDS database on this route, and neither its sign-off, the flat
clock-tree and timing checks, their bad-value runs, nor the top IR check on a final database were run.

.. figure:: hhm_top_groute_congestion.png

   Global route of the top after repair (``3a72f7c``): use of each gcell, the middle channel at the top of the
   scale.
