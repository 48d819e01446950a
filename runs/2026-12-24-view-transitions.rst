Views over the input transition, a second ECO round and V1 corners: an attempt
===============================================================================

Release 1.0 (run record "Release runs: make signoff from a clean checkout", ``49576d7``) left at the top a flat
setup miss into the cache, two slews that the ECO route made, one V1.S.2 marker and the flat skew at SS. This
record reads the first three to their causes, gives the fixes, and records one ``make signoff`` from a clean
checkout with the first two fixes. None of the fixes is on the main line: the run's top missed setup (below), so
they stand on two branches of the repository, ``views-over-transition`` (``60958d4``, the flow; ``fa07b8c``, its
unit test) and ``cut-corners`` (``5ead6e2``, on top of the first), until a run of record signs them off. The main
line builds release 1.0 as it was, and every figure in the README stays that release run's.

The input transition in the partitions' views
---------------------------------------------

The flat timing's miss is ``op_key[160]_reg`` to ``u_cache/input_key[160]_reg/D``, -15.8 ps at SS in function
mode, where the top's sign-off on the cache's view met every path (+1.1 ps worst). Read flat on the release run's
sign-off parasitics, the top's wire buffers bring the bit to the cache's pin ``lk_key[160]`` at 1,096.8 ps with a
transition of 64.4 ps; inside the cache three hold buffers and an input buffer take it to the register in 130.5
ps, and the capture clock arrives 154.3 ps after the cache's clock pin.

OpenSTA's ``write_timing_model`` gives each setup and hold constraint of an input one figure, measured at the
transition that the session sets on the input. The abstract stage writes the views from the SDC without its
driving cells (since the tool counts the clock port's driving cell into every arc), so every data input is ideal.
The cache's slow view, written again from the release run's final database at set input transitions (the same
script as the abstract stage, the set transition the only change), moves with the transition as follows, over its
311 inputs:

.. list-table::
   :header-rows: 1

   * - input transition
     - setup constraint, median change
     - hold constraint, median change
     - ``lk_key[160]``, setup (fall)
   * - 0 ps (the release view)
     - 0
     - 0
     - -41.6 ps
   * - 50 ps
     - +17.1 ps (11.4 to 17.1)
     - -17.1 ps
     - -24.5 ps
   * - 100 ps
     - +29.9 ps
     - -29.8 ps
     - -11.6 ps
   * - 200 ps
     - +46.8 ps
     - -46.6 ps
     - +5.4 ps

So the ideal-input view reads setup optimistic and hold pessimistic by the same amount, 17 ps at 50 ps of
transition and 47 ps at 200 ps. On the release top's final database with the flow's parasitics, with the cache's
slow view replaced by one merged from these (below), the same path reads -4.3 ps, and bit 194 +9.6 ps (flat -2.8
ps). About 11.5 ps of the flat miss on bit 160 stays unexplained by the view; it was not traced further.

A second difference was seen on the way and is not explained: the views of the release run carry clock-to-output
figures 11.7 ps later than a session that reads the abstract stage's SPEF alone writes (the stage extracts and then
reads the SPEF it wrote). The setup and hold constraints are the same in both.

Fix (``60958d4``): the abstract stage writes each corner's view six times, at input transitions of 0, 25, 50, 100,
200 and 320 ps on the data inputs with the clock pin ideal, and ``flow/scripts/slew_views.py`` merges them into one
view whose setup and hold constraints are tables over ``constrained_pin_transition``; every other line is the
0 ps view's. Its unit test (``fa07b8c``) merges three views and refuses views that list other constraints,
transitions that do not rise or do not match the views, and a failing command on a bad input.

Slews that the ECO route makes
------------------------------

In the release run the top's ECO repair estimated ``pinbuf_3``'s input at 213.9 ps (at ``u_row0``'s pin before the
buffer) and left ``wire17832``'s under 320 ps; both nets were among the 353 that it changed, and after their new
route sign-off read 337.1 and 369.4 ps. The repair estimates a changed net from its placement, and cannot see the
route that the net will take.

Fix (``60958d4``): the top runs the extraction, repair and route a second time on its own routed ECO (``eco2``:
``eco_extract``, ``eco_repair`` and ``eco_reroute`` with ``ECO_FROM``, ``ECO_SPEF`` and ``ECO_TO``), so that the
second repair reads those nets as routed. The partitions and the ECO levels run one round as before, and buffers
of a second round take the next free name.

V1 corners at the clock gates
-----------------------------

