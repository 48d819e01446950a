Top IR drop: where the partitions' current enters
=================================================

.. note::

   Correction: the own-cell figures in this record came from a case that drew the AO cells' default-activity
   power, which the solver adds to the given powers, and not the workload's power. The run record "Top IR check:
   the own cells at the workload's power" gives the cause and the check's figures since; the spread (partition)
   figures stand.


Sign-off read 10.66% of static drop on VDD and 10.33% on VSS at the top (``d5808fb``), with the worst node at
(258.0, 59.7), the middle of ``u_row3``, against a hand estimate of 1.9% for the top's share (run record "Top
power grid"). No routed top exists on the signed-off partitions yet, and the node and segment files of that run
are gone with its build folder, so we read the same solver's files on the top's clock-tree database of
``3a72f7c`` instead.

Method
------

Sign-off's IR script (``ir/VDD.tcl`` of each run) gives every instance its power with ``psm::set_inst_power``,
a hardened partition the power of its own sign-off run, and solves the grid with ``analyze_power_grid`` fed at the
top's M9 pins, with the kit's resistances. ``flow/scripts/top_ir_estimate.tcl`` does the same on a top database in
three cases, and ``flow/scripts/ir_reading.py`` reads the node and segment files that the solver writes:

.. code-block:: text

   LEVEL=hhm_top MODE=point DB=build/hhm_top/cts.odb OUT=... \
     POWERS="u_row0 0.153 u_row1 0.153 u_row2 0.153 u_row3 0.153 u_cache 0.0864" \
     openroad -exit -no_init -threads 1 flow/scripts/top_ir_estimate.tcl
   python3 flow/scripts/ir_reading.py --ir OUT --block u_row3

The partitions' powers are those of their sign-off runs of ``d86f381`` (152.9 mW and 86.4 mW). The top's own
cells draw the solver's default power (54.7 mW), not sign-off's workload power.

Reading
-------

The solver gives each instance one terminal node. For a partition that node lies at the centre of its outline::

   u_row3,VDD,M1,257.9640,59.7360,0.626184
   u_row2,VDD,M1,89.8200,59.7360,0.635802
   u_row1,VDD,M1,257.9640,164.9040,0.627719
   u_row0,VDD,M1,89.8200,164.9040,0.638290
   u_cache,VDD,M1,392.7780,156.3120,0.671883

So the whole 218 mA of ``u_row3`` enters the top's grid at (257.964, 59.736), the node that sign-off named as its
worst at (258.0, 59.7). With ``u_row3`` alone drawing, its largest segment currents (17.6 mA on M8, 10 mA on M7)
all run towards the two M7 straps beside that point. The partition itself draws its current over its 21 M6 supply straps a net, which the top's grid
meets in 294 M6-M7 via arrays of VDD over ``u_row1`` and ``u_row3`` and 338 over ``u_row0`` and ``u_row2``.

To see the drop with the current where the partition takes it, the spread case puts one proxy cell at each of
those arrays, with the partition's power shared among them, tied to the array's M6 enclosure by a stub of near-zero
resistance (it stands for the partition's own pins, whose drop is in the partition's own run).

.. list-table::
   :header-rows: 1

   * - case (``3a72f7c``, clock-tree database)
     - power
     - worst drop
     - where
   * - point: every partition at its terminal node, the top's own cells too
     - 753 mW
     - 73.8 mV (10.54%)
     - ``u_row3``'s terminal node
   * - spread: the partitions over their M6-M7 arrays, the top's own cells drawing nothing
     - 698 mW
     - 12.1 mV (1.73%)
     - west edge of ``u_row3`` (189.0, 64.1)
   * - own: the top's own cells, the partitions drawing nothing
     - 54.7 mW
     - 25.4 mV (3.63%)
     - south-west corner (5.1, 2.4)
   * - spread and own added node by node
     -
     - 28.6 mV (4.08%)
     - south-west corner

The point case reproduces sign-off's figure and place, and spreading the same current over the partition's pins
takes its share from 10.5% to 1.7%, close to the hand estimate. Sign-off's analysis therefore models a hardened
partition as a point load at its centre. That is a fault of the command's model, not of the top's grid, and it
stands in ``signoff/pending`` as a ``tool:`` row. This estimate is the own check that stands in for it, and it is
not yet a scripted pass or fail.

The top's own cells, however, miss 2% on their own. The way from the worst node up to the feed runs from the M2
rail at (3.26, 2.43) through one stack of single cuts on V2 to V4 (46 ohm) to the M5 strap at x 3.432, then M6, M7
at x 5.408, M8 at y 8.9 to 10.3 and M9 at (9.68, 9.75). That stack carries 0.42 mA, which alone drops about 19 mV of
the 25.4. The south-west corner holds the west input registers at high density, and the top's M5 straps stand
4.32 um apart, twice the partitions' pitch.

Grid trials
-----------

