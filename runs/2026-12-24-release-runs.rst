Release runs: make signoff from a clean checkout
================================================

Two runs of ``SIGNOFF_FLAGS=--record make signoff`` (``checks/signoff.sh``), each in a fresh clone of the
repository with an empty ``build/`` folder, at the flow's pinned thread counts (partitions 7, top 8, sign-off
beside a layout 7). The first run, of ``836fce3`` with the top's sign-off and the own checks from ``c3edb17``
(the two commits differ in ``checks/`` and the documents only, so the layouts are the same), found three misses
at the top that had not been seen before, because no earlier run had signed off the current top whole. Their
causes were read on that run's databases and fixed in ``49576d7``, and the second run is that commit's.

First run (``836fce3`` / ``c3edb17``)
--------------------------------------

Started at 08:30, ended at 11:12 (2 h 42 min). Every layout step passed: the partitions side by side in 2,892 s,
the ECO row in 1,564 s, the top in 4,430 s (global route 723 s, detailed route 1,883 s, ECO repair 284 cells and
555 nets, ECO route 1,522 s), the ECO top in 232 s (its repair changed nothing). Tally: 20 passed, 7 failed.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``sketch_row``, ``flow_cache``
     - SIGNOFF PASS; figures as in the run record "Partitions rebuilt on an empty build folder" (row setup +14.9
       ps, hold +9.3 ps, 153.03 mW)
   * - ``sketch_row_eco``
     - SIGNOFF OPEN on equiv (95 of 2,076 registers undecided, all ``u_hash.partial``); setup +3.4 ps at SS, hold
       +5.5 ps at FF
   * - ``hhm_top``
     - SIGNOFF FAIL: clocks fail (clock-pin slew 106.82 ps at TT, at most 60, 53 of 3,552 pins over); open on ir
       (7.06% VDD, 6.95% VSS at ``u_row1``'s centre, the ``tool:`` row), drc (two V1.S.2 markers at
       (430.98, 68.75) and (434.87, 90.35)) and electrical (361.2 ps at SS at ``wire10494/A``, 333.5 ps at
       ``wire13781/A``, at most 320). Every other check passes: setup +4.0 ps at SS, hold +28.4 ps at SS and
       +10.4 ps at FF, port skew 32.9 ps, bench, mutants, coverage, equivalence, LVS, routing, power 708.1 mW
   * - ``hhm_top_eco``
     - SIGNOFF FAIL: the same items as the top, failing rather than open because ``signoff/pending`` had no rows
       for this level, and levels open on the ECO row's verdict
   * - floorplan and scan, targets, scan shift (every level)
     - pass; targets open on the row's utilization and the top's IR rows (pending)
   * - flat clock tree (``checks/clock_tree``)
     - fail: skew 113.3 ps at SS (at most 100), 95.1 ps at FF; insertion 452.7 ps at SS, 304.1 ps at FF
   * - flat timing (``checks/flat_timing``)
     - fail: setup -7.7 ps at SS in function mode, one endpoint; every other mode and corner passes (hold +9.3 ps
       at FF)
   * - top IR check (``make check-top-ir``)
     - pass: VDD top 1.203%, with the row 1.635%; VSS 0.393% and 0.824%
   * - ECO change count
     - pass: 1.859% (507 of 27,274 instances)
   * - clock tree and flat timing of the ECO
     - clock tree fails as the base (113.5 ps at SS); flat timing stopped on the ECO top's report name
   * - top IR check of the ECO
     - stopped on the ECO row's report name
   * - hand-off views, base and ECO
     - pass: 32 views each

The two ECO checks that stopped were run again on the same databases once the checks took a report by its
design's top (``02e016f``): the flat timing of the ECO fails with -8.0 ps at SS in function mode on the same
endpoint and passes every other mode and corner (hold +5.5 ps at FF); the top IR check of the ECO passes with the
base's figures (VDD 1.203%, 1.634% with the ECO row; VSS 0.393%, 0.824%).

