Cache clock gates at their registers, the reset synchroniser's clock and the ECO's hand-off: a run of 8bc8b79
=============================================================================================================

The run of ``222d42f`` broke three results that release 1.0 met or listed at a better figure: the cache's clock-pin
slew, the flat clock skew and the ECO's hand-off views. This record gives the cause and the fix of each and one
layout and sign-off of ``8bc8b79`` (both designs, every level) with ``make signoff`` and ``SIGNOFF_FLAGS=--record``.

The cache's clock gates
-----------------------

Cause. The clock-tree stage split a clock gate into copies, each at the centre of its share of the registers, only
when the gate had more than 16 registers (``cts_gate_sinks``). A smaller gate stayed where global placement pulled
it, beside its enable logic. At the placement of the cache in this run, the gates of the stash entries' fields (nine
registers each) stood 23 to 34 um from their registers' centre, with registers up to 44.8 um away over the gate's
own wire. In the run of ``222d42f`` the gate of entry 6's ``index1`` bits drove registers 43.7 um away, and
sign-off read 67.52 ps at TT (at most 60). A trial that only moved the gates read 96.4 ps at a gate whose twelve
registers spread over 59 um.

Fix (``flow/lib/route.tcl``, ``flow/stages/cts.tcl``, ``flow/flow_cache/setup.tcl``). ``split_clock_gates`` takes a
reach: a gate that keeps all its registers moves to their centre when its clock output stands further away. The
cache now holds each gate's registers within 25 um (half-perimeter, ``cts_sink_span``) and moves gates further than
10 um (``cts_gate_reach``). At its tree stage the cache has 210 gates (145 with the split by count alone), 16 moved and 31 split, and no
register is more than 18.6 um from its gate.

The rows and the top keep their settings. Every gate of the row has more than 16 registers (19 to 307 at this run's
placement), and so has every top gate but two (16 and 8 registers, within 11.3 um of them, read on the top placement
of the run of ``222d42f``), so the split already put each copy at its registers' centre.

The reset synchroniser's clock
------------------------------

Cause. ``place_core_reset`` puts the core reset's synchroniser in the middle channel at the centre of the rows'
reset pins. The tree builder hung its two registers on a net of their own cloned from the east group's root, so
flat timing of ``222d42f`` clocked them at 160.0 ps at SS, against 360.5 to 479.6 ps for every other sink.

Fix (``delay_early_sinks`` in ``flow/lib/route.tcl``, ``cts_early_limit`` in the top's setup). After the branches
are balanced, each round measures every register clock pin at SS (the partitions left out) and gives the pins of a
net that arrive more than 60 ps before their clock's median a chain of ``BUFx12`` buffers, enough to bring them to
one buffer before it. In this run's tree stage the two stages' net, ``clonenet_1_clkroot_east_net``, was 288.3 ps
before the median and took 11 buffers in one round, and nothing else was early by more than 60 ps. The same step,
run with a limit of 20 ps on the top placement of the run of ``222d42f``, found that net 288.2 ps early as well.

The top's global route
----------------------

The top's first global route on the new cache left a few units of overflow in one gcell row along the middle channel
(y 107.73 to 108.3 um, capacity 20 and usage 21, all horizontal), and the router's extra iterations slowed to about
two minutes each past the 45th without clearing it; the run was stopped. A global route of three extra iterations on
the same tree database gave:

.. list-table::
   :header-rows: 1

   * - tracks held back
     - overflow after three extra iterations
   * - 0.25 on every layer (as before)
     - 28, all in that row
   * - 0.15 over the channel alone (region adjustment)
     - not read: the router reported 2,000 capacity underflows (GRT-0113)
   * - 0.25, and 0.2 on M2, M4 and M6
     - 0

The top now holds back 0.2 on its horizontal layers (``routing_layer_adjustments``).

The reset crossing's reason
---------------------------

The crossing entry for ``rst_n`` and ``presetn`` in both top configurations now gives the reason for the assertion as
well as the release: the APB slave's pickup and hold registers take the asserted reset from one register
(``running``), and the core's response registers have no reset and load at the acknowledge edge.

The run
-------

``SIGNOFF_FLAGS=--record make signoff`` (``checks/signoff.sh``) ran in the main checkout with the build folder of the
partitions' layout, from 21:23 to 00:04. The partitions had been laid out from synthesis with the files of ``faabb4e``
(19:43 to 20:32), and the top was laid out from synthesis in this run; the top's first global route at ``faabb4e`` was
stopped as above and the run started again at ``8bc8b79``. The only later change that a stage reads is that commit's
global route stage, under which the partitions' global route ran again and gave the same databases (their later stages
did not rerun). The top's clock-tree database was byte-identical to the stopped run's.

The cache's sign-off in the run failed only on its pending row for the clock-pin slew, under which nothing failed
("nothing fails under the pending row flow_cache:clocks: remove the row"). The row was removed (``78b0a19``) and the
cache's sign-off run again with ``--record`` into the same folder before the top's sign-off read it; the second run
is the cache's figure below. The tally of ``checks/signoff.sh`` counts the first.

Top stage times (8 threads): synthesis 23 s, floorplan 20 s, global placement 147 s, placement 86 s, clock tree
171 s, global route with repair 196 s (no overflow), detailed route 1,974 s (0 violations), ECO extraction 22 s,
ECO repair 51 s (186 cells, 351 nets to route again), ECO route 2,200 s (it stopped on DRT-1231 at a scan enable
pin and routed every signal net again, to 0 violations), final 54 s. The ECO top: 2,417 s in all.

