Row ECO on the routed database
==============================

The aging ECO changes the update unit of ``sketch_row`` only: a counter of the previous epoch reads at half its
value. We brought it into the routed row with a scripted database ECO and ran the stage at four threads on the
rebuilt row that sign-off will take (frozen outline of 156.6 x 95.04 um, flow of ``d86f381`` or later). The
stage holds no coordinate, instance or net name of the row.

The run did not reach the end within its time. The failure of the first attempt, in the incremental global route,
was found and fixed, and the patched row was routed globally in a minute. Its detailed route was still in its
repair rounds when the time ran out, so there is no routed ECO database, no GDS and no sign-off run. The patch
also changes 10.1% of the row's instances, twice the 5% that the change count allows.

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
       globally in incremental mode, at most ten rounds with overflow allowed
   * - ``eco_reroute``
     - routes only the nets without wires, and clears the nets that a DRT-1231 stop names before it tries again
   * - ``eco_extract``, ``eco``
     - the base's extraction and repair on extracted parasitics
   * - ``eco_reroute``
     - routes the nets that the repair changed, and saves the database as it is when there are none
   * - ``final``, GDS
     - the base's final stage (fillers, ``global_connect``, views, SPEF) and streaming

The comparison cuts both netlists at registers, macros and ports. An endpoint is "same" when its cone hashes
alike gate for gate (sizes, thresholds, buffers and swaps of like pins left out), "changed" when simulation or a
counterexample of ABC's ``&cec`` tells the two apart, and "proved" when ``&cec`` shows the cones equal. Simulation
uses 16,384 patterns, half of them biased towards ones or zeros to reach long carries, and every counterexample
becomes a pattern of its own.

The patch walks back from each changed endpoint. A database gate is kept where the ECO netlist has a gate of the
same function there, and its inputs carry the demand further. A pin moves to new logic only where the functions
part, and a kept gate must have every load on a changed path, or it is barred and the walk runs again. Missing
logic is copied from the ECO netlist, reusing every database net of the same function and taking the nearest
spare of the same function within 30 um. Gates left without loads are removed. The patch is proved on the
netlist before the database is touched, and made again with the proof's counterexamples until it holds.

First attempt
-------------

The first run took a development copy of the row from the flow of ``88491b9`` (die 159.948 x 95.04 um). It
applied, legalised and proved the patch, then spent about 23 minutes in the incremental global route and ended
with a log cut off in the middle of the patch report. The Makefile's stage rule discards the session's own
output, so the log was all there was, and it read like a crash.

Cause and fix
-------------

We ran ``flow/stages/eco_patch.tcl`` by hand on the rebuilt row with its output kept. The session applied the
patch, legalised and proved it as before, cleared the wires of 2,249 changed nets and started the incremental
route (``GRT-0009 rerouting 2248 nets``). Seven minutes later a stack sample showed it in FastRoute's maze rounds
(``mazeRouteMSMD`` under ``updateDirtyRoutes`` and ``endIncremental``) with one thread busy. We stopped it there.
Its log ended at exactly 8,192 bytes, at the same character of the patch report as the first run's, because the
log's last buffer is never written when a session is stopped. A cut log therefore does not show a crash, and the
router showed no fault here, only a long run.

The stage had left ``global_route`` at its defaults (50 congestion rounds, no overflow allowed), which is far
too much work for a change of more than two thousand nets on a congested row. Both calls of the incremental
route now give ``-congestion_iterations 10 -allow_congestion``, and the detailed route settles the overflow
that is left. The route then took about a minute:

.. code-block:: text

   eco_patch: 2249 nets to route again
   [INFO GRT-0009] rerouting 2248 nets.
   Total           929896        189924           20.42%            15 / 10 / 1173
   [INFO GRT-0018] Total wirelength: 127418 um
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The patch stage took 240 s in all.

Results
-------

The comparison was not run again. Both netlists are the same files as in the first run (the row's synthesised
netlist did not change with the outline), so its stamp still held:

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

The patch on the rebuilt row held its proof at the second attempt (the first failed on 37 endpoints):

