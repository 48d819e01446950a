Stash slot at the epoch turn, row keys after four advances, the APB reset register and IR at SS: a run of 222d42f
===================================================================================================================

Three faults of the RTL and one eased limit were mended after release 1.0, so every level was laid out and signed
off again. This record gives each cause and fix, the tests that show them, and one layout and sign-off of
``222d42f`` from a fresh clone with an empty build folder. The core reset's placement beside the rows and the scan
stitch that keeps a domain's run off a synchroniser's first stage, which the run of ``7ba7c2d`` had on a branch
(run record "Core reset beside the rows, chains off synchronisers and the query key's gates: a run of 7ba7c2d"),
were written again on the main line for this run, since that branch is not in this repository.

Stash slot freed at the epoch turn
----------------------------------

When a stash entry dies at the edge at which its drain reads its two slots (edge E), the invalidation clears its
valid bit, while the drain's stages went on. The free-slot search looks only at the valid bits, so a promotion
claimed the slot at E + 1. At E + 2 the decide edge cleared the slot's valid bit again, which lost the promotion,
and read the tag and session that the promotion had just written, so the drain wrote the dead entry back live with
the new flow's session.

Fix (``rtl/cache_stash.sv``): a drain whose entry is invalidated at its read edge, or at the edge after it, leaves
the drain stages at that edge (``stage_read``, ``stage_decide``, ``drain_reading``, ``drain_active`` masked with the
invalidation), so it writes nothing and the slot is free for the next promotion at once. The cycle model of the cache
follows the same rule.

Tests (``flow_cache`` run ``reuse``, top run ``stash`` phase "stash slot at the turn"). On the RTL before the fix:

.. code-block:: text

   reuse, round 'S2 read+0 new':  hit found 0 current 0 session 0, expected found 1 current 0 session 40
                                  hit found 1 current 0 session 40, expected found 0
   reuse, round 'S0 read-1 own':  hit found 0 ..., expected found 1 current 0 session 22
   stash (top):                   descriptor handle 19b1 of flow 166 ... was not mirrored
                                  handle 19bb of flow 163 ... was mirrored, expected none, mir_data 0a65c90619bb

Both pass on ``222d42f``. Removing the read-edge masks or the ``drain_active`` mask by hand is caught by ``reuse``.
The ``stage_decide`` mask changes no output once ``drain_active`` is masked, so a mutant drawn there is equivalent.

Row keys after four advances without an op
------------------------------------------

The key switch compared the op's 2-bit epoch with that of the active key, which are equal again after four advances
(or any multiple of four) without an op, so the shadow keys stayed out for a whole epoch. After a core reset the
active keys are zero, and a host that enables traffic after a multiple of four advances gets an epoch in which every
flow hashes to counter 0 of bank 0.

Fix (``rtl/sketch_row.sv``): a flag is set at each change of ``ep_epoch`` and cleared at the switch, and the first op
while it is set, or in the cycle of the change itself, takes the switch. The switch edge and its timing are as
before. The row's cycle model follows it; the top's reference model already counts absolute epochs.

Tests (``sketch_row`` run ``switch``, ``ep_epoch`` changed 1, 2, 3, 4, 5 and 8 times without an op; top run ``keys``,
phases "switch after N advances"). On the RTL before the fix every 4 and 8 round fails:

.. code-block:: text

   switch: phase '4 changes delay 1' cycle 981: cnt_value 1000, expected 1300
   keys (top): read of 0d0 returned 000003e8, expected 00000514

APB reset assertion
-------------------

The APB slave used the synchronised ``presetn``, whose assertion is asynchronous, as the synchronous reset of its
state and request and in the hold registers' load condition. Flops that see the reset at different arrival times
could disagree at one edge: ``request`` rose while the hold registers kept the previous access, and the core
performed that access again.

