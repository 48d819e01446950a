Top grid: the own cells' drop and the partitions' feed
=======================================================

.. note::

   Correction: the own-cell figures in this record came from a case that drew the AO cells' default-activity
   power, which the solver adds to the given powers, and not the workload's power. The run record "Top IR check:
   the own cells at the workload's power" gives the cause and the check's figures since; the spread (partition)
   figures stand.


The top IR check (``make check-top-ir``) failed on the final database of ``d2d2f00`` with 3.86% on VDD and 3.26% on
VSS for the top's share (at most 2%). The run record "Top IR drop: where the partitions' current enters" found that
the top's own cells carry most of it, in the south-west corner, and that denser M5 straps helped but cost routing
tracks. This record reads the drop again, tries the grid on one placement, takes a denser grid into a top build
(``6154482``), and follows its global route's setup miss of 265 ps to the M7 straps (``4e40782``).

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
   * - 2.16 um, 0.12 um, a second set along the west channel (taken into the top build)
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
17.6% and M6 18.6%. The grid of ``6154482`` doubled the M5 straps in the channels and the M7 straps everywhere, and
left M6 as it was. M8 and M9 carry no signal. Two scratch global routes with M5 at 1.08 um over the whole core (M7 at
10.8 um and at 5.4 um) lost 13% of the M3 and 18% of the M5 capacity to the grid and its via stacks, where the grid as built
needed 32 rounds against overflow and ended with none. With M7 at 10.8 um the global route stopped after 100 rounds with
an overflow of 58 (35 on M6, 20 on M4, 3 on M2, GRT-0116); with M7 at 5.4 um it was still running after two hours
and was stopped. That density was therefore not taken.

The top builds
--------------

The top was rebuilt on the grid of the last trial row (``6154482``) with the partitions of the run record
"Partitions rebuilt on an empty build folder". Its placement and clock tree were those of the earlier build (setup
+8.2 ps at SS after the tree, as before). Its global route ended with no overflow after 38 rounds against overflow
(32 before), but after repair setup stood at -264.9 ps at SS and -5.2 ps at FF, where the same stage of ``18307d4``
read -1.8 ps. The worst path runs from ``op_query_reg`` at the middle channel's mouth to ``u_row3``:

.. code-block:: text

   wire18164/Y (BUFx16f_ASAP7_75t_SL)   112.1   678.7   net18163: 120 um of M2, (52, 216) to (169, 204)
   wire17936/Y (BUFx16f_ASAP7_75t_SL)   189.7  1083.5   net17935: 98 um of M5 and 74 um of M4, (276, 214) to (301, 115)
   u_row3/op_query (sketch_row)                1405.5   slack -264.9

The bit leaves the mouth northwards and runs along the north channel on M2 before it comes down the east gap. We
first took the M5 straps back to 4.32 um (``7ddb9cf``), on the reading that their via stacks cut M4 in the channels.
That build's global route still missed by 181.0 ps at SS, now on the configuration bus (``u_descriptor_input``'s
write data to ``u_row0/cfg_wdata[3]``), again through 66 to 130 um of M2 and M3 per net in the channels, and the M4
capacity of the two builds differed by 3% only. So the M5 reading was wrong. Three global routes of the same
placement then differed only in the grid's upper straps:

.. list-table::
   :header-rows: 1

   * - M7
     - M8
     - M9
     - first global route, SS
     - after repair, SS
   * - 10.8 um
     - 21.6 um
     - 21.6 um
     - -625.5 ps
     - -1.8 ps (as ``18307d4``)
   * - 10.8 um
     - 10.8 um
     - 10.8 um
     - -625.5 ps
     - -1.8 ps
   * - 5.4 um
     - 21.6 um
     - 10.8 um
     - -1481.3 ps
     - stopped (the 5.4/10.8/10.8 build read -1481.3 ps and then -181.0 ps)

