Core reset beside the rows, chains off synchronisers and the query key's gates: a run of 7ba7c2d
==================================================================================================

The attempt run of ``60958d4`` (run record "Views over the input transition, a second ECO round and V1 corners: an
attempt") left three misses at the top that its own fixes did not reach: setup at the rows' reset input, a scan
stitch that the crossings check failed, and the query key's clock gate enables. This record reads each to its
cause, gives the fix, and records one ``SIGNOFF_FLAGS=--record make signoff`` from a clean checkout of ``7ba7c2d``,
which holds the two branches of the attempt (``views-over-transition`` and ``cut-corners``) and these fixes. The
run's top stopped in detailed route, so the fixes stay on a branch, ``closure2`` (``274d0f0``, ``8aa5ae4`` and
``7ba7c2d`` on top of ``cut-corners`` and the main line; ``1b05cd8`` after the run takes the late gates out
again, below), and the main line still builds release 1.0.

The rows' reset input
---------------------

Sign-off's worst setup path at SS in the attempt run, -15.0 ps, and every one of the 278 endpoints that the flat
timing missed (-35.0 ps at SS, the rows' ``shadow[4]`` gate enables), start at ``u_core_reset.stage[1]_reg``. The
rows take the top's synchronised reset as a synchronous reset, and it reaches the key shadow's clock gates and the
reset of every register behind them, so the row's slow view asks for ``rst_n`` 184 ps before the clock with an
ideal input and 198 ps at 50 ps of transition. Global placement left the synchroniser in the south-east with the
top's own logic, at (353.6, 12.7) um, while the rows' pins stand on the middle channel at x = 89.9 and 258.0 um:
370 um of wire to ``u_row0``, which the path crossed in 443 ps of buffers (read in the attempt's sign-off report,
``timing/func/SS/setup.rpt``).

Fix (``flow/hhm_top/gplace.tcl``, ``place_core_reset``, after the west logic moves and before the chains are
stitched): the synchroniser's two stages, their tie cells, the second stage's data inverter, the test-mode
multiplexer and the inverter that drives the reset's fan-out go to the centre of the four rows' reset pins,
(173.94, 112.32) um, 84 um from each; each partition's ``rst_n`` then gets a net of its own from a ``BUFx16f``
beside the synchroniser. The cache's pin, which the cache's view asks for 138 ps before the clock, and the top's
own loads take the longer wires. Three trials of the top's gplace and place stages on the attempt run's partitions
(``7ba7c2d``'s partitions are the same, since nothing that they read changed but the flow scripts that they run
alike) decided the form:

.. list-table::
   :header-rows: 1

   * - trial
     - worst reset input at the place stage, SS, ideal clocks
     - place stage's worst setup
   * - attempt run (synchroniser in the south-east)
     - (not read at this stage; -15.0 ps at sign-off)
     - +0.6 ps
   * - stages and first inverter moved, multiplexer left in the south-east
     - -61.4 ps at ``u_row0/rst_n`` (the path went to the multiplexer and back)
     - -61.4 ps
   * - multiplexer and fan-out inverter moved as well, pins on the reset's net
     - +2.5 ps at ``u_cache/rst_n`` (repair hung the pin on a buffer of 53 of the top's loads, 129 ps of wire)
     - -2.8 ps
   * - one net for the five pins from one buffer
     - +52.9 ps at ``u_row3/rst_n`` (repair chained the five pins)
     - -2.5 ps
   * - a buffer and a net for each pin (the committed form)
     - +141.2 ps at ``u_cache/rst_n``; rows +348.3 to +357.8 ps
     - -2.7 ps

The place stage's worst path in the last trial is elsewhere (``u_descriptor_input.u_last_gate``'s enable, below).

The scan stitch and the synchroniser
------------------------------------

Sign-off's crossings check failed in the attempt run with "stage 1 of 2
(``u_apb_slave.u_core_ready_sync.stage[0]_reg``) must feed one flip-flop of its own clock and nothing else, and
feeds ``scan_lockup_11_1``, ``u_apb_slave.core_ready_sync_reg``". Chain 11 holds the top's 86 ``apb_clk`` flops
between two lock-up latches, and the nearest-neighbour walk ended the APB run on that synchroniser's first stage,
so the latch into the core domain took its output. The stitch already kept a first stage off a chain's end. Fix
(``flow/lib/scan.tcl``, ``scan_segment_end``): a run of one domain on a chain that the walk ends on a
synchroniser's first stage ends instead on its last flop that is not one, and a run of first stages alone stops
the stage with an error. In release 1.0's run the same first stage fed another APB flop's scan input as well as its
second stage, and the check passed.

The query key's clock gates
---------------------------

The attempt's other setup miss at sign-off was ``session_index[1]_reg`` to the enable of
``u_descriptor_input.g_word[6].u_gate.u_cell_part1``, -11.2 ps at SS (-153 ps after global route, -62 ps on the
extracted route before the ECO round). The register file decodes its write strobes (``query_key_write``) in the
south-east, and the query key's ten clock gates stand beside the key in the west channel, over 400 um away, in the
same cycle. The decode's clock came from the east group at 371.8 ps and the gate's from the west group at 310.5
ps: 61 ps against the path, since a clock gate is a sink of the tree and its registers come one gate delay later.
On the attempt's final database the strobe's wire buffers ran from (382.0, 53.7) over the south-east to
(177.3, 37.8), up the middle channel to (121.7, 110.4), over ``u_row0`` to the north channel at (120.8, 214.4) and
back down the west channel to the gate at (3.0, 136.6).

Fix (``flow/hhm_top/setup.tcl``, ``cts_late_gates``): the query key's gates (``u_descriptor_input.*_gate.u_cell*``,
19 gates after the split by ``cts_sink_span``) take one root buffer, about 25 ps at SS, ahead of their clock pins.
In the trial's global-route database, read with placement parasitics in a
session of the flow's corners, the key's registers' clock arrivals moved from 249.3-257.9 ps to 271.8-278.4 ps,
against 232.3-272.8 ps for the statistics registers and 234.9-274.1 ps for the descriptor's carried fields, so they
became the top's latest by 4 ps there; the flat clock tree check of the run below reads the effect at SS and FF. The partitions have no such gates. In the trial, global
route's repair ended at -47.8 ps without the late gates (on this path) and at -170.1 ps with them (on
``op_key[248]_reg`` to ``u_cache/lk_key[248]``, whose wire buffers took 152 and 182 ps on two long segments): the
tree's change moved the route, and the global-route figure did not decide it, since both are die-crossing paths that
the ECO rounds repair on the extracted route. The run of record below has the late gates.

