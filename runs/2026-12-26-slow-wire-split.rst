The top's slow wires split after the ECO route: a run of 9a7f868
================================================================

In the run of ``5e2b591`` both tops signed off with two input pins over the 320 ps slew limit at SS. They were under
the limit on the extracted route before the ECO repair, and came out over it when the ECO route, after the repair,
fell back to routing every signal net. A new stage splits such wires on the routed database after the last ECO
route, and one ``SIGNOFF_FLAGS=--record make signoff`` laid out both tops again from there and signed off every level.

Cause
-----

The top's ECO route stopped on ``DRT-1231`` at ``u_session_table.entries\[1524\]_reg/SI``, cleared that net and routed
again, then left 31 violations (metal spacing, shorts and end-of-line on M1 to M3) in its incremental round and routed
every signal net again (5,091 s). That route does not follow the wires that the ECO repair had judged, and it left
two nets slow (the final database of ``5e2b591``, SS, read again in OpenROAD with the final SPEF):

.. code-block:: text

   == pinbuf_17/A net net9938 slew 346.205505
     pinbuf_17/A BUFx4f_ASAP7_75t_R INPUT (88.06 9.59)
     wire9939/Y BUFx16f_ASAP7_75t_R OUTPUT (239.61 10.12)
   == _20207_/A net _02555_ slew 332.372864
     u_descriptor_input.g_word\[4\].key_word\[10\]_reg/SI SDFHx1_ASAP7_75t_L INPUT (6.12 94.36)
     u_descriptor_input.g_word\[4\].key_word\[9\]_reg/QN SDFHx1_ASAP7_75t_L OUTPUT (6.93 93.83)
     _20755_/A NOR2x1_ASAP7_75t_R INPUT (7.00 93.84)
     _20207_/A NAND2x1_ASAP7_75t_R INPUT (14.51 5.80)

The first is a BUFx16f's 152 um run along the south edge to a row's configuration-pin buffer, the second a scan flop's
output with a 96 um branch. OpenROAD's figures on the extracted route equal sign-off's (346.2 ps and 332.4 ps). The
paths through them have 216 ps and 455 ps of setup slack, so the timing repairs do not touch them. The ECO top starts
from the top's final database and keeps these wires; its repair holds every net off the rows' paths as don't-touch,
which is why a split inside that repair stopped on ``ODB-0373`` in the run of ``5e2b591``.

Fix
---

A new stage, ``eco_split`` (``flow/stages/eco_split.tcl``, with ``eco_split_extract.tcl`` for its parasitics), runs on
the routed database after the last ECO route: after the threshold-voltage swap on the top, after the repair on the
ECO top. It reads that database's extracted parasitics and, for each input pin over ``eco_split_slew`` (310 ps at SS,
``flow/hhm_top/eco_split.tcl``) that stands more than 60 um from its driving cell, puts a ``BUFx12f`` at the point of
the wire nearest to half-way that lies outside the blocks' outlines plus 2 um. Only the new buffers are legalised,
with every other cell locked; only the split nets lose their wires, and ``eco_reroute`` then routes those nets alone.
A pin over the slew nearer than 60 um to its driver is listed in the log and left. The 10 ps below the limit cover
the ECO top, which gives the rows' pins the ECO row's views. The stage lifts a don't-touch mark on a split net for the
connection alone, and takes the first free ``splitbuf_N`` name. The top's earlier stages are unchanged, so their
databases stood.

A trial on the ``eco_vt`` database of ``5e2b591`` in a scratch folder (8 threads) split the three nets below, routed
the six nets with 0 violations in 26 minutes, and left the final stage's electrical report empty (slowest input pin
306.1 ps at SS). The run repeated it exactly.

The run
-------

``SIGNOFF_FLAGS=--record make signoff`` started at 13:39 on ``9a7f868``. The partitions and the ECO row had nothing to
rebuild (the layouts of the run of ``5e2b591``). The top started at ``eco_split_extract``, its earlier stages' stamps
unchanged; the ECO top was laid out again from its views stage, since the top's final database changed.

The top's split, in its log:

.. code-block:: text

   eco_split: 3 input pins over 310 ps
   eco_split: pinbuf_17/A at 346.2 ps, 152.1 um from its driver, split by splitbuf_1 at (171.57, 10.12)
   eco_split: _20207_/A at 332.4 ps, 95.6 um from its driver, split by splitbuf_2 at (6.93, 46.02)
   eco_split: pinbuf_9/A at 315.6 ps, 142.0 um from its driver, split by splitbuf_3 at (170.19, 9.59)
   eco_split: 3 nets split
   eco_split: splitbuf_1 legalised at (171.56, 10.53)
   eco_split: splitbuf_2 legalised at (5.29, 45.90)
   eco_split: splitbuf_3 legalised at (170.21, 9.72)

Its global route had no overflow (401 um over 6 nets). The detailed route of the six nets without wires went from 71
violations after the first pass to 24, 23, 1, 1 and 0, and needed no fallback (1,679 s). The ECO top's split found
no pin over 310 ps and saved its database unchanged.

Stage times (8 threads): top ``eco_split_extract`` 23 s, ``eco_split`` 43 s, its route 1,679 s, final 64 s, GDS 19 s;
ECO top views 21 s, extraction 26 s, repair 56 s, ECO route 1,746 s (2 nets without wires), ``eco_split_extract``
22 s, ``eco_split`` 30 s, its route 17 s (no net to route), final 62 s. The stage ``eco_reroute`` wrote the same log
name for both of its runs in a level, so the ECO top's first ECO route log was overwritten by the split's route; its
time stands in ``times.txt``. The Makefile now names the split's route log ``eco_split_reroute``.