Clock-pin slew at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's clocks check read the slew at TT at every register clock pin. The worst pin,
``u_session_table.entries[502]_reg/CLK``, hangs on ``u_session_table.g_entry[20].entry_clk``, the output of an
``ICGx8DC`` at (369, 19) with 12 registers between x = 345 and 386 um and y = 6 and 51 um: 23.4 fF of wire and
slews from 31.6 to 106.8 ps along it. On the top's placement the 78 clock gates of synthesis (split by the flow to
at most 16 registers a gate, 159 gates) drive registers over half-perimeters of up to 143.7 um; 116 of the
gates' nets span more than 40 um. Of the 53 pins over 60 ps, 52 are behind such gates (session table entries and
the register file's write data), and one, ``u_apb_reset.stage[1]_reg/CLK`` at 96.1 ps, behind a level buffer of
the APB clock that drives registers far apart.

Fix: the top's clock gates and level buffers are split by place as well as by count, so that no group of
registers behind one spans more than 50 um of half-perimeter (``cts_sink_span`` in the top's setup; the
partitions leave it unset and build as before). On the first run's placement the clock-tree stage then makes 348
gates from the 78 (159 before) and ten level buffers of the APB clock (four before), and ends at +1.1 ps of setup at
SS (+8.2 ps before) and +15.0 ps of hold at FF (+14.9 ps before), on placement parasitics.

Flat setup at a row's configuration input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing's one failing endpoint is ``u_row0/cfg_data[23]_reg/D``, from
``u_descriptor_input.write_data[23]_reg``, at -7.7 ps. The top alone meets the same path at the row's pin
``cfg_wdata[23]`` by +63.2 ps. The top's last wire buffer drives 40.3 fF over about 150 um, and the transition at
the row's pin is 269.1 ps at SS. The row's timing view gives the pin a setup of -49.6 ps as one figure, measured
with the driving cell of the row's SDC (``BUFx4``) at the pin; flat, the row's first cell (a hold buffer) takes
the 269 ps transition, and the path from the pin to the register takes about 190 ps where the view allows about
121 ps. Of the partitions' input pins at the top, 1,410 see more than 50 ps at SS, 156 more than 150 ps and 44
more than 200 ps.

Fix: the top's ECO repair on extracted parasitics puts a ``BUFx4f`` 2 um outside the block at every partition
input pin slower than 200 ps, driving that pin alone (``eco_block_input_slew`` in the top's setup). On the first
run's routed top it buffered 44 pins (200.3 to 297.1 ps; 31 configuration data bits and 13 ``op_key`` bits of
``u_row0`` and ``u_row2``, one of ``u_row1``), and the setup repair that follows found no violation.

Slew on two wires of the middle channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wire10494/A`` (361.2 ps at SS) and ``wire13781/A`` (333.5 ps) are the inputs of two ``BUFx6f`` wire buffers at
(269.2, 108.0) and (269.4, 107.7), each driven by another ``BUFx6f`` at (312.5, 8.4) and (313.2, 7.6), 143 and
144 um away. The ECO repair on extracted parasitics found 23 slew violations and inserted 29 buffers in 23 nets;
these two it left as they were, and the final stage's report still lists them at the same figures. A wire of that
length is slow whatever drives it.

Fix: after its electrical repair the top's ECO stage puts a ``BUFx12f`` on each wire whose load pin is still over
its limit, at the point nearest to half-way along one of the wire's two L-shaped paths that lies outside every
block (``eco_slow_net_buffer``). On the first run's routed top it placed one at (269.25, 8.51) and one at (269.42,
7.70): the bend of the L, 43 um from the driver, since the points nearer half-way lie over ``u_row`` blocks.

What the fixes leave
~~~~~~~~~~~~~~~~~~~~