The cause is the M7 pitch. M7 is the top's only signal layer over the partitions, which block M1 to M6, and each
M7 strap pair with its spacing takes 1.6 um of every pitch, 30% of the layer at 5.4 um against 15% at 10.8 um, and
with that the global router sends the buses that cross the rows round the partitions in the channels, on the lower,
resistive layers. The flow now
keeps M5, M6 and M7 as they were and builds M8 and M9 at 10.8 um, which carry no signal (``4e40782``).

The congestion maps of the global route with M7 at 5.4 um (``7ddb9cf``) and of the flow's grid show the detours
in the north channel and the east gap; the partitions are drawn over the map as dark boxes, so M7 over them is not
shown:

.. image:: hhm_top_groute_congestion_m7_5p4.png
   :alt: global-route congestion of the top with M7 straps at 5.4 um

.. image:: hhm_top_groute_congestion_m8m9.png
   :alt: global-route congestion of the top with M8 and M9 straps at 10.8 um and M7 at 10.8 um

``make check-top-ir`` on that grid's global-route database (the second row):

.. code-block:: text

   VDD spread 0.435% at ir_proxy_393 (307.808, 156.264), own 4.214% at _20306_ (5.049, 2.430)
   FAIL  VDD  top 4.345% <=2%  sketch_row 0.431%  sum 4.776% <=3%  at _20306_ (5.049, 2.430)
   VSS spread 0.377% at ir_proxy_350 (306.720, 151.560), own 3.233% at _20306_ (5.049, 2.700)
   FAIL  VSS  top 3.318% <=2%  sketch_row 0.431%  sum 3.749% <=3%  at _20306_ (5.049, 2.700)

So the partitions' share is settled by M8 and M9 (0.43% on VDD against 1.73%), and what is left is the top's own
cells, above all the query read logic in the south-west corner. A denser M5 serves it (trials above), but only
where the channels keep their tracks. A partial placement blockage over the corner during global placement (scratch
run, the blockage removed before legalisation) left the query read logic in place and moved the worst own node to
the south-east corner at a similar drop. The next attempt stays local to the corner: move or spread the query read
logic, whose APB pins lie at x 350 to 361 on the south edge, or thicken the grid under it alone.

Detailed route on the flow's grid
---------------------------------

The global route of the second row above ran in a scratch folder on ``2bb677d`` with the grid commands of
``4e40782``. It was taken into the build folder, where the floorplan stage of ``5678584`` gave the same database, so
every later stamp held, and its detailed route (eight threads) ended with no marker in 1,993 s,
through the same counts as the route of ``18307d4`` (8,582, 1,098, 564, 16, 1, 1, 0), which took 10,159 s at four
threads on the previous machine. The ECO stage's extraction and repair then read, before repair:

.. code-block:: text

   slow   setup wns      4.0 ps  tns        0.0 ps  hold wns     22.9 ps
   fast   setup wns    222.6 ps  tns        0.0 ps  hold wns     -0.6 ps
   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0046] Found 255 endpoints with hold violations.
   eco_repair: 284 cells added, 555 nets to route again

against +3.8 ps, +223.2 ps, +22.8 ps and -0.8 ps, 289 cells and 565 nets on ``18307d4``. The ECO stage's three sessions were started by hand with the settings that make passes, and the final stage and
the stream by make. The route of the changed
nets ended with no marker in about 27 minutes (550, 24, 16, 2, 2, 0), and the final stage and the stream followed
(46 s and 15 s). The final stage's own report:

.. code-block:: text

   slow   setup wns      4.0 ps  tns        0.0 ps  hold wns     29.0 ps
   fast   setup wns    222.2 ps  tns        0.0 ps  hold wns      9.8 ps

``make check-top-ir`` on that final database: VDD 4.19% for the top (partitions 0.435%, own cells 4.06% at the
south-west corner), 4.62% with the row's 0.43%; VSS 3.28% and 3.71%. Both fail. The top's whole sign-off, the flat
clock-tree and timing checks and the ECO top were not run on it in this run.

Not done
--------

* The top's own share still fails the check (4.19% on VDD, 3.28% on VSS on the final database of the flow's grid).
* The figures rest on one placement and on the solver's default activity for the top's cells, not on sign-off's
  workload power.