We rebuilt the grid on the same database with ``pdngen -ripup`` and the grid commands of
``flow/hhm_top/floorplan.tcl``, changing only the strap pitches, and ran the own case again (scratch trials, not
committed):

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - own cells' worst drop
     - spread and own added
   * - 4.32 um (as built)
     - 4.32 um
     - 3.63%
     - 4.08%
   * - 2.16 um
     - 4.32 um
     - 2.53%
     - 2.94%
   * - 2.16 um
     - 2.16 um
     - 2.44%
     -
   * - 1.08 um
     - 2.16 um
     - 1.99%
     -

A denser M5 mesh also adds an M2-to-M5 stack, with its M3 and M4 enclosures, at every crossing with a rail, and the
middle channel already runs at the top of the router's scale. So the grid is not changed yet. The change waits for
sign-off's own workload power of the top's cells, which may differ from the solver's default, and for the next top
build.

Own check
---------

``make check-top-ir`` turns the estimate into a pass or fail on both rails. ``top_ir_estimate.tcl`` now takes the
net (``NET``), and on VSS the proxies sit on the VSS M6-M7 arrays with their bottom rail on the stub. For each rail
the check runs the spread case, with each partition's ``power_mw`` from its sign-off report, and the own case. It
adds the two drops at every instance terminal and takes the worst as the top's share. The proxies exist in the
spread case only, so they count with their spread drop alone. The partition share is the larger ``ir_drop_pct`` of
the two partitions' sign-off reports, which is each partition's worse rail. The bars are those of the requirements:

.. list-table::
   :header-rows: 1

   * - figure
     - bar
   * - top's share
     - at most 2% of 0.7 V
   * - top's share plus the worst partition share
     - at most 3%

A missing database, report or figure, an OpenROAD error, a line of a node file or log that cannot be read, or a
node file whose worst node is not the solver's own worst fails the check with a message, so no input reads as zero.
The four OpenROAD runs take two threads each and about 75 s together. We ran it on the global-route database of the
flow of ``3a72f7c`` with the partitions' sign-off reports of ``d86f381``:

.. code-block:: text

   make check-top-ir DB=build/hhm_top/groute.odb

   top_ir: database build/hhm_top/groute.odb, reports build/signoff/sketch_row and build/signoff/flow_cache
   partitions: sketch_row 153.03 mW and 0.431% of its own, flow_cache 86.39 mW and 0.328% of its own
   VDD spread 1.729% at ir_proxy_1253 (189.008, 64.056), own 3.634% at _20354_ (5.103, 2.430); arrays u_row0 338, ...
   FAIL  VDD  top 4.081% <=2%  sketch_row 0.431%  sum 4.512% <=3%  at _20354_ (5.103, 2.430)
   VSS spread 1.631% at ir_proxy_872 (15.120, 60.120), own 3.033% at _19401_ (341.928, 96.660); arrays u_row0 294, ...
   FAIL  VSS  top 3.280% <=2%  sketch_row 0.431%  sum 3.711% <=3%  at _19401_ (341.928, 96.660)
   top_ir: 0 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - rail
     - spread
     - own
     - top's share (added)
     - sum with ``sketch_row``
     - result
   * - VDD
     - 1.73%
     - 3.63%
     - 4.08%
     - 4.51%
     - fail
   * - VSS
     - 1.63%
     - 3.03%
     - 3.28%
     - 3.71%
     - fail

The VDD figures match those of the clock-tree database above. On VSS the own cells' worst node lies in the
channel between ``u_row3`` and ``u_cache``, where 0.29 mA climbs one via stack from the M2 rail at (340.2, 96.66)
to the M5 strap, the same kind of way as on VDD in the south-west corner. So the check fails on both rails because of
the top's own cells, and the partitions' spread share alone would pass.

To see the failure on a bad input we copied the row's ``report.json`` to a scratch folder with its ``power_mw``
removed. The check stops before any OpenROAD run:

.. code-block:: text

   make check-top-ir DB=build/hhm_top/groute.odb ROW_SIGNOFF=SCRATCH/sketch_row

   FAIL  inputs  unreadable: SCRATCH/sketch_row/report.json has no power_mw figure
   top_ir: 0 passed, 1 failed

With ``power_mw`` doubled instead, the spread case reads 3.46% on VDD and 3.26% on VSS, and the check fails with
4.34% and 3.39% for the top. A database cut to its first 1,000 bytes fails on OpenROAD's ``ORD-0054`` (odb file is
invalid), and a missing one on its name. The addition and the judging have unit tests that need no OpenROAD
(``python3 -m pytest -q -p no:cacheprovider checks/top_ir``, 27 passed), and CI runs them.

Not done
--------

* No sign-off run of the top on these partitions, so no reading of its own ``ir/`` files.
* The check ran on the global-route database, since no final top database exists yet. ``make signoff`` runs it on
  ``build/hhm_top/final.odb``.
* The own case uses the solver's default activity of the top's cells, not sign-off's workload power.
* The two cases are solved on slightly different networks, because the spread case takes M1 to V5 as near zero
  resistance, so their sum is an estimate rather than an exact superposition.
* The sum adds the top's worst node to the worst partition's worse rail, wherever each lies, so it can only read
  high.
* The trials' grids are not the committed one.