* The V1.S.2 markers are both at ``ICGx8DC`` cells, whose number the clock fix roughly doubles; the marker's
  cause (run record "Top sign-off on the spacing-only trunk route") is not fixed.
* The flat skew at SS (113.3 ps) comes from the top's earliest registers (``mir_data``, 339.4 ps) and the latest
  row registers (452.7 ps); no fix was made in this run.
* Sign-off's IR row stays a ``tool:`` row; the own check passes.
* The ECO row's equivalence stays open.

Flat checks on an edited copy of good inputs
--------------------------------------------

The flat clock-tree and flat timing checks had failed on missing inputs and on real figures over their limits,
not yet on an edited copy of inputs that pass. Both were run on a copy of the first run's sign-off folders in which
``checks/bad_inputs/scale_spef_caps.py`` multiplied the capacitances of one net of the top's FF parasitics by 1,000
(0.17 fF to 174 fF): the net that ``clkdelay_u_row1_0`` drives on the way to ``u_row1``'s clock pin. Every other
file is the run's own.

.. list-table::
   :header-rows: 1

   * - check, corner
     - on the run's files
     - on the edited copy
   * - ``checks/clock_tree``, FF
     - pass: skew 95.1 ps, ``u_row1`` 233.6 to 283.8 ps
     - fail: skew 137.0 ps (at most 100), ``u_row1`` 295.8 to 346.0 ps
   * - ``checks/flat_timing``, function mode, FF
     - pass: setup +197.9 ps, hold +9.3 ps
     - fail: hold -22.9 ps over 2 endpoints (``scan_in[3]`` to ``u_row1/cnt_valid_reg/SI``); setup +188.2 ps

A factor of 20 (3.5 fF) moved ``u_row1``'s sinks by 1.7 ps, and the clock-tree check passed on that copy (the flat
timing was not run on it).

Second run (``49576d7``)
------------------------

Started at 15:11, ended at 19:05 (3 h 54 min; the first run took 2 h 42 min). Tally: 22 passed, 5 failed. This is
the run of record of release 1.0; ``runs/signoff.csv`` holds its figures (``--record``).

The partitions' final DEF and netlists are byte for byte those of the first run (the partitions leave the new
settings unset). Their layout took 3,353 s, beside scratch analysis runs of the first run's databases on the same
machine.