Run of record
-------------

The run: ``SIGNOFF_FLAGS=--record make signoff`` in a fresh clone of ``7ba7c2d`` with an empty ``build/``
folder, started at 01:07. Its steps, as ``checks/signoff.sh`` logged them:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - layout of both partitions
     - pass, 3,702 s (the trials above ran beside it for the first 25 minutes)
   * - ``sketch_row``, ``flow_cache``
     - SIGNOFF PASS, 27 passed each (390 s and 514 s); floorplan and scan, targets and scan shift pass on both
   * - ECO row layout, ``sketch_row_eco``
     - layout pass (2,120 s); SIGNOFF OPEN on equivalence, 27 passed (690 s), as in release 1.0
   * - layout of the top
     - **fail** (4,820 s): the route stage stopped on one marker, below
   * - the top's sign-off, the ECO top, and every own check that reads the top
     - not run, or failed for want of the top's final database (floorplan and scan, targets and scan shift of the
       top, flat clock tree, flat timing, top IR check); the base hand-off's ``make`` went to build the top's route
       stage again in the same folder, where the continuation below read its database, so the script was stopped
       there, and the ECO top's layout and sign-off and the ECO's own checks did not run

The top's stages matched the trials exactly up to global route (same thread count, same inputs): place stage
-2.7 ps at SS with ideal clocks, clock-tree stage -0.6 ps after its repair, global route -1,282.1 ps before its
repair and -170.1 ps after it, with no overflow. Detailed route then ended its iterations with one short on M6
between ``net11855`` (``op_key[178]`` from a wire buffer at (13.23, 113.40) to the pins of ``u_row0`` and
``u_row2``) and ``u_row2``'s obstruction at (13.68, 87.49)-(13.80, 87.52), beside the row's west edge, and the
stage saved the database as ``route_failed`` and stopped, as written. The attempt's route had no marker.

