The flat input budget, the tree's early tail and the ECO route's pin parsing: runs of ed1fa2f and ae6eef5
=========================================================================================================

The run of ``8bc8b79`` left two flat results short of what the issue asks: the flat clock skew at 137.4 ps at SS
(at most the 121.1 ps that release 1.0 listed, target 100 ps) and flat setup at -4.3 ps at SS (the run of
``222d42f`` passed at +7.4 ps). It also left three slews over 320 ps after the top's ECO route. This record gives
the cause and the fix of each, one ``SIGNOFF_FLAGS=--record make signoff`` of ``ed1fa2f`` and one of ``ae6eef5``
(both designs, every level).

The flat input budget
---------------------

Cause. The top's SDC sets the descriptor's and the credit's input budgets against the mean clock arrival of the
block's registers (``at_mean_arrival``). In the top's own flow and sign-off the partitions are abstracts, so that
mean is the top's registers' alone; flat timing takes it over all 14,802 sinks. In the flat timing of ``8bc8b79`` at
SS the top's registers had a mean of 396.3 ps against 430.6 ps over all sinks, and the top's reference register
(``u_session_table.entries[338]_reg``, 397.2 ps) arrived 33.2 ps before the flat one (430.4 ps). The paths from
``desc_valid`` to the ``op_key`` registers, which the top alone had at about +29 ps, missed flat setup by 4.3 ps.

Fix (``constraints/hhm_top_func.sdc``, ``flat_input_gap`` in the top's setup). The flow adds the gap, 35 ps, to the
``desc_valid``, ``desc_data`` and ``mir_credit`` budgets. The SDC reads the setting only where it is set, so sign-off
and the flat timing read the budgets as they stand.

The tree's early tail
---------------------

Cause. With the synchroniser mended, the flat timing of ``8bc8b79`` clocked the top's registers at 351.9 to 427.7 ps
at SS (median 400.4 ps), the cache's sinks at up to 489.3 ps and the rows' at up to 484.6 ps. The skew came from the
top's early tail: 487 top registers arrived before 375 ps, most of them statistics and query counters. The tree
stage's ``delay_early_sinks`` only delayed registers more than 60 ps before the median.

Fix (``cts_early_limit`` 25 ps in the top's setup). On the top placement of ``8bc8b79`` the tree stage then delayed
57 leaf nets by one ``BUFx12`` each, and the estimate of the top's earliest register rose from 443.1 to 467.2 ps,
median 491.7 to 492.0 ps. The placement estimate ran 91 ps above the flat figures at both ends, so the earliest
register was expected near 376 ps, for a flat skew of about 113 ps.

The ECO route's pin parsing
---------------------------

Cause. The top's ECO route stopped on ``DRT-1231`` (a pin without an access point) at
``u_session_table.entries\[1109\]_reg/SE`` in both top designs of ``8bc8b79``. The stage is meant to clear the wires
of the net that the message names and route again, but its parser split words at dots and found no net, so the
stage routed every signal net again (2,200 s). That full route also moved the wires that the ECO repair had judged,
and three of them came out over 320 ps.

Fix (``flow/stages/eco_reroute.tcl``). The parser takes the pin's name whole from "Pin NAME does not have access
point", as the database holds it, up to the last slash. On the ECO top's database of ``8bc8b79`` the first round
stopped on the same pin, the parser found its net (``net9378``), and the second round routed past the point where
the first had stopped (the trial was stopped there to start the run).

The run of ed1fa2f
------------------

``SIGNOFF_FLAGS=--record make signoff`` ran in the main checkout from 01:29 to 04:22, on the build folder of the run
of ``8bc8b79``. The partitions' ECO stages ran again under the new ECO route stage and gave the same databases (their
final stages did not rerun, and their sign-off figures are unchanged); the top was laid out from synthesis.

Top stage times (8 threads): synthesis 27 s, floorplan 21 s, global placement 102 s, placement 58 s, clock tree
137 s, global route with repair 178 s (no overflow), detailed route 2,135 s (0 violations), ECO extraction 24 s, ECO
repair 57 s (245 cells added, 478 nets to route again), ECO route 1,986 s (incremental, no ``DRT-1231``, 0
violations), final 65 s. The ECO top's route of its 6 changed nets took 1,885 s, also incremental.

The tree stage: the block balance put the cache's clock pin at 465.3 ps and the rows' at 477.8 to 480.3 ps in the
stage's estimate (489.1 ps for the cache in ``8bc8b79``), and ``delay_early_sinks`` added 43 buffers in two rounds: the
synchroniser's net as before (288.3 ps, 11 buffers) and 32 leaf nets by one buffer each.

.. list-table::
   :header-rows: 1

   * - stage (top, flow timing with the flat input gap)
     - setup WNS at SS
     - hold WNS at FF
   * - place
     - -6.6 ps
     - (before the tree)
   * - clock tree, after repair
     - +2.5 ps
     - +14.9 ps
   * - global route, before and after repair
     - -153.2 ps, then +20.0 ps
     - +10.0 ps
   * - ECO repair on the extracted route (before)
     - +3.6 ps
     - -4.9 ps
   * - final
     - +3.2 ps
     - +8.6 ps

Results: ``sketch_row`` and ``flow_cache`` SIGNOFF PASS (28 passed each, figures as in ``8bc8b79``),
``sketch_row_eco`` SIGNOFF OPEN (equiv, 91 undecided), ``hhm_top`` SIGNOFF OPEN (27 passed, setup +3.2 ps at SS,
hold +9.1 ps at FF; open on ir and electrical), ``hhm_top_eco`` SIGNOFF OPEN (27 passed, setup +3.2 ps, hold +9.1
ps; open on ir, electrical and levels). The steps' tally: 24 passed, 3 failed (``clock-tree``, ``flat-timing``,
``clock-tree-eco``).