Fix (``rtl/apb_slave.sv``): a register ``running`` samples the synchronised reset at every ``pclk`` edge, and the
pickup (state and request) and the hold registers' load take the reset from it alone, so an access reaches the core
with its own address and data or not at all. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` still clear at the
first edge that sees the reset. The pickup boundary moves by one ``pclk`` edge (interface, "APB reset alone"). The
core side needs no such register: the register file's response registers have no reset and load from a register of
their own domain, a core reset clears every register that an access could have written, and the APB side ends the
access by ``STATUS.ready`` (interface, "Core reset alone"). A simulation
cannot show the race, so the structure stands in for a failing test. The bench's pickup model follows the new
boundary, and run ``apb_reset`` now reads ``STAT_DESCRIPTORS`` as the first access after the release, which the old
model counts 10 too few (the design reads 229, the old model 219).

IR drop at the slow corner
--------------------------

The locked limits now set the power corner to SS on every level, so sign-off judges static IR at 0.63 V. The top's
own IR check (``checks/top_ir``) and its grid estimate take 0.63 V as well (they took 0.7 V). The placement stage's
early IR run already took the slow corner.

Core reset placement and scan stitch
------------------------------------

Both were written again from the run record of ``7ba7c2d``. ``place_core_reset`` (``flow/hhm_top/gplace.tcl``) walks
back from the rows' reset net through signal nets to the synchroniser's two registers, leaving port buffers and other
registers, and places that cone (three output buffers, the inverter, the test-mode OA21 and NAND, both stages, the
inverter between them and three ties) at the centre of the four rows' reset pins, (173.94, 112.32) um, with a
``BUFx16f`` and a net of its own for each partition's ``rst_n``. A first form took the supply pins for port inputs and
found no stage; it stopped the global placement stage with an error and was mended before the run went on.
``scan_segment_end`` (``flow/lib/scan.tcl``) ends a domain's run on its last flop that is not a synchroniser's first
stage.

At the place stage (SS, ideal clocks, the run's database) the rows' reset inputs read +390.5 to +394.8 ps and the
cache's +178.2 ps. Sign-off's crossings check passed (8 of 8).

The run
-------

A fresh clone of ``3812f5a`` with an empty build folder built both partitions (14:18 to 15:06). The clone was then
brought to the later commits, which changed only the top's placement script, tests, models and documents, and the
top, the ECO row and the ECO top were laid out in that folder, each stage rerunning only where its inputs' content
changed (the partitions did not rerun). The sign-off steps are those of ``checks/signoff.sh`` with
``SIGNOFF_FLAGS=--record``, started by hand at the tree of ``222d42f``: the partitions' and the ECO row's sign-off
beside the top's layout, the top's sign-off with 13 cores, then the own checks, and the ECO top's sign-off and checks
after its layout. The ECO row's first sign-off read ECO sources copied before the tests landed and failed its bench on
the missing ``switch`` case; the sources were copied again and its sign-off run again (the second is counted).

Top stage times (8 threads): synthesis 25 s, floorplan 18 s, global placement 129 s, placement 62 s, clock tree
160 s, global route with repair 1,327 s, detailed route 2,913 s (0 violations), ECO extraction 35 s, ECO repair 98 s
(68 cells, 120 nets to route again), ECO route 3,374 s (8 violations held from about the 40th iteration, then 0),
final 88 s.

.. list-table::
   :header-rows: 1

   * - stage (top)
     - setup WNS at SS
     - hold WNS at FF
   * - place
     - +0.7 ps
     - (before the tree)
   * - clock tree, after repair
     - +5.0 ps
     - +14.8 ps
   * - global route, before and after repair
     - -289.3 ps, then -11.3 ps (query key write data to the key registers)
     - +10.6 ps
   * - ECO repair on the extracted route
     - +28.3 ps
     - +8.0 ps
   * - sign-off
     - +28.3 ps
     - +10.3 ps

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - IR at SS
     - open or failed
   * - ``sketch_row``
     - SIGNOFF PASS, 27 passed
     - +7.4 / +9.6 ps
     - 0.582%
     - none
   * - ``flow_cache``
     - SIGNOFF FAIL, 26 passed
     - +25.1 / +10.4 ps
     - 0.404%
     - clocks: clock-pin slew 67.52 ps at TT on 7 of 2,847 pins (at most 60)
   * - ``sketch_row_eco``
     - SIGNOFF OPEN, 27 passed
     - +9.5 / +10.9 ps
     - 0.582%
     - equiv: 91 of 2,073 registers undecided (the key hash, as before)
   * - ``hhm_top``
     - SIGNOFF FAIL, 24 passed
     - +28.3 / +10.3 ps
     - 8.609% (``tool:`` row)
     - ir and electrical open; drc failed on the stale pending row (no marker); levels failed on the cache
   * - ``hhm_top_eco``
     - SIGNOFF FAIL, 26 passed
     - +28.3 / +10.7 ps
     - 8.616% (``tool:`` row)
     - ir open, electrical open (``wire10219/A`` 457.8 ps, the other slew taken by its repair); levels failed on the
       cache and the ECO row

.. code-block:: text

   hhm_top electrical: fail slew/func/SS: 2 pins over; worst wire10219/A 0.4578 ns (at most 0.32), wire11689/A 0.3318 ns
   hhm_top drc:        fail pending/*: nothing fails under the pending row hhm_top:drc: remove the row
   flow_cache clocks:  fail slew/func/TT: 67.52 ps (at most 60), u_stash.index1[6][0]_reg/CLK; 7 of 2847 pins over

The steps' tally, in the order of ``checks/signoff.sh``: 21 passed, 6 failed (``signoff-flow_cache``,
``signoff-hhm_top``, ``signoff-hhm_top_eco``, ``clock-tree``, ``clock-tree-eco``, ``handoff-eco``). The figures of
every level are in ``runs/signoff.csv`` (``--record``).

Own checks: floorplan and scan (every level), targets (open on the row's utilization and the top's two IR rows from
sign-off's figure), scan shift of every chain, the ECO's change count (2.282% of the row's instances) and the base
hand-off (32 views) pass. Flat timing passes on every mode and corner (setup +7.4 ps at SS, hold +9.6 ps at FF; the
release run missed setup by 15.8 ps at SS). The top IR check passes at 0.63 V: 1.183% on VDD and 0.460% on VSS, 1.765%
and 1.042% with the row. The flat clock tree misses its skew, 319.6 ps at SS and 206.9 ps at FF: the reset
synchroniser's two registers, now in the middle channel, are clocked at 160.0 ps at SS by a short branch, while every
other sink arrives from 360.5 to 479.6 ps. On the ECO design flat timing passes (setup +9.6 ps at SS, hold +10.4 ps at
FF), the top IR check passes with the ECO row (1.183% and 0.460%, 1.765% and 1.042% with the row), and the flat clock
tree misses as the base (318.5 ps at SS).

.. image:: hhm_top_repairs_gds.png
   :alt: The top's final GDS of the run of 222d42f, rendered by flow/scripts/render_gds.py

The picture is the top's merged GDS of the run, drawn with ``$PYTHON_EXE flow/scripts/render_gds.py
build/hhm_top/final.gds $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp runs/hhm_top_repairs_gds.png``.

The cache's clock-pin slew
--------------------------

The cache passed this check in release 1.0. In this run the clock gate of stash entry 6's ``index1`` bits, an
``ICGx8DC`` at (39.3, 94.5) um, drives its 9 registers at x = 4.7 to 25.6 um over its own wire, the farthest 43.7 um
away. The clock-tree stage splits and moves only gates with more than 16 registers, so a smaller gate stays where
placement pulled it, towards its enable logic. A trial in a separate build of the cache moved every gate farther than
25 um from one of its registers to the centre of its registers (12 gates moved): the worst slew became 96.4 ps at
``u_stash.moves[7][1]_reg``, whose gate's 12 registers spread over 33 by 26 um, and a V1.S.2 marker appeared. The trial
was not taken. Holding each gate's registers within a span as well (the top's ``cts_sink_span``) is the next step, and
it needs the top laid out again on the new cache.

What was not run
----------------

The ECO's hand-off views: ``make handoff-eco`` started while the ECO top's layout was still running in the same
folder, began to redo the ECO top's last stages and was stopped. Nothing else of ``checks/signoff.sh`` was left out.