Two continuations ran by hand on that database, outside the run:

* The marker's net lost its wires and was routed again (the route stage's own commands, every other wire kept):
  the router's ninth iteration still left one short on M6, so a round of that kind does not clear it, and it was
  not committed.
* The database went on as the route stage's output in a copy of the build folder, through the top's ECO stages.
  The extracted route read -135.5 ps at SS before the ECO (``op_key[190]_reg`` to ``u_cache/lk_key[190]``; the
  attempt's -31.3 ps), and the ECO repair ended at -121.3 ps over 7 endpoints, all on the lookup key into the
  cache and the op key into the rows. Its ECO route (906 nets without wires) went from 4,513 markers after the first pass to 29 at the tenth
  iteration and stayed at 29 through the thirteenth, where the stage would go on to route every signal net again;
  it was stopped there, at 05:01, since the rest could not end in the session.

The lookup key bus
~~~~~~~~~~~~~~~~~~

Read on the two trial databases at global route (flow's parasitics from the global route, SS), the late gates
moved the launch clock of ``op_key[190]_reg`` from 438.0 to 448.0 ps, and the bit's arrival at ``u_cache``'s
pin from 1,071.8 to 1,312.7 ps (slack +90.9 to -153.3 ps): 10 ps from the clock and 231 ps from the data path,
whose wire buffers global route's repair placed differently after the tree changed. Without the late gates the
worst endpoints were the query key's gate enables (-47.8 and -45.9 ps), ``u_cache/lk_key[248]`` (-38.7 ps) and
``enable_reg`` (-27.0 ps); with them, ten lookup and op key bits from -170.1 ps (``u_cache/lk_key[248]``,
``lk_key[190]``, ``u_row1/op_key[248]`` -98.7 ps, ``u_row3/op_key[248]`` -84.3 ps, ``lk_key[295]`` -61.3 ps) down
to -10.7 ps. The global route's congestion map (below) shows the middle channel, which carries the op bus and the
lookup key to the cache, at full use along its whole length; the core reset's cells now stand at its crossing with
the column between the rows, and were not looked at as a cause.

.. image:: hhm_top_reset_groute_congestion.png

Global route's usage of the top in the run (``flow/scripts/congestion.py`` on the stage's map; red full).

.. image:: hhm_top_reset_place.png

The top's placement in the run (``flow/scripts/picture.py`` on the place stage's DEF).

What the run shows and what stays open
--------------------------------------

* The reset fix holds at placement: the rows' reset inputs +348.3 to +357.8 ps and the cache's +141.2 ps at SS
  with ideal clocks, where the attempt missed. It was not read after routing.
* The scan stitch's rule ran: chain 11 holds 1,687 core and 86 APB flops between two lock-up latches as before
  (``scan_chains.txt`` of the run), and on the run's gplace database each of the three synchronisers' first stages
  feeds one gate of its own logic and one flop's scan input of its own domain
  (``u_core_ready_sync.stage[0]_reg`` the scan input of ``u_apb_slave.core_ready_sync_reg``), no lock-up latch.
  The crossings check did not run, since the top's sign-off did not.
* The late gates, with the change they made to the route, came with a far worse lookup key bus (-121.3 ps after
  the ECO repair against the attempt's passing bus). The one figure that separates their own effect is the 10 ps
  of launch clock; the rest is the repair's buffering of the same nets on a different tree. The next run should go
  without them, judged at global route against the trial without them (-47.8 ps), and a fix of the bus' buffering
  in the middle channel, not a clock offset, is the candidate for the query key's enables.
* The short on M6 at ``u_row2``'s west edge is new; the route stage has no way past such a marker.
* Not run: the top's sign-off, the ECO top, the flat checks, the top IR check and the hand-off views.