.. list-table::
   :header-rows: 1

   * - figure
     - patch
   * - endpoints of the patched database netlist (scan pins included)
     - 8,891: 7,781 same as the start, 1,110 proved equal to the ECO netlist, none failed
   * - kept gates, moved pins, reused nets
     - 925, 1,229, 609
   * - logic cells of the patch
     - 1,291
   * - spares taken
     - 99 of 160 gates
   * - new cells
     - 1,192
   * - cells removed
     - 956
   * - flops added
     - none
   * - legalisation
     - 1,192 cells moved, 0.1 um on average, 8.0 um at most, no failure

Detailed route
--------------

``eco_reroute`` found 2,150 nets without wires. Pin access took 6 min 39 s, and the first pass over the row
took 23 minutes and left these markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16913.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    540      0    607      0    341      0
   EOL                  0    295      0    347      0    174      0     78      0     11
   Metal Spacing       15    255      0    745      0    217      0    113      0     61
   Recheck              1    545      0    446      0    419      0    224      0     46
   Short                0   1854    111   1957     27   1373     69    770     65    644
   eolKeepOut           0   1710      0   1307      0    936      0    496      0    114

The repair rounds brought the count down, and were still running when the time ran out (third round
under way):

.. list-table::
   :header-rows: 1

   * - round
     - markers after it
     - time
   * - first pass
     - 16,913
     - 23 min
   * - 1
     - 2,545
     - about 23 min
   * - 2
     - 1,940
     - 10 min

The base's own ECO had 49 markers at the same point of its first pass, for 40 changed nets. The changed nets here
are crowded into the update unit and the bank write-data, where the global route left its overflow of 1,173,
and every other wire stays as an obstacle.

Change count
------------

``final.def`` of the ECO does not exist, so the project's change count was run on a DEF written from
``patch.odb`` (the patched, legalised row before detailed routing) against the signed-off row's ``final.def``.
The repair would only add to it.

.. list-table::
   :header-rows: 1

   * - kind
     - instances
   * - added
     - 1,192
   * - removed
     - 956
   * - resized
     - 0
   * - reconnected
     - 611
   * - moved
     - 0
   * - total
     - 2,759 of 27,274 (10.116%)

.. code-block:: text

   FAIL eco_share 10.116% <5%  2,759 of 27,274 instances of sketch_row changed

The patch is too large for the limit on its own. The functional change is a halved add of 30 bits and a
three-way select on the count, which needs some 200 to 400 cells, but ABC mapped the ECO netlist afresh, and the
walk rebuilds the write-data broadcast and the adders below it instead of stopping at the count select. Added
and removed cells alone come to 7.9%. The netlist tool must patch at the select (or at the count's own nets)
before this ECO can pass the count, and then the route of the changed nets should also become much lighter.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time at 4 threads
   * - ``eco_compare``
     - not run again (542 s and 668 s in the first attempt)
   * - ``eco_patch``: patch and its proof, legalisation, database proof, global route
     - 240 s, about a minute of it global route
   * - ``eco_reroute`` after the patch: pin access
     - 399 s
   * - ``eco_reroute`` after the patch: first pass
     - 1,381 s
   * - ``eco_reroute`` after the patch: repair rounds
     - two rounds in about 33 minutes, not finished

The machine carried other four-thread runs at the same time (load 9 to 15 on 15 cores).

Not done
--------

* The detailed route after the patch did not end in the time, so there is no ``build/sketch_row_eco/route.odb``,
  ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` or ``final.gds``. The repair on extracted
  parasitics (``eco_extract``, ``eco``), its detailed route, the final stage, streaming, DRC and the check for
  unconnected pins were not run.
* The change count was run on the patched database before routing, not on the ECO's ``final.def``, and it
  fails at 10.116%.
* ``signoff run signoff/sketch_row_eco.toml`` was not run, so no check of it has passed. No ``[frozen]``
  except entries were added.
* 85 endpoints were left undecided by the comparison. The patch leaves them as in the base because they simulate
  alike, and only sign-off's ``equiv`` check will show whether the 6 in the update unit are right.
