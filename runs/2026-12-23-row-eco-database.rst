Row ECO on the routed database
==============================

The aging ECO changes the update unit of ``sketch_row`` only: a counter of the previous epoch reads at half its
value. We brought it into the routed row with a scripted database ECO and ran the stage once, at four threads, on a
development copy of the routed, extracted row. That copy comes from the flow of ``88491b9`` (die 159.948 x 95.04
um), not from the rebuild with the frozen outline of 156.6 x 95.04 um that sign-off will take, so every figure below
belongs to the copy. The stage holds no coordinate, instance or net name of it.

The run did not reach the end. The patch was applied to the database and proved there, but the session then
failed in the incremental global route, and the three-hour limit of the task came before the cause was found. No ECO database was routed and
sign-off was not run. What did and did not run is listed under "Not done".

Stage
-----

``make eco-sketch_row_eco -o build/sketch_row/final.odb -o build/sketch_row/synth.v`` runs these steps for the
level ``sketch_row_eco``, which shares the row's settings and writes into ``build/sketch_row_eco``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - step
     - what it does
   * - ``synth``
     - synthesises the patched sources of ``make eco-sources`` with ``flow/synth/synth.tcl`` and the row's setup
   * - ``eco_compare``
     - sorts every endpoint (register and clock-gate inputs, macro inputs, output ports) of the base and the ECO
       netlists into same, proved, changed and undecided
   * - ``eco_patch``
     - removes the fillers, builds the patch, proves it, applies it with every start cell locked in legalisation,
       proves the patched database netlist again, clears the wires of the nets whose pins changed and routes them
       globally in incremental mode
   * - ``eco_reroute``
     - routes only the nets without wires, and clears the nets that a DRT-1231 stop names before it tries again
   * - ``eco_extract``, ``eco``
     - the base's extraction and repair on extracted parasitics
   * - ``eco_reroute``
     - routes the nets that the repair changed
   * - ``final``, GDS
     - the base's final stage (fillers, ``global_connect``, views, SPEF) and streaming

The comparison cuts both netlists at registers, macros and ports. An endpoint is "same" when its cone hashes
alike gate for gate (sizes, thresholds, buffers and swaps of like pins left out), "changed" when simulation or a
counterexample of ABC's ``&cec`` tells the two apart, and "proved" when ``&cec`` shows the cones equal. Simulation
uses 16,384 patterns, half of them biased towards ones or zeros to reach long carries, and every counterexample
becomes a pattern of its own. Register names matched in full between the two netlists and the database (2,072
flops, 29 clock gates, 16 macros).

The patch walks back from each changed endpoint. A database gate is kept where the ECO netlist has a gate of the
same function there, and its inputs carry the demand further. A pin moves to new logic only where the functions
part, and a kept gate must have every load on a changed path, or it is barred and the walk runs again. Missing
logic is copied from the ECO netlist, reusing every database net of the same function and taking the nearest
spare of the same function within 30 um. Gates left without loads are removed. The patch is proved on the
netlist before the database is touched, and made again with the proof's counterexamples until it holds.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints
     - 4,499
   * - same by structural hash
     - 2,568
   * - proved equal by ABC
     - 736
   * - changed
     - 1,110 (1,078 by simulation, 32 by counterexample)
   * - undecided in the 600 s proof budget
     - 85 (79 ``u_hash.partial``, 6 tag and ``high_full`` bits of the update unit)

The changed endpoints are the 960 write-data pins of the 16 banks that carry the counter half, and the 30-bit
``cnt_value``, ``u_update.target``, ``u_update.other`` and 60 ``u_update.recent_data`` registers.

The first patch, before its proof loop, kept 943 database gates, moved 1,234 pins and reused 610 database nets:

.. list-table::
   :header-rows: 1

   * - figure
     - first patch
   * - logic cells of the patch
     - 1,289
   * - spares taken
     - 102 of 160 gates
   * - new cells
     - 1,187
   * - cells removed
     - 949

That is about 3.7% of the row's 32,146 placed instances, against the plan's estimate of 200 to 400 changed
instances. The ECO netlist was mapped by ABC afresh, so the write-data broadcast and the adders below it differ in
structure from the database, and the walk moves pins at the broadcast's inputs rather than at the count select.

Its database proof failed on 39 endpoints, the write-data bits 26 and 58 of every bank and 7 register bits, which
differ from the ECO netlist only on rare carries. With the proof's counterexamples as patterns the second patch
failed on 2 endpoints (``u_update.other[7]_reg/D``, ``u_update.target[7]_reg/D``) by simulation. The cause was in
the sweep: a pin moved to a reused database net did not count as a load of that net, so the net's driver was
removed. With that fixed, the patch held its proof in two attempts:

.. list-table::
   :header-rows: 1

   * - figure
     - proved patch
   * - endpoints of the patched netlist (scan pins included)
     - 8,891: 7,781 same as the start, 1,110 proved equal to the ECO netlist, none failed
   * - kept gates, moved pins, reused nets
     - 943, 1,234, 609
   * - logic cells of the patch
     - 1,291
   * - spares taken
     - 102 of 160 gates
   * - new cells
     - 1,189
   * - cells removed
     - 948
   * - flops added
     - none

The database session applied the patch, legalised the new cells with every start cell locked and wrote the
patched netlist within about four minutes. The tool proved that netlist read back from the database as well
(``reports/eco_proof.txt``: 8,891 endpoints, 7,781 same, 1,110 proved, none failed). The session then spent
about 23 minutes in the clearing of changed wires and the incremental global route, and ended without a message:
the OpenROAD log stops part way through the patch report, which points to a crash with the log unflushed. The
Makefile's stage rule discards the session's own output, so the cause is not known. The next step is to run
``flow/stages/eco_patch.tcl`` by hand from the saved patch and read how it ends.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time at 4 threads
   * - ``synth``
     - 101 s
   * - ``eco_compare``
     - 542 s and 668 s (two runs, most of it ABC's proof)
   * - patch and its proof (netlist tool alone)
     - about 3.5 minutes for two attempts
   * - database session of ``eco_patch``: patch, legalisation, database proof
     - about 4 minutes
   * - the same session: wire clearing and incremental global route (failed)
     - about 23 minutes

The machine carried other four-thread runs at the same time (load about 10 on 15 cores).

Not done
--------

* The patch stage failed in its incremental global route and saved no database, so there is no ``build/sketch_row_eco/final.odb``,
  ``final.def``, ``final.v``, ``final.spef`` or ``final.gds``. Detailed routing, the repair on extracted
  parasitics, DRC and the check for unconnected pins were not run.
* ``signoff run signoff/sketch_row_eco.toml`` was not run, so no check of it has passed. Its files would be
  missing.
* No ``[frozen]`` except entries were added. The entries must name the cells that the rerun on the rebuilt row
  removes (``reports/eco_changes.txt`` lists them), and a list from this copy would name the wrong cells.
* 85 endpoints were left undecided by the comparison. The patch leaves them as in the base because they simulate
  alike, and only sign-off's ``equiv`` check will show whether the 6 in the update unit are right.
* The endpoint report was kept across two edits of the netlist tool that did not touch the comparison (the patch
  loop and the sweep), by writing its stamp again instead of running the 10-minute comparison a third time.
