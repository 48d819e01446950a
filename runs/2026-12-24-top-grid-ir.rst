Top grid: the own cells' drop and the partitions' feed
=======================================================

The top IR check (``make check-top-ir``) failed on the final database of ``d2d2f00`` with 3.86% on VDD and 3.26% on
VSS for the top's share (at most 2%). The run record "Top IR drop: where the partitions' current enters" found that
the top's own cells carry most of it, in the south-west corner, and that denser M5 straps helped but cost routing
tracks. This record reads the drop again, tries the grid on one placement, and gives the grid that the flow now
builds (``6154482``).

Setup
-----

Every figure below comes from one scratch placement of the top with the flow of ``ffb3860``, built on partition
views written from the partitions' clock-tree databases of this session's rebuild (so with estimated, not extracted,
timing). Each trial rebuilds the grid on that placement with ``pdngen -ripup`` and the top's grid commands, changing
only the strap settings named in the table, and runs the check's own script on it with the partitions' powers of
their last sign-off runs (153.03 mW and 86.39 mW). None of these grids was routed except where the last section says
so. The check's figure is the top's share: the spread case (partitions over their M6-M7 arrays) and the own case
(the top's cells at the solver's default activity) added node by node.

Reading
-------

On the grid as built the check read 4.89% on VDD (own cells 4.36%, spread 1.73%) and 3.82% on VSS, both at the
south-west corner (5.48, 2.43), which holds the query read logic: 32 ``query_read_word`` flops, 124 ``OA211x2``, 95
``NAND2x1`` and 53 ``OR3x1`` within 20 x 6 um. Following the largest current from the worst node::

   M2 (3.474, 2.43) -> M3 (3.528, 2.43)  0.345 mA
   M3 (3.528, 2.43) -> M4 (3.528, 2.43)  0.345 mA
   M4 (3.528, 2.43) -> M5 (3.528, 2.43)  0.345 mA
   M5 (3.528, 2.43) -> M5 (3.528, 2.97)  0.345 mA

The via stack from the rail to the M5 strap (``VIA23_1_3``, ``VIA34_1_2``, ``VIA45_1_2``, about 20 ohm with the
kit's resistances per cut) carries a third of a milliampere and drops about 7 mV of the 14.7 mV. The rails reach M5
only at the straps, which stood 4.32 um apart with the first one 1.08 um inside the core, so the cells at the west
end of each rail hung on the far side of one stack. The spread share came mostly from M8, whose straps stood 21.6 um
apart.

Widening the M5 straps to 0.216 um does not help: pdngen then takes the kit's wide-via rule for V4 and puts one bar
cut of 216 nm, which the solver counts as one cut.

Trials
------

.. list-table::
   :header-rows: 1

   * - M5 pitch, first strap
     - M6
     - M7
     - M8, M9
     - VDD top's share
     - VSS
   * - 4.32 um, 1.08 um (as built)
     - 4.32
     - 10.8
     - 21.6
     - 4.89%
     - 3.82%
   * - 4.32 um, 1.08 um
     - 4.32
     - 10.8
     - 10.8
     - 4.35%
     - 3.53%
   * - 2.16 um, 1.08 um
     - 2.16
     - 10.8
     - 21.6
     - 3.25%
     - 2.28%
   * - 1.08 um, 1.08 um
     - 2.16
     - 5.4
     - 10.8
     - 1.93%
     - 1.46%
   * - 1.08 um, 0.12 um
     - 2.16
     - 5.4
     - 10.8
     - 1.43%
     - 1.02%
   * - 1.08 um, 0.12 um
     - 4.32
     - 10.8
     - 10.8
     - 1.89%
     - 1.23%
   * - 1.08 um, 0.12 um
     - 4.32
     - 5.4
     - 10.8
     - 1.52%
     - 1.09%
   * - 2.16 um, 0.12 um
     - 2.16
     - 10.8
     - 10.8
     - 2.63%
     - 1.85%
   * - 2.16 um, 0.12 um
     - 2.16
     - 5.4
     - 10.8
     - 2.24%
     - 1.73%
   * - 2.16 um, 0.12 um, a second set along the west channel
     - 4.32
     - 10.8
     - 10.8
     - 2.04%
     - 1.50%
   * - 2.16 um, 0.12 um, a second set along the west channel
     - 2.16
     - 10.8
     - 10.8
     - 1.83%
     - 1.32%
   * - 2.16 um, 0.12 um, a second set along the west channel (the flow's grid)
     - 4.32
     - 5.4
     - 10.8
     - 1.63%
     - 1.27%

M8 and M9 at 10.8 um took the spread share from 1.73% to 0.43%, and M7 at 5.4 um to 0.20%. A first M5 strap at the
core's west edge took 0.5 points off the corner. With M5 at 2.16 um over the whole core, the south-west corner
still stood 0.8 points above any other place, so the west channel takes a second set of straps between the first,
and the worst node then moves to the south-east logic (429.6, 40.2). An M5/M6 ring round the core gained 0.1 to 0.15
points; its M5 and M6 would cross the top's pins on those layers at the die's edges, so it was left out.

Routing cost
------------

Of the layers that the grid thickens, the top routes signals on M5 and M6 in its channels only (the partitions
block M1 to M6) and on M7 everywhere. M7 carried 5.1% of its capacity in the global route of the grid as built, M5
17.6% and M6 18.6%. The flow's grid doubles the M5 straps in the channels and the M7 straps everywhere, and leaves
M6 as it was. M8 and M9 carry no signal. Two scratch global routes with M5 at 1.08 um over the whole core (M7 at
10.8 um and at 5.4 um) lost 13% of the M3 and 18% of the M5 capacity to the grid and its via stacks, where the grid as built needed
32 rounds against overflow and ended with none. With M7 at 10.8 um the global route stopped after 100 rounds with
an overflow of 58 (35 on M6, 20 on M4, 3 on M2, GRT-0116); with M7 at 5.4 um it was still running after two hours
and was stopped. That density was therefore not taken.

Not done
--------

* The flow's grid has not been through a global route of its own in a scratch run; the top's next build is its
  test.
* The figures rest on one placement and on the solver's default activity for the top's cells, not on sign-off's
  workload power.
