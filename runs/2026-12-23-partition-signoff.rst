Partitions signed off
=====================

Both partitions were rebuilt from synthesis with the flow of ``d86f381`` at four threads and signed off whole with
``--record``. Three changes went in since the last pass (run record "Partition closure"):

* The outline is held at its frozen size (156.6 x 95.04 um for a row, 91.476 x 114.48 um for the cache, each the
  die-area goal of the locked limits). The row's registered key switch had grown its derived outline to 159.948 um.
* Synthesis maps arrays to flops before generic synthesis, so the cache's ``u_sweep.epoch_delay`` flops carry their
  RTL names (word, then bit) and sign-off's RTL comparison pairs them rightly.
* The ECO stage's detailed route takes only the changed nets first and falls back to routing every net again in a
  session of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``sketch_row``
     - ``flow_cache``
   * - sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - die (um2)
     - 14,883 (goal 14,883.3)
     - 10,472 (goal 10,472.2)
   * - synthesised cells
     - 22,183
     - 19,846
   * - utilization at floorplan
     - 53.1% (target 52% +-0.5, pending)
     - 53.9%
   * - setup / hold slack (ps)
     - +14.9 / +9.3
     - +7.4 / +10.6
   * - power (mW)
     - 153.0
     - 86.4
   * - IR drop VDD / VSS
     - 0.42% / 0.43%
     - 0.33% / 0.32%
   * - SLVT share of the final cells
     - 0.7% (184 of 27,258)
     - 0.6% (145 of 24,378)
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - detailed route / ECO route (s)
     - 4,456 / 5,831
     - 4,847 / 2,517

The summary lines::

   SIGNOFF PASS sketch_row: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flow_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The cache's first run of the rebuild ended ``FAIL  rtl  7 of 8 items passed`` with ``nothing fails under the
pending row flow_cache:rtl: remove the row``: the comparison itself passed (66 of 9,721 compare points on 20,000
random cycles, the hash index registers). The row was removed and the run repeated for the record.

ECO route
---------

The cache's ECO stage added 12 cells (23 changed nets, 24 without wires), and the incremental route finished them with no violation in 2,517 s
(4,623 s for the full route in the last pass). In the row (23 cells, 50 nets) the incremental route stopped with
DRT-1231, a pin without an access point, and the stage routed every net again as before (5,831 s in all). Clearing
only the nets that the stop names, as the field notes suggest, is not yet in the stage.

Open
----

* The row's starting utilization is 53.14% against 52% +-0.5, because the locked outline and the RTL change after
  freeze can't both hold at 52%. It stands in ``signoff/pending`` as ``targets.sketch_row.utilization``.
* The drc check ran the deck on 36 of 160 windows (row) and 36 of 120 (cache), as sign-off draws them.
* Paths through the SRAM rest on its typical-only view and are estimates.
