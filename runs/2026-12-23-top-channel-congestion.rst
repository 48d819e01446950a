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

Not checked: timing after global route and repair, on the trials and on that build, and detailed routing.