* Flat clock tree: skew 113.7 ps at SS (137.4 ps in ``8bc8b79``), 70.6 ps at FF, insertion 478.7 ps at most; the
  earliest sink is the top's ``query_counts[20]_reg`` at 365.0 ps and the latest ``u_row1``'s
  ``bank[11].u_scrubber.hold_live[7]_reg`` at 478.7 ps. By level: top 365.0 to 437.7 ps, cache 373.3 to 462.6 ps,
  rows 416.6 to 478.7 ps. The ECO design: 111.8 ps. Both meet the 121.1 ps that release 1.0 listed and miss the
  100 ps target.
* Flat timing: setup -0.4 ps at SS in function mode over 7 endpoints from ``desc_valid`` to ``op_key`` (worst
  ``op_key[284]_reg/D``, TNS -1.6 ps), with the top's final stage at +3.2 ps on the flow's budget: the flat design
  read 3.6 ps more than the gap. Every other mode and corner passes. The ECO design passes every item (setup +3.2 ps
  at SS, hold +9.1 ps at FF).
* The top's slews: the three pins of ``8bc8b79`` are gone; two others stand, ``counts[4]_reg/D`` 339.5 ps and
  ``_27503_/C`` 320.4 ps at SS (349.7 ps and 341.2 ps on the ECO top). Both were over the limit on the extracted
  route before the ECO repair (353.6 ps and 340.9 ps). The repair's ``repair_design`` rebuffered them, each still at
  the end of a wire buffer's run of about 180 um to the south-east, and judged them under the limit by its placement
  estimate.