.. list-table::
   :header-rows: 1

   * - stage (top)
     - setup WNS at SS
     - hold WNS at FF
   * - place
     - +1.9 ps
     - (before the tree)
   * - clock tree, after repair
     - +6.2 ps
     - +14.9 ps
   * - global route, before and after repair
     - -161.9 ps, then +9.3 ps
     - +10.1 ps
   * - ECO repair on the extracted route (before)
     - +6.2 ps
     - +0.4 ps
   * - sign-off
     - +8.2 ps
     - +9.0 ps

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
     - SIGNOFF PASS, 28 passed (second run)
     - +20.2 / +10.2 ps
     - 0.404%
     - none; clock-pin slew 23.5 ps at TT (67.5 ps in the run of ``222d42f``)
   * - ``sketch_row_eco``
     - SIGNOFF OPEN, 28 passed
     - +9.5 / +10.9 ps
     - 0.582%
     - equiv: 91 of 2,073 registers undecided (the key hash, as before)
   * - ``hhm_top``
     - SIGNOFF OPEN, 27 passed
     - +8.2 / +9.0 ps
     - 8.609% (``tool:`` row)
     - ir; electrical (3 pins over 320 ps at SS, worst ``pinbuf_6/A`` 351.8 ps)
   * - ``hhm_top_eco``
     - SIGNOFF OPEN, 27 passed
     - +8.6 / +8.9 ps
     - 8.616% (``tool:`` row)
     - ir; electrical (the top's slews); levels (the ECO row's OPEN)

.. code-block:: text

   flow_cache clocks:  slew/func/TT: 23.495 ps (at most 60), compare_digest[29]_reg/CLK; 0 of 2847 pins over
   hhm_top clocks:     slew/func/TT: 30.998 ps (at most 60), response_error_reg/CLK; 0 of 3553 pins over
   hhm_top electrical: fail slew/func/SS: 3 pins over; worst pinbuf_6/A 0.3518 ns (at most 0.32), pinbuf_10/A 0.3442 ns
   hhm_top crossings:  reset/rst_n 4 crossings; 0 crossings with no [[crossing]] entry
   hhm_top levels:     sketch_row and flow_cache: report.json says PASS

The steps' tally: 22 passed, 5 failed (``signoff-flow_cache``, the first run above; ``clock-tree``, ``flat-timing``,
``clock-tree-eco``, ``flat-timing-eco``). The figures of every level are in ``runs/signoff.csv``.

Own checks: floorplan and scan (every level), targets (open on the row's utilization and the top's two IR rows from
sign-off's figure), scan shift of every chain (12 at the top), the ECO's change count (2.282% of the row's instances)
and both hand-off view sets (32 views each, base and ECO) pass. The top IR check passes at 0.63 V: 1.171% on VDD and
0.460% on VSS, 1.753% and 1.042% with the row; the same on the ECO design.

The flat clock tree misses its skew: 137.4 ps at SS (319.6 ps in the run of ``222d42f``), 81.5 ps at FF, with
insertion 489.3 ps at most. The earliest sink is the top's ``statistics[143]_reg`` at 351.9 ps, the latest the cache's
``u_table0.g_bank[2]`` SRAM clock pin at 489.3 ps; by level, the top's registers arrive from 351.9 to 427.7 ps, the
cache's sinks from 400.0 to 489.3 ps and the rows' from 419.1 to 484.6 ps. The synchroniser's two registers are no
longer the earliest. The ECO design reads 138.6 ps at SS and 81.4 ps at FF. This is more than release 1.0's 121.1
ps, and no further layout was run.

Flat timing misses setup in function mode at SS: -4.3 ps over 8 endpoints, all from the input ``desc_valid`` to the
top's ``op_key`` registers (worst ``op_key[280]_reg/D``), -6.2 ps over 20 such endpoints on the ECO design. The top's
own sign-off reads +8.2 ps as its worst slack, on ``query_busy_reg`` to ``u_query_control.remaining[1]_reg/D``. The
input's budget is set from the mean clock arrival of the registers (``at_mean_arrival`` in the top's SDC), which the
flat design takes over every partition register as well; that difference was not read further. Every other mode and
corner passes (hold +9.6 ps at FF). The run of ``222d42f`` passed at +7.4 ps, so this is a step back, and no further
layout was run.

.. image:: hhm_top_gates_gds.png
   :alt: The top's final GDS of the run of 8bc8b79, rendered by flow/scripts/render_gds.py

The picture is the top's merged GDS of the run, drawn with ``$PYTHON_EXE flow/scripts/render_gds.py
build/hhm_top/final.gds $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp runs/hhm_top_gates_gds.png``.

.. image:: hhm_top_gates_groute_congestion.png
   :alt: The top's global route congestion after repair in the run of 8bc8b79

The congestion map is the global route stage's, drawn with ``flow/scripts/congestion.py``. The middle channel is
still at full use (red) with no overflow.

What was not run
----------------

No layout after this run: the flat skew and the flat setup miss above each need the top laid out or changed again.
The top's three slews from the ECO route need a second repair on the routed nets, which is not in this repository.