The top's first sign-off failed on ``pending/*: nothing fails under the pending row hhm_top:electrical: remove the
row``, its electrical items all passing. The row was removed, and so was the ECO top's before its sign-off started
(its final electrical report was empty). The top was signed off again with ``--record`` in a folder of its own and
the result moved to ``build/signoff/hhm_top``; the four steps that read that folder (the top's targets, the flat
clock tree, flat timing and the top IR check) were run again with the same commands. The first logs are kept as
``build/signoff-logs/*-first.log``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - slowest input pin at SS
     - open or failed
   * - ``sketch_row``
     - SIGNOFF PASS, 28 passed
     - +7.4 / +9.6 ps
     -
     - none
   * - ``flow_cache``
     - SIGNOFF PASS, 28 passed
     - +14.9 / +9.7 ps
     -
     - none (clock-pin slew 23.0 ps at TT)
   * - ``sketch_row_eco``
     - SIGNOFF OPEN, 28 passed
     - +9.5 / +10.9 ps
     -
     - equiv: 91 of 2,073 registers undecided (the key hash, as before)
   * - ``hhm_top``
     - SIGNOFF OPEN, 28 passed
     - +15.0 / +7.5 ps
     - 306.1 ps (``wire12432/A``)
     - ir (``tool:`` row, 8.608% on VDD, 8.475% on VSS)
   * - ``hhm_top_eco``
     - SIGNOFF OPEN, 28 passed
     - +15.0 / +7.5 ps
     - 306.1 ps (``wire12432/A``)
     - ir (``tool:`` row, 8.616%); levels (the ECO row's OPEN)

.. code-block:: text

   hhm_top electrical:     slew/func/SS pass: 0 pins over; worst wire12432/A 0.3061 ns (at most 0.32)
   hhm_top electrical:     slew/func/TT pass: 0 pins over; worst wire12432/A 0.3001 ns (at most 0.32)
   hhm_top electrical:     slew/func/FF pass: 0 pins over; worst wire12432/A 0.299 ns (at most 0.32)
   hhm_top_eco electrical: slew/func/SS pass: 0 pins over; worst wire12432/A 0.3061 ns (at most 0.32)
   flat timing:            PASS setup_func_SS 7.4ps >=0ps  flat TNS 0.0 ps over 0 failing endpoints; top alone 15.0 ps
   flat timing:            PASS hold_func_FF 7.5ps >=0ps  flat TNS 0.0 ps over 0 failing endpoints; top alone 7.5 ps
   flat timing, ECO:       PASS setup_func_SS 9.6ps >=0ps  flat TNS 0.0 ps over 0 failing endpoints; top alone 15.0 ps
   clock tree:             FAIL skew_SS 113.1ps <=100ps  earliest sink statistics[19]_reg/CLK, latest u_row3/bank[11].u_scrubber.hold_live[7]_reg/CLK
   clock tree, ECO:        FAIL skew_SS 111.2ps <=100ps  earliest sink statistics[19]_reg/CLK, latest u_row3/bank[11].u_scrubber.hold_live[7]_reg/CLK

Against the run of ``5e2b591``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``5e2b591``
     - ``9a7f868``
   * - top's pins over 320 ps at SS, base / ECO top
     - 2 (346.2 ps) / 2 (346.2 ps)
     - 0 / 0 (306.1 ps at most)
   * - flat setup at SS, base / ECO design
     - +7.4 / +9.6 ps
     - +7.4 / +9.6 ps
   * - flat hold at FF, base / ECO design
     - +7.5 / +7.5 ps
     - +7.5 / +7.5 ps
   * - flat skew at SS, base / ECO design
     - 113.3 / 111.2 ps
     - 113.1 / 111.2 ps
   * - top IR check, top / with the row
     - 1.173% / 1.755% (VDD)
     - 1.173% / 1.755% (VDD)

* Every other step passed: floorplan, targets (SLVT 3.9% of the top's 24,961 final cells) and scan shift of every
  chain at all three levels, the top IR check on both designs (1.173% on VDD and 0.460% on VSS, 1.755% and 1.042%
  with the row's 0.582%), the ECO's change count (2.282%) and both hand-off view sets (32 views each).
* Mutants in this run: top 26 of 30 and 16 of 20, ECO top 26 and 17, row 27 and 19, cache 29 and 20, ECO row 28 and
  19.
* The steps' tally, with the top's second sign-off: 25 passed, 2 failed (``clock-tree`` and ``clock-tree-eco``, on the
  100 ps skew target).
* Sign-off's IR check at the top was tried again on this run's database with sign-off 1.6d, first on the final
  database of ``5e2b591`` with ``--only ir`` and then in both tops' sign-off: the same point model and figures, so
  the ``tool:`` rows stand.

.. image:: hhm_top_slowsplit_gds.png
   :alt: The top's final GDS of the run of 9a7f868, rendered by flow/scripts/render_gds.py

The picture is the top's merged GDS, drawn with ``$PYTHON_EXE flow/scripts/render_gds.py build/hhm_top/final.gds
$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp runs/hhm_top_slowsplit_gds.png``. The global route stage did not run
again, so the congestion map is that of the run of ``5e2b591`` (``hhm_top_drainturn_groute_congestion.png``).

What failed or was not run
--------------------------

* The flat skew's 100 ps target was not worked on (113.1 ps at SS).
* The ECO top's first ECO route log was overwritten (above); its time comes from ``times.txt`` and its count of nets
  without wires from its log as read while it ran.
* ``eco_split`` is a flow stage, not a check: no bad input was given to it. Its result is judged by sign-off's
  electrical check, which failed on both tops in the run of ``5e2b591`` and passes on both here.