The marker of the release run is at (430.98, 68.75), at the ``ICGx8DC`` ``u_session_table.g_entry[45].u_gate.u_cell``
(R0 at (428.652, 68.58)). The cell's CLK pin carries its own V1 cuts on an M2 strap; the router put its access via,
a VIA12 of ``clknet_leaf_65_clkroot_east_net``, at (430.965, 68.769) on the pin's M1 shape. Its cut (430.956 to
430.974, 68.760 to 68.778) and the pin's cut (430.984 to 431.002, 68.724 to 68.742) stand 10 nm apart in x and 18
nm in y, 20.6 nm corner to corner, where V1.S.2 wants 23 nm. The technology LEF gives V1 only ``SPACING 0.018``,
which the two meet, so the router does not see the rule.

Fix (``5ead6e2``, branch ``cut-corners``): ``cut_corner_conflicts`` in ``flow/lib/route.tcl`` lists each routed V1
cut that stands diagonally closer than 23 nm to a V1 of a pin on its own net, from the cells' pin layouts and
orientations; the ECO route stage puts an obstruction on V1 in each such via's place, clears the net's wires and
routes it again, up to three rounds, and removes the obstructions before it saves the database.

.. list-table::
   :header-rows: 1

   * - database
     - sign-off's V1.S.2 markers
     - ``cut_corner_conflicts``
   * - top final, first release run (``c3edb17``)
     - (430.98, 68.75), (434.87, 90.35)
     - the same two vias: 20.6 nm each, at ``g_entry[45]`` and ``g_entry[47].u_gate.u_cell_part1``
   * - top final, release run of ``49576d7``
     - (430.98, 68.75)
     - the same via, 20.6 nm
   * - ``sketch_row``, ``flow_cache`` finals of ``49576d7``
     - none
     - none

On a copy of the release top's final database, the ECO route stage of ``5ead6e2`` blocked that one via, routed
its net again and ended with no router violation and no conflict left (four threads at low priority beside the run below, 74 min, most of it the
router's passes over the whole die). The sign-off deck was not run on that database, and the stage has not run in
a whole flow.

The flat skew at SS
-------------------

Not fixed in this attempt; the reading below is for the next. On the release top's final database (flow
parasitics, SS), the east group's 2,789 registers arrive from 331 to 413 ps: the 1,692 behind clock gates from
331 to 399 ps (tenth to ninetieth percentile 352 to 390 ps), the 1,097 behind level buffers from 337 to 413 ps. The
flat check's earliest sinks (331.2 ps, session-table entries) and latest (452.2 ps, ``u_row1``) are the tails of
the east group and of the rows. The clock-tree stage balances branches on placement parasitics, which put the
branches' mean arrivals at 443.9 to 468.3 ps (east the latest); the routed top has them at 357.4 (cache) to 391.2
ps (``u_row1``), with east at 370.9 ps. The estimate overstates the top's own groups by 80 to 97 ps and the rows'
branches by 53 to 68 ps, so the group that the stage held as the latest came out among the earliest. Either a
calibrated aim for each branch (the stage's ``clock_group_offsets``) or a balance on routed clock parasitics, and a
smaller spread inside the east group, are the candidates; each moves setup between the top's op bus and the
partitions' inputs.

The run from a clean checkout (``60958d4``)
-------------------------------------------

``SIGNOFF_FLAGS=--record make signoff`` in a fresh clone of ``60958d4`` with an empty build folder, at the flow's
pinned thread counts, started at 20:10. Its ``runs/signoff.csv`` was not taken into the main line, since the
flow is not. The figures below are from its sign-off reports and own-check outputs. It ended at 00:07 (3 h 57 min),
21 passed and 6 failed: the sign-off of ``hhm_top`` and ``hhm_top_eco``, and the flat clock tree and flat timing
of both designs.

The partitions' layout took 3,216 s (the first half beside a partial copy of this run on the same machine, which
was stopped). Their databases are those of release 1.0 (the partitions' flow is unchanged; only their views are
new), and their sign-off repeats it: ``sketch_row`` and ``flow_cache`` SIGNOFF PASS, 27 passed each,
``sketch_row_eco`` SIGNOFF OPEN on equiv, 27 passed. The merge reported 1,432 constraints for the row and 1,244
for the cache at each corner.