* The top IR check passes (1.116% on VDD and 0.460% on VSS, 1.698% and 1.042% with the row), sign-off's IR row reads
  8.609% as before; targets (SLVT 3.9% of the top's final cells), floorplan, scan shift, the ECO's change count
  (2.282%) and both hand-off view sets pass.

The threshold-voltage swap
--------------------------

The last 0.4 ps of flat setup needed the top changed once more. A new stage, ``eco_vt`` (``flow/stages/eco_vt.tcl``
and ``eco_vt_extract.tcl``), runs on the ECO-routed database: it extracts, and swaps every cell on the worst path to
each endpoint under 10 ps (``flow/hhm_top/eco_vt.tcl``) to the next faster threshold voltage of the same size and
pins, so that no wire is routed again. It fails if a cell is added, removed, moved or given a master of another size
or pins. ``repair_timing -sequence vt_swap`` ended in a segmentation fault in the global router's callback
(``GRouteDbCbk::instItermsDirty``) on this database in every session that was tried, while a plain ``swapMaster``
did not, so the swap is the stage's own.

The run of ae6eef5
------------------

``SIGNOFF_FLAGS=--record make signoff`` ran in the same folder from 04:24 to 06:08. Only the new stage's inputs changed:
the partitions' and the ECO row's databases stood (their sign-off figures are unchanged), and the top ran from its
ECO-routed database through ``eco_vt`` (extraction 34 s, swap 47 s), final (88 s) and GDS. The ECO top, which starts
from the top's final database, was laid out again (its ECO route of 6 nets, incremental, 2,078 s).

The swap's one round found 39 endpoints under 10 ps and swapped 42 cells (RVT to LVT, or LVT to SLVT), none moved or
resized, and took the flow's setup at SS from +3.2 to +21.3 ps; hold at FF stayed +8.6 ps. A second round found no
endpoint under the margin.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - IR at SS
     - open or failed
   * - ``sketch_row``
     - SIGNOFF PASS, 28 passed
     - +7.4 / +9.6 ps
     - 0.582%
     - none
   * - ``flow_cache``
     - SIGNOFF PASS, 28 passed
     - +20.2 / +10.2 ps
     - 0.404%
     - none
   * - ``sketch_row_eco``
     - SIGNOFF OPEN, 28 passed
     - +9.5 / +10.9 ps
     - 0.582%
     - equiv: 91 of 2,073 registers undecided (the key hash, as before)
   * - ``hhm_top``
     - SIGNOFF OPEN, 27 passed
     - +21.3 / +9.1 ps
     - 8.609% (``tool:`` row)
     - ir; electrical (2 pins over 320 ps at SS, ``counts[4]_reg/D`` 339.5 ps, ``_27503_/C`` 320.4 ps)
   * - ``hhm_top_eco``
     - SIGNOFF OPEN, 27 passed
     - +21.2 / +9.1 ps
     - 8.616% (``tool:`` row)
     - ir; electrical (the top's slews, 3 pins at SS, ``_27503_/C`` 349.7 ps); levels (the ECO row's OPEN)

.. code-block:: text

   hhm_top clocks:     slew/func/TT: 37.589 ps (at most 60), apb_prdata[20]_reg/CLK; 0 of 3553 pins over
   hhm_top electrical: fail slew/func/SS: 2 pins over; worst counts[4]_reg/D 0.3395 ns (at most 0.32), _27503_/C 0.3204 ns
   hhm_top ir:         fail drop/VDD: 8.609 % (at most 2), 54.2 mV at u_row1 (257.964, 164.904) [open: tool: ...]
   flat timing:        PASS setup_func_SS 6.9ps >=0ps  flat TNS 0.0 ps over 0 failing endpoints; top alone 21.3 ps,
                       flat less top -14.4 ps

The steps' tally: 25 passed, 2 failed (``clock-tree`` and ``clock-tree-eco``, on the 100 ps skew target).

* Flat timing passes every item on both designs: setup +6.9 ps at SS (worst ``ep_epoch[0]_reg`` to
  ``u_row0/key_pending_reg/D``; the paths from ``desc_valid`` are no longer the worst) and hold +9.1 ps at FF on the
  base design, +5.4 ps and +9.1 ps on the ECO design.
* Flat clock tree: 113.7 ps at SS and 70.6 ps at FF on the base design, 111.8 ps and 69.2 ps on the ECO design, as
  in the run of ``ed1fa2f`` (the swap leaves the clock nets' drivers alone).
* The top IR check passes at 0.63 V on both designs: 1.116% on VDD and 0.460% on VSS, 1.698% and 1.042% with the
  row's 0.582%. Targets (SLVT 3.9% of the top's final cells), floorplan, scan shift of every chain, the ECO's change
  count (2.282%) and both hand-off view sets (32 views each, nothing else running in the folder) pass.

.. image:: hhm_top_flatgap_gds.png
   :alt: The top's final GDS of the run of ed1fa2f, rendered by flow/scripts/render_gds.py

The picture is the top's merged GDS of the run of ``ed1fa2f``, drawn with ``$PYTHON_EXE flow/scripts/render_gds.py
build/hhm_top/final.gds $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp runs/hhm_top_flatgap_gds.png``; the swap of
``ae6eef5`` changes no shape but the threshold-voltage layers of 42 cells.

.. image:: hhm_top_flatgap_groute_congestion.png
   :alt: The top's global route congestion after repair in the run of ed1fa2f

The congestion map is the global route stage's of ``ed1fa2f`` (the same in ``ae6eef5``), drawn with
``flow/scripts/congestion.py``. The middle channel is at full use with no overflow.

The slow nets after the ECO repair
----------------------------------

A split of the nets whose load pin was over its slew limit on the extracted route and still stands more than 60 um
from its driver after the repair, half-way and outside the blocks, is on the branch ``slew-split`` (``47f5467``). Tried
outside ``make`` on the route database of ``ed1fa2f`` (``eco_repair`` and ``eco_reroute`` of that tree at 7 threads):
five nets were split (157.9, 166.2, 157.7, 74.8 and 74.8 um from their drivers), the ECO route ended with 0
violations, and the flow's own extraction of the result read no slew over its limit, setup +2.0 ps at SS (+3.2 ps
without the split) and hold +8.6 ps at FF. It was not run through ``make`` or sign-off: the top's ECO route takes
about 33 minutes, and a run of it with the sign-off of both designs did not fit this session.

What was not run
----------------

* The branch ``slew-split`` through ``make signoff``.
* The ``eco_vt`` stage's check on a bad input (a swap to a master of another size): it was not made to fail once.
* The flat skew's 100 ps target: the top's registers now arrive from 365.0 ps, and the rows' latest at 478.7 ps; the
  rows' own spread (about 52 ps) and the block balance's step of one buffer leave about 14 ps to find.
