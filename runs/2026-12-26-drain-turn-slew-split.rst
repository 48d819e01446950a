The cache's drain at the epoch turn and the top's slow nets: a run of 5e2b591
=============================================================================

The cache's drain took a slot that a drain had written at the edge at which S changes as live, although the entry
written there can carry the tag that dies at that edge. The mend changes the ``flow_cache`` RTL, so the cache and both
tops were laid out again, in one ``SIGNOFF_FLAGS=--record make signoff``, with the top's ECO repair now splitting the
nets that stay slow after its ``repair_design``.

The drain at the S change
-------------------------

Cause (``rtl/cache_drain.sv``, slot state). ``dead[t]`` took every slot that a drain wrote at the last edge as live,
on the ground that a drain write leaves a live entry of another digest. A drain whose write edge is the edge at which
S changes is judged by S before that edge, so it writes an entry whose tag can die there. A second drain that decides
one edge later on the same slot then found the slot live and, with its other slot live too, evicted that entry. Each
such eviction costs a stash slot and a step of a chain, and at a chain's eighth step a live flow is lost until it is
promoted again.

Fix. A slot written by a drain at the last edge is judged by the written tag against ``dead_tag``
(``last_write_data[62:61]``), as the sweep already judges it. The cycle model already followed the plan's rule, so no
case file changed.

Test. The new flow_cache case ``drain_sweep`` (``model/generate_partition_cases.py``, seed 212) first plays the
sequence at the pins: an epoch-0 entry displaced just before the turn drains into an empty table-1 slot at the
S-change edge (cycle t + 7, t being the cycle of the ``ep_epoch`` change), the next drain decides on that write at
t + 8, and four further flows carry a wrong eviction to a chain's eighth step. The builder checks each step in the
model. On the cache RTL before the mend the run fails:

.. code-block:: text

   BENCH FAIL [drain_sweep] phase 'after turn' cycle 1369: ep_swept is 0, expected 1
   BENCH FAIL [drain_sweep] phase 'after turn' cycle 1376: hit found 0 current 0 session 0, expected found 1 current 0 session 3
   run drain_sweep: 2755 cycles, 44 lookups checked, 18 found, 0 drops, 10 errors

With the mend every flow_cache case passes (12 runs, ``signoff run --only bench``: 15 of 15 items).

Mutants. With the mended RTL sign-off's mutation draw of the cache had two survivors. The control draw's table-1
sweep read flag held at 1 lets the sweep decide, while a lookup holds it off its bank, on the lookup's read data. The
second half of ``drain_sweep`` (after its own reset) holds each table's sweep for a cycle at a slot with a live entry
while the lookup reads a dead entry in the same bank, and catches it. The full draw's survivor holds bit 0 of the tag
that the sweep sees at 1 when its slot was written by a drain at the edge after its read. We take it as equivalent
under the epoch-advance rule:

* The sweep's decision differs only for a valid drain write whose tag T is even with T or T + 1 equal to ``dead_tag``.
* ``ep_epoch`` changes only after ``ep_swept`` has risen, so while the sweep of epoch E runs ``dead_tag`` is E + 2, and
  every drain write made then carries E or E - 1 (promotions carry the ``ep_epoch`` of their lookup, displaced
  entries keep a stored tag). A drain never writes ``dead_tag``, and E + 1 is not among those tags.

A monitor bound to the real RTL, outside the repository, compared the sweep's decision with the mutated one in every
cycle: 0 differences over the 13 bench runs of the time (179,169 decisions, none of them on a slot written at the
edge after the read) and over 16 runs of 100,000 cycles of random traffic under the advance rule (781,438 decisions,
671 of them with the mutated state different). Sign-off's own mutant bench passed those 16 runs. With ``ep_epoch``
changed every 4 to 400 cycles regardless of ``ep_swept`` the mutant fails, so the argument rests on that rule. The
existing ``epochs``, ``sweep`` and ``turn`` cases change ``ep_epoch`` while ``ep_swept`` is low (13, 8 and 3 times),
outside that rule, and no case has the sweep decide on a slot that a drain wrote at the edge after its read.

The top's slow nets
-------------------