The top's layout took 7,216 s. Its clock-tree stage repeated the trial above exactly (+1.1 ps of setup at SS, 348
gates). Its global route needed 62 extra rounds to remove overflow (29 in the first run) and took 3,136 s, and
ended without overflow at +19.4 ps of setup at SS and +10.3 ps of hold at FF after repair (-1.8 ps and +10.0 ps in
the first run). Detailed route: no violation, 1,958 s. On extracted parasitics before the ECO repair: -7.8 ps at SS
over three endpoints, hold +1.1 ps at FF, 42 slews. The ECO repair inserted 54 buffers in the 42 slew nets,
buffered 74 partition input pins over 200 ps, found no wire still over its limit to split, placed 68 hold buffers
and took setup to +1.1 ps with one threshold-voltage swap; 196 cells and 353 nets, routed again without a marker
in 1,766 s. The ECO top's repair added three cells on the rows' paths.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``sketch_row``, ``flow_cache``
     - SIGNOFF PASS, 27 passed each; row setup +14.9 ps, hold +9.3 ps; cache +7.4 ps, +10.6 ps
   * - ``sketch_row_eco``
     - SIGNOFF OPEN on equiv (95 registers undecided); setup +3.4 ps, hold +5.5 ps
   * - ``hhm_top``
     - SIGNOFF OPEN, 25 passed: clocks pass (clock-pin slew 34.3 ps at TT, 0 of 3,552 pins over; port skew 30.3
       ps); open on ir (7.06% VDD, 6.95% VSS, the ``tool:`` row), drc (one V1.S.2 marker at (430.98, 68.75), at
       ``u_session_table.g_entry[45].u_gate.u_cell``, the first run's other marker gone) and electrical
       (``wire17832/A`` 369.4 ps at SS, ``pinbuf_3/A`` 337.1 ps). Setup +1.1 ps at SS, hold +25.8 ps at SS and
       +8.7 ps at FF, power 709.7 mW, 25,179 placed cells, SLVT 3.3%
   * - ``hhm_top_eco``
     - SIGNOFF FAIL, 25 passed: ir, drc and electrical fail (the base's items, ``pinbuf_3/A`` alone left of the
       slews; no pending rows under this level's name in this run), levels open on the ECO row. Setup +1.2 ps,
       hold +8.8 ps
   * - floorplan and scan, targets, scan shift
     - pass at every level; targets open on the row's utilization and the top's IR rows (pending)
   * - flat clock tree
     - fail: skew 121.1 ps at SS (top 331.2 to 413.3 ps, rows 370.6 to 452.2 ps), 77.7 ps at FF; insertion
       452.2 ps at SS, 283.8 ps at FF. The ECO: the same
   * - flat timing
     - fail: setup -15.8 ps at SS in function mode, ``op_key[160]_reg`` to ``u_cache/input_key[160]_reg/D``, and
       -2.8 ps on bit 194; the row's configuration inputs pass; every other mode and corner passes (hold +8.7 ps
       at FF). The ECO: -8.1 ps on the same path, the rest passes (hold +5.5 ps at FF)
   * - top IR check
     - pass: VDD 1.206% (1.637% with the row), VSS 0.387% (0.818%); the ECO the same
   * - ECO change count, hand-off views
     - pass: 1.859%; 32 views for each design

``wire17832/A`` is the input of a ``BUFx16f`` wire buffer at (169.3, 14.3) fed by another at (2.3, 54.3), 207 um
away along the south channel; ``pinbuf_3/A`` is the input of the buffer placed at ``u_row0``'s pin ``cfg_wdata[1]``
(213.9 ps at the pin before), fed by a wire buffer 150 um away along the north edge. Neither was in the ECO
repair's list of slews over the limit; both went over in the ECO route that follows the repair, which the split
of slow wires precedes.

The flat setup miss into the cache has the cause found for the row's input in the first run, without the slow
transition. The path crosses the top from the west input registers over six ``BUFx16f`` wire buffers (94 to 128 ps
each) to the cache pin buffer (``BUFx4f``, 52.5 ps of slope at its output) and enters the cache through a chain of
hold buffers; the top alone meets it by +1.1 ps or more. A partition's timing view is written from the partition's
SDC with every ``set_driving_cell`` removed (the timing model counts the clock port's driver into every arc), so
its input setup is measured with an ideal source at the pin: the top driver's resistance through the partition's
own input wire is in the flat timing and not in the view. The fix, views written with the data inputs' driving
cell kept and the clock port's left out, or a budget for the gap in the top's repair, was not run.

The flat skew grew from 113.3 to 121.1 ps at SS: the session table's registers, now behind gates within 50 um of
them, arrive earlier (331.2 ps at the earliest against 339.4 ps), while the rows' latest stay at 452.2 ps.

.. image:: hhm_top_release_gds.png
   :alt: The top's final GDS of the release run, rendered by flow/scripts/render_gds.py

The picture is the top's merged GDS (``build/hhm_top/final.gds`` of the run), drawn with
``$PYTHON_EXE flow/scripts/render_gds.py build/hhm_top/final.gds $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp
runs/hhm_top_release_gds.png``.

What was not run
----------------

* No third run: the two misses that this run leaves in the flat checks and the top's electrical and DRC items
  have diagnoses above and no fix tried.
* Sign-off's IR row was not tried in another way than its own command; the own check stands in.
* The ECO top's pending rows were added after the run, so its report reads FAIL where the base top's reads OPEN.