The top's layout took 6,602 s. The clock-tree stage balanced as in release 1.0 (east 468.7 ps, west 455.8 ps,
the partitions 444.1 to 447.8 ps) and ended at +0.5 ps of setup at SS. Global route needed 29 extra rounds (62 in
release 1.0) and 740 s, and its repair ended at -153.0 ps at SS over 236 endpoints (+19.4 ps in release 1.0). The
worst path runs from ``session_index[1]_reg`` at (379.6, 28.6) in the south-east to the clock-gate enable of
``u_descriptor_input.g_word[6]`` at (5.7, 141.8) on the west edge, about 500 um, through nine wire buffers, with its
launch clock 83 ps later than its capture (the east group against the west); the cells stood at the same places in
release 1.0, whose global route met the path. On extracted parasitics before the ECO repair the top read -31.3 ps
(``u_row0/rst_n``) with nine slews over the limit; the first round buffered 44 partition inputs over 200 ps, 18
slew nets and five hold endpoints (72 cells, 135 nets routed again in 1,727 s). The second round read -17.5 ps and
one slew (``wire11826/A``, 329.3 ps), buffered it (four cells, seven nets, 1,732 s), and the final stage reads
-15.0 ps at SS with no slew over the limit and no router violation.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``hhm_top``
     - SIGNOFF FAIL, 23 passed. Failed: slack (setup -15.0 ps at SS in function mode, ``u_core_reset.stage[1]_reg``
       to ``u_row0/rst_n``, 4 of 9,072 endpoints, -49.0 ps in all; hold +7.8 ps at FF, +36.0 ps at SS; shift
       +604.2 ps at SS), crossings (scan stitched ``u_apb_slave.u_core_ready_sync.stage[0]_reg``, a synchroniser's
       first stage, into the lock-up latch ``scan_lockup_11_1``, so it feeds more than its second stage) and
       electrical (its pending row for the two slews of release 1.0 has nothing left to hold: no slew, capacitance
       or fanout over its limit at any corner). Open: ir (the ``tool:`` row, 7.06% on VDD and 6.95% on VSS, the
       same point model as before) and drc (one V1.S.2 marker at (404.52, 10.43); the V1 fix is not in this
       flow). Clock-pin slew 47.6 ps at TT (at most 60), port skew 27.7 ps, power 708.4 mW, 25,408 placed cells
   * - floorplan and scan, targets, scan shift (every level)
     - pass; targets open on the row's utilization and the top's IR rows, as in release 1.0
   * - flat clock tree
     - fail: skew 115.9 ps at SS (top 337.9 to 441.2 ps, rows 371.3 to 453.8 ps, cache 347.3 to 410.5 ps), 85.7
       ps at FF; insertion 453.8 ps at SS, 298.3 ps at FF
   * - flat timing
     - fail: setup -35.0 ps at SS in function mode over 278 endpoints (-2,605 ps in all), every one from
       ``u_core_reset.stage[1]_reg`` into the rows' reset fan-out (clock-gate enables of ``shadow[4]`` and
       ``shadow[6]`` first); the cache's lookup key bits pass; function mode at FF +186.9 ps setup and +9.3 ps
       hold; shift mode at SS passes (+781.7 ps setup, +36.0 ps hold)

.. figure:: hhm_top_views_attempt_gds.png
   :alt: The attempt's top final GDS, rendered by flow/scripts/render_gds.py

   The attempt's top, final GDS with the partitions (``$PYTHON_EXE flow/scripts/render_gds.py
   build/hhm_top/final.gds $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp``, in the run's clone).

The ECO design of the same run: the ECO row's layout (1,720 s) and sign-off repeat release 1.0; the ECO top
(1,871 s) ends SIGNOFF FAIL, 23 passed, on the base top's items (setup -28.7 ps at SS on ``u_row0/rst_n``, 4
endpoints, -76.5 ps in all; hold +7.8 ps at FF; crossings; the stale electrical row) and open on ir, drc and
levels. Its flat timing misses setup by 49.3 ps at SS over 314 endpoints on the same reset fan-out (hold +5.5 ps
at FF), its flat clock tree has 116.0 ps of skew at SS and 85.7 ps at FF. The top IR check passes on both designs
(VDD 1.206%, 1.637% with the row; VSS 0.377%, 0.808%), as do the ECO change count (1.859%) and both hand-off sets
(32 views each).

What the attempt shows:

* The second ECO round did what it was for: the two slews of release 1.0 came from the route after the repair,
  and here the one such slew (329.3 ps) was read as routed and buffered; the final top has none.
* The views over the input transition closed the flat gap into the cache, and the top's repair met the cache's
  inputs against them. The rows' reset input is the new limit: the row's view asks 184.1 ps of setup at
  ``rst_n`` (fall) with an ideal input and 197.6 ps at 50 ps, the top brings the core reset across the die from
  the south-east synchroniser with 65.3 ps at the pin in sign-off (77.6 ps at global route), and the flat timing
  reads the row's reset fan-out 20 ps later than the top reads the pin on the view. The reset's path to each row (a register stage of the reset at
  each partition, or the synchroniser's second stage moved to the rows' side) is the fix to design; it was not
  run.
* The top's setup at global route depends on how the router takes a few cross-die paths: the same placement of
  the descriptor-enable path read +19.4 ps or better in release 1.0 and -153.0 ps here, and here the extracted
  parasitics read the whole top at -31.3 ps, on another path.
* A crossings failure that release 1.0 did not show: the scan stitch follows the placement, and here it put the
  APB ready synchroniser's first stage before a change of clock domain, where the lock-up latch hangs on it. The
  stitch must keep a synchroniser's first stage off a chain's domain change whatever the placement; not fixed.