Cause. In the run of ``ae6eef5`` two input pins stood over 320 ps at SS (``counts[4]_reg/D`` 339.5 ps, ``_27503_/C``
320.4 ps; 349.7 ps on the ECO top). Both were over the limit on the extracted route before the ECO repair.
``repair_design`` rebuffered them, each still at the end of a wire buffer's run of about 180 um, and judged them by
its placement estimate.

Fix (``flow/stages/eco_repair.tcl``, ``eco_routed_split_length`` 60 um in the top's setup). After the existing
splits, the ECO repair reads the input pins over their slew limit in its report of the extracted route and, where
such a pin still stands more than 60 um from its driver, puts a ``BUFx12f`` half-way on the line from the driver, at
the first point outside the blocks' outlines plus 2 um. The ECO top keeps the top's wires and does not split again.

The run
-------

``SIGNOFF_FLAGS=--record make signoff`` started at 08:50 on 7a280f1, after ``make`` of both partitions from 07:35
(the same layout inputs as ``5e2b591``, whose commits after ``4a1d272`` change only the cache bench). The row's
synthesis ran again on the new RTL and gave the same netlist, so its layout stood; the cache and both tops were laid
out from synthesis. Three things happened on the way:

* The cache's sign-off failed its design check, ``bench/runs: 13 runs (at most 12)``: the held-sweep case had been
  added as a run of its own. ``5e2b591`` merges the two new cases into ``drain_sweep``, and the partitions' and the
  ECO row's sign-off were run again with ``--record`` (the first logs are kept as ``signoff-LEVEL-first.log``).
* The top's ECO route stopped on ``DRT-1231`` at ``u_session_table.entries\[1524\]_reg/SI``, cleared that net and
  routed again, then left 31 violations (metal spacing, shorts and end-of-line on M1 to M3) in its incremental round
  and routed every signal net again (5,091 s in all). That route moved the wires that the repair had judged, and two
  input pins came out over the limit (below).
* The script was stopped once the top's sign-off had started, to lay out the ECO top with the slow-net split of
  ``split_slow_nets`` for those two pins. Its repair stopped on ``ODB-0373`` (the ECO top holds every net off the
  rows' paths as don't-touch while it splits), so the ECO top was laid out again as before, and the remaining steps
  of the script ran by hand with the same commands and logs.

Top stage times (8 threads): synthesis 23 s, floorplan 20 s, global placement 104 s, placement 56 s, clock tree
127 s, global route with repair 129 s (no overflow), detailed route 2,233 s (0 violations), ECO extraction 26 s, ECO
repair 57 s (189 cells added, 362 nets to route again), ECO route 5,091 s (0 violations), threshold-voltage swap
69 s (no endpoint under 10 ps, no cell swapped), final 62 s. The cache: detailed route 1,476 s, ECO route 2,590 s
(17 violations left in the incremental round, then every net again, 0 violations).

The ECO repair's split, in the top's log:

.. code-block:: text

   eco_repair: _19881_/A1, 79.7 um from its driver, split by routedbuf_1 at (7.48, 43.49)
   eco_repair: _19792_/A1, 74.8 um from its driver, split by routedbuf_2 at (8.65, 35.47)
   eco_repair: _19992_/A1, 74.8 um from its driver, split by routedbuf_3 at (8.87, 34.32)
   eco_repair: _19915_/A1, 76.0 um from its driver, split by routedbuf_4 at (4.29, 41.92)
   eco_repair: 189 cells added, 362 nets to route again

Eleven other pins over their limit before the repair stood within 60 um of their drivers after it and were left.
None of the fifteen is over the limit at sign-off.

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
     - +14.9 / +9.7 ps
     - 0.404%
     - none (clock-pin slew 23.0 ps at TT)
   * - ``sketch_row_eco``
     - SIGNOFF OPEN, 28 passed
     - +9.5 / +10.9 ps
     - 0.582%
     - equiv: 91 of 2,073 registers undecided (the key hash, as before)
   * - ``hhm_top``
     - SIGNOFF OPEN, 27 passed
     - +15.0 / +7.5 ps
     - 8.608% (``tool:`` row)
     - ir; electrical (``pinbuf_17/A`` 346.2 ps and ``_20207_/A`` 332.4 ps at SS)
   * - ``hhm_top_eco``
     - SIGNOFF OPEN, 27 passed
     - +15.0 / +7.5 ps
     - 8.616% (``tool:`` row)
     - ir; electrical (the top's two slews, ``pinbuf_17/A`` 346.2 ps at SS); levels (the ECO row's OPEN)

.. code-block:: text

   hhm_top electrical: fail slew/func/SS: 2 pins over; worst pinbuf_17/A 0.3462 ns (at most 0.32), _20207_/A 0.3324 ns
   hhm_top clocks:     slew/func/TT: 35.245 ps (at most 60), apb_prdata[30]_reg/CLK; 0 of 3553 pins over
   flow_cache mutants: 96.667 % (at least 85), 29 of 30 caught; 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   flat timing:        PASS setup_func_SS 7.4ps >=0ps  flat TNS 0.0 ps over 0 failing endpoints; top alone 15.0 ps
   flat timing:        PASS hold_func_FF 7.5ps >=0ps  flat TNS 0.0 ps over 0 failing endpoints; top alone 7.5 ps
   clock tree:         FAIL skew_SS 113.3ps <=100ps  earliest sink statistics[19]_reg/CLK, latest u_row3/bank[11].u_scrubber.hold_live[7]_reg/CLK

Against the run of ``ae6eef5``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``ae6eef5``
     - ``5e2b591``
   * - flat setup at SS, base / ECO design
     - +6.9 / +5.4 ps
     - +7.4 / +9.6 ps
   * - flat hold at FF, base / ECO design
     - +9.1 / +9.1 ps
     - +7.5 / +7.5 ps
   * - flat skew at SS, base / ECO design
     - 113.7 / 111.8 ps
     - 113.3 / 111.2 ps
   * - top's pins over 320 ps at SS, base / ECO top
     - 2 (339.5 ps) / 3 (349.7 ps)
     - 2 (346.2 ps) / 2 (346.2 ps)
   * - cache clock-pin slew at TT
     - 23.5 ps
     - 23.0 ps
   * - top IR check, top / with the row
     - 1.116% / 1.698% (VDD)
     - 1.173% / 1.755% (VDD)

* The top IR check passes at 0.63 V on both designs: on the base design 1.173% on VDD and 0.460% on VSS for the top,
  1.755% and 1.042% with the row's 0.582%; the ECO top gives the same figures. Targets (SLVT 3.9% of the top's final
  cells), floorplan, scan shift of every chain, the ECO's change count (2.282%) and both hand-off view sets (32 views
  in the base set, 32 in the ECO set) pass.
* The steps' tally: 25 passed, 2 failed (``clock-tree`` and ``clock-tree-eco``, on the 100 ps skew target), counted
  from the steps' status files with the partitions' second sign-off, since the script itself was stopped.

.. image:: hhm_top_drainturn_gds.png
   :alt: The top's final GDS of the run of 5e2b591, rendered by flow/scripts/render_gds.py

The picture is the top's merged GDS, drawn with ``$PYTHON_EXE flow/scripts/render_gds.py build/hhm_top/final.gds
$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp runs/hhm_top_drainturn_gds.png``.

.. image:: hhm_top_drainturn_groute_congestion.png
   :alt: The top's global route congestion after repair in the run of 5e2b591

The congestion map is the global route stage's, drawn with ``flow/scripts/congestion.py``. The middle channel is at
full use with no overflow, as before.

What failed or was not run
--------------------------

* The top's two slews: ``pinbuf_17/A`` and ``_20207_/A`` were under the limit before the repair and came out over it
  from the ECO route's fallback to every net. The ECO top keeps them (``pinbuf_17/A`` 346.2 ps at SS), over the 337.1
  ps that release 1.0 listed for it. Splitting them in the ECO top needs the ECO repair to release the don't-touch
  hold of the net that it splits; that changes a stage that the top also runs and so the top's layout, which did not
  fit this session.
* The threshold-voltage swap stage's check was made to fail once outside ``make``: a copy of the stage that moves one
  cell after its swaps, on the ECO-routed top of ``ae6eef5``, stopped with ``Error: eco_vt.tcl, 124 eco_vt: the repair
  moved _16347_``.
* The flat skew's 100 ps target was not worked on.
