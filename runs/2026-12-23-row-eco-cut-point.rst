Row ECO at the count select
===========================

The aging ECO makes a counter of the previous epoch read at half its value. In ``sketch_row`` this changes one
select of the update unit: ``count = current ? added : previous ? halved : {14'd0, length}``. The first
database ECO (run record "Row ECO on the routed database") walked back from the 960 bank write-data pins and
rebuilt the write-data broadcast, because the fresh synthesis of the patched RTL maps that logic differently,
and it changed 10.1% of the row. We now patch at the cut point where the function really changes and leave
everything behind it as it was.

Method
------

The level's spec ``flow/sketch_row_eco/cut.sv`` holds two small modules. ``eco_cut_base`` gives the base
function of each cut word from the registers of the update unit, and ``eco_cut_patch`` builds each word anew
from its old value. The patch is the brief one of the RTL change: the 17-bit halved add, the 14-bit increment,
the previous-epoch compare and a select ``previous ? halved : old`` in front of every cut bit. The spec's ports
are read from the registers of the same names (``u_update.target[5]_reg`` for ``target[5]``), with the flop's
output polarity taken from its Liberty function, or from a port of the row (``rst_n``).

``eco_cones.py patch`` then works in these steps:

#. The signed-off database netlist is simulated with 16,384 patterns and the comparison's counterexamples,
   and so is the base module, with its ports driven from the registers' simulated values.
#. Each bit of a function word is looked for as a database net that carries its base function or the
   complement. A buffered or inverted copy of a match gives way to the match itself.
#. The words are cut in the order of ``eco_cut_words``. A bit is left alone where the patch keeps its value,
   or where its nets already carry the new value through the cuts taken before (simulated with those cuts in
   place).
#. Every net found by function is proved equal to the base module by ABC's ``&cec`` on the two cones.
   Anything but a proof fails the stage.
#. The patch module is mapped by Yosys with the flow's adder map and ABC speed script, with the cut's
   polarities folded in. Each of its nets reuses a database net of the same function outside the changed
   fan-out, and the rest are new cells, which take the nearest free spare of the same function within 30 um.
   Every load of a cut net moves to its new net. No cell is removed.
#. The patched netlist is proved against the ECO netlist at every endpoint that the patch touched, and against
   the start netlist at the rest, before the database is touched and again after legalisation. A
   counterexample would become a pattern and the patch would be made again.

The count select is a net of its own for only 17 of the 30 bits. For the other 13, synthesis merged the select
into its loads, the write-data select by ``half`` and the input of the count output register. These bits are
cut there instead (``update_data`` and ``count_d``, both found by function). The forwarding into the operand
registers repeats the count select in its own gates, so the inputs of ``u_update.target`` and
``u_update.other`` are a query word: they are found by name and cut only where they do not already follow the
new count.

The stage holds no coordinate, instance or net name of the row. The register and word names stand in the
level's setup and spec.

Cut
---

.. list-table::
   :header-rows: 1

   * - word
     - found
     - cut
     - unchanged
     - new through the cut
   * - ``count``
     - by function
     - 17
     - 0
     - 13
   * - ``update_data``
     - by function
     - 27
     - 4
     - 33
   * - ``count_d``
     - by function
     - 15
     - 0
     - 15
   * - ``target_d``
     - data inputs of ``target``
     - 6
     - 2
     - 24
   * - ``other_d``
     - data inputs of ``other``
     - 1
     - 2
     - 29

Of the 66 cut nets, the 59 found by function were proved equal to the base module in one ABC run over 70
register and port inputs. The report lists every cut net, for example:

.. code-block:: text

   cut 66 bits on 66 nets, 59 of them found by function and proved equal to eco_cut_base by ABC over 70 inputs
     count[10] = ~_18785_ (3 loads)
     update_data[9] = _18917_ (3 loads)
     count_d[9] = _02166_ (1 loads)

Patch and proof
---------------

The comparison of the ECO netlist with the row's synthesised netlist found the same 1,110 changed endpoints
as before (960 bank write-data pins, 30 ``cnt_value``, 30 ``target``, 30 ``other`` and 60 ``recent_data``
register inputs). Its 64 undecided key-hash endpoints of the earlier run were proved this time, so no endpoint is
left undecided.

.. code-block:: text

   endpoints 4499 same 2568 proved 821 changed 1110 undecided 0 missing 0

.. list-table::
   :header-rows: 1

   * - figure
     - walk-back patch
     - first cut-point patch
     - cut-point patch
   * - logic cells of the patch
     - 1,291
     - 284
     - 379 (66 of them select cells)
   * - spares taken
     - 99
     - 77
     - 0
   * - new cells
     - 1,192
     - 207
     - 379
   * - cells removed
     - 956
     - 0
     - 0
   * - moved pins
     - 1,229
     - 125 (on 125 cells)
     - 125 (on 125 cells)
   * - database nets reused
     - 609
     - 120
     - 60
   * - attempts to a proof
     - 2
     - 1
     - 1
   * - nets routed again
     - 2,249
     - 483
     - 505

The proof held in the first attempt, on the netlist and again on the legalised database:

.. code-block:: text

   endpoints 8891 same 7780 proved 1111 failed 0

Legalisation moved only the new cells, 400.4 um in all and 4.6 um at most. The incremental global route of the
505 changed nets ended without overflow.

Timing of the first patch
-------------------------

The first cut-point patch let every gate take the nearest spare of its function within 30 um. It routed clean,
but the repair's report on the extracted parasitics read ``slow setup wns -413.0 ps``, on 1,040 endpoints. The
worst path ran from ``u_update.length[7]_reg`` through nine gates of the halved add, seven of them spares (RVT,
the smallest drive, in the group east of the update unit), then through the old forwarding gates and three
mapped gates in front of ``u_update.other[14]_reg/D``. The register output also fed 14 loads at 205 ps of slew,
because the patch reused it directly.

We changed two things:

* A cut bit whose new value can be written ``old & one | zero`` (with ``one`` and ``zero`` the patch's values for
  an old bit of 1 and 0) gets a select cell of its own, ``AO21x2`` with the old net on ``A1``, or ``OA21x2`` for
  a net that carries the complement. The old value, which arrives late, then passes one gate. All 66 cut bits
  took this form.
* A spare is taken only within 10 um of its gate's place (``eco_spare_reach``). None was that close, so the
  patch uses new cells only. This goes against taking the spare group first, but the spares' drive and place
  cost far more than the 5% budget can spare on this path.

Repair
------

The base's ``eco`` stage stopped on the patched row with ``[ERROR GRT-0703] No segment was found in the routing
that connects to the pin position`` in the first move of its setup repair, under the incremental global route.
Dropping the 77 spare tie cells that the first patch had left without loads did not change this. The same
repair without the incremental route ran through, so the ECO level now has a repair stage of its own,
``eco_repair``. It runs the base's repair without the incremental route, keeps every buffer of the start
(``-skip_buffer_removal``), sizes only within a footprint, and locks every start cell for legalisation, so that
the frozen placement holds. The nets that it changed get their guides from a global route of the whole row.
The base levels keep their ``eco`` stage and its stamps.

On the routed cut-point patch the repair read these figures on the extracted parasitics, and ended at +1.0 ps
on its own estimate:

.. code-block:: text

   slow   setup wns    -83.6 ps  tns    -3631.2 ps  hold wns     38.1 ps
   fast   setup wns    166.4 ps  tns        0.0 ps  hold wns      9.3 ps

   [INFO RSZ-0094] Found 163 endpoints with setup violations.
       final |       0 |      55 |        4 |      0 |     4 |    +0.0% |    0.975 |    -1239.0 |        0.0 |      0 | bank\[0\].u_sram.u_macro/wdata_in[29]
   [INFO RSZ-0051] Resized 55 instances: 0 up, 0 up match, 0 down, 55 VT
   eco_repair: 9 cells added, 213 nets to route again

The log names 4 setup buffers, 2 hold buffers and 1 slew buffer among the 9 added cells. On the first
patch (at -413.0 ps) the same repair had reached +0.9 ps with 254 cells resized, 88 buffers and 12 pin swaps.

Detailed route
--------------

Both detailed routes ended without markers, and neither stopped with DRT-1231, so the fallback was not used.

.. list-table::
   :header-rows: 1

   * - route
     - nets without wires
     - pin access
     - markers after the first pass and each repair round
     - time
   * - walk-back patch (previous record)
     - 2,150
     - 6 min 39 s
     - 16,913, 2,545, 1,940, not finished
     - stopped after 56 min
   * - cut-point patch, after ``eco_patch``
     - 505
     - 6 min 55 s
     - 1,059, 247, 233, 9, 0
     - 40 min 32 s
   * - cut-point patch, after ``eco_repair``
     - 213
     - 6 min 31 s
     - 1,665, 243, 116, 2, 0
     - 41 min 22 s

Both routes found no antenna violation. The first pass over the row takes about 15 minutes however few nets
change, and a repair round about as long again, so each detailed route of this ECO costs some 40 minutes.

Timing
------

The final stage's extraction gives these figures for the ECO row, against the signed-off row:

.. list-table::
   :header-rows: 1

   * - figure
     - signed-off row
     - ECO row
   * - setup WNS at SS
     - +14.9 ps
     - -8.5 ps
   * - setup TNS at SS
     - 0
     - -79.8 ps
   * - hold WNS at SS
     - +38.1 ps
     - +37.8 ps
   * - setup WNS at FF
     - +169.5 ps
     - +166.3 ps
   * - hold WNS at FF
     - +9.3 ps
     - +5.5 ps

Setup misses at SS by 8.5 ps. The worst paths run from the ``length`` registers through the halved add of the
patch (ten gates), its select cell and the old write-data buffers to the banks' ``wdata_in`` pins:

.. code-block:: text

   Startpoint: u_update.length[3]_reg
   Endpoint: bank[10].u_sram.u_macro
     9    9.2  116.0   59.7  682.8 ^ eco_235/Y (AOI21x1_ASAP7_75t_L)
     1    2.1   19.4   31.3  816.3 ^ eco_select_723/Y (AO21x2_ASAP7_75t_L)
     6   27.2  180.3  114.9  965.6 ^ place4115/Y (BUFx2_ASAP7_75t_L)
                               -8.5   slack (VIOLATED)

The repair had closed these paths on its own estimate (+1.0 ps), and the detailed route of the 213 nets that it
changed lost the rest. A second repair round would take another 40-minute detailed route. The halved add is as
deep as the old saturating add but starts from the same registers, so the one select gate and the mapping's
buffers are what the write-data paths lose.

Change count
------------

``make check-eco-changes`` on the ECO row's ``final.def`` against the signed-off row's:

.. code-block:: text

     added                  388
     removed                  0
     resized                 49
     reconnected             78
     moved                    0
     total changed          515
     base instances      27,274
     share               1.888%
   PASS eco_share 1.888% <5%  515 of 27,274 instances of sketch_row changed

The 388 added cells are the 379 of the patch and the 9 of the repair, and the 49 resized ones are the repair's
threshold swaps of start cells. The check pairs each old net with the new net that holds most of its pins, so
where every load of a cut net moved, the old net's name goes with the loads and its driver is the cell flagged.
Of the 125 cells whose pins the patch moved, 18 are counted, and most of the other 60 reconnected cells are the
cut nets' drivers. Counting each of the 125 as well would add 107 cells, for 622 or 2.28%, still under the
limit.

Sign-off
--------

We ran the whole sign-off of the ECO row at four cores on the databases that the stages of ``aa3fdc2`` built, as ``signoff run signoff/sketch_row_eco.toml -j 4 --record``. It took 20 minutes and ended:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 347 s
           fail setup/func/SS: -0.008508 ns (at least 0), u_update.length[3]_reg/QN to bank[10].u_sram.u_macro/wdata_in[54]; 24 of 5569 endpoints miss, by 0.08075 ns in all
   ERROR equiv        5 of 6 items passed, 981 s
           error registers: 96 of 2076 registers' next states are undecided: u_hash.partial[0]_reg, u_hash.partial[10]_reg, u_hash.partial[11]_reg, u_hash.partial[12]_reg, u_hash.partial[13]_reg and 91 more
   PASS  frozen       6 of 6 items passed, 181 s
   PASS  drc          3 of 3 items passed, 1187 s
   SIGNOFF FAIL sketch_row_eco (not signed off): 26 passed; failed: equiv, slack; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check passed with no ``except`` entry, because the ECO removes and moves no start cell and adds no
flop. Placement, routing, LVS, DRC, electrical, gate simulation, bench, mutants, power and IR drop passed too.

The undecided registers are the key hash's ``u_hash.partial``, which the ECO does not touch: the ECO row keeps
the signed-off row's hash gates, and equivalence compares them with a fresh synthesis of the same RTL. The
project's own comparison proved every ``u_hash.partial`` endpoint between the two synthesised netlists, and the
patch proof holds them structurally equal to the signed-off row. The sign-off's own check is the one
that counts, and it did not decide them. A run of ``--only equiv`` with ``patience = 3`` (three times every
time-out) left 95 of them undecided after 825 s, so the setting was not kept. The item stands in
``signoff/pending``.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time at 4 threads
   * - ECO synthesis
     - 85 s
   * - ``eco_compare``
     - 606 s
   * - ``eco_patch`` (patch, both proofs, legalisation, global route)
     - 124 s
   * - ``eco_reroute`` after the patch
     - 2,432 s
   * - ``eco_extract``, ``eco_repair``
     - 30 s, 101 s
   * - ``eco_reroute`` after the repair
     - 2,482 s
   * - ``final``, GDS
     - 85 s, 8 s
   * - sign-off, whole
     - 1,190 s

The machine carried another four-thread run of the top at the same time.

Not done
--------

* Setup misses by 8.5 ps at SS on 24 write-data endpoints, so the ECO row is not signed off. It stands in
  ``signoff/pending``. A trial with ``eco_setup_margin`` at 15 ps for the ECO level (not committed, the other
  stages held with ``make -o``) repaired to +16.5 ps on its estimate with 70 threshold swaps and 15 added cells.
  Its 272 nets routed clean (2,004 markers after the first pass, none after the fourth), but the final stage read
  -10.7 ps at SS (TNS -26.4 ps, against -79.8 ps), again from ``u_update.length[3]_reg`` to ``bank[10]``. More
  margin moves the misses around without closing them. A second repair round, or a faster halved add (its inputs reach the patch through the
  registers' own output nets), would each need another 40-minute detailed route.
* Equivalence left the key hash's 96 registers undecided, as above, and it stands in ``signoff/pending``. A proof
  of them needs another engine or a hint from the hash's structure, and was not tried.
* The patch takes no spare, against the plan of using the spare group first, for the timing reason given above.
* The comparison last ran with the tool as it was before the select cells went in. The stage runs of the second
  patch held its report (``make -o``), since the tool changed in its patch step only, and the 1,110 changed
  endpoints are the same in all three runs of the comparison.
* The ECO top was not rebuilt on this row, and no hand-off view was written.

Second pass: the patch sized for its loads
------------------------------------------

The first pass (flow of ``aa3fdc2``) missed setup at SS by 8.5 ps. We looked at its worst path on the final
database, with each cell's place:

.. code-block:: text

   u_update.length[3]_reg/QN    317.7
   rebuffer9457/Y               384.5   (120.91, 54.81)   start buffers, 67 ps
   eco_59/Y   XNOR2x1           420.3   (119.18, 57.78)
   eco_53/Y   OR4x1             476.8   (118.69, 59.13)
   eco_37/Y   AO221x1           537.0   (119.18, 63.99)   7 loads
   eco_181/Y  BUFx3             623.2   (117.61, 75.87)
   eco_235/Y  AOI21x1           682.8   (115.88, 78.30)   9 loads, 116 ps slew
   eco_459/Y  AO21x1            747.7   (116.42, 79.92)   6 loads, 78 ps slew
   eco_select_723/Y AO21x2      816.3   (117.61, 81.54)
   wdata_in[54]                1104.6   slack -8.5

   u_update.target[10]_reg/QN   20 loads  15.8 fF  200.5 ps slew  148.5 ps

The nine gates of the patch take 432 ps, and only 7.5 ps of that is wire. The gates lie within 4 um across and
24 um along the update unit, so placement is not the cause. Nor is the adder a ripple. The flow's Kogge-Stone
map feeds ABC, and the carry into bit 16 of the halved add comes out of six levels (XNOR2, OR4, AO221, AO21,
BUFx3, AOI21). The delay is in the drives. ABC maps the patch without its loads (a BUFx2 driver and 3.9 fF),
so every gate is the smallest of its kind, and the repair sizes only within a footprint, which in this kit is a
threshold swap, so none of them grew. The patch also loads the update unit's registers, which are SDFHx1 and
can't grow. It took ``target[10]`` from 11 loads to 20 and its clock-to-output to 148.5 ps, on every path from
that register, the old logic's included. In the signed-off row the same write-data pin had +71.9 ps, and its
count reached the write-data buffer 100 ps before the select does now.

We changed three things:

* ``eco_patch`` sizes the patch's own cells and sets their threshold voltage, on placement estimates and before
  legalisation, with every start cell marked dont_touch (``eco_patch_setup_margin``, 30 ps). The stage now
  reports its timing as mapped (``patch_mapped``) and after legalisation (``patch``).
* ``eco_cones.py patch`` puts a buffer (``eco_input_buffer``, BUFx2) between a net of the row and its patch
  loads when the patch would add more than ``eco_input_loads`` (four). Eight nets took one, among them the
  outputs of ``target[10]``, ``target[9]`` and ``length[8]``.
* ``eco_repair`` first sizes the patch's cells freely on the extracted parasitics, with the start cells held,
  and lets them move in legalisation. The threshold swaps of the start cells follow at a margin of 10 ps
  (``eco_setup_margin``), since the route after the first pass's repair lost 9.5 ps against its estimate.

The adder map and the select cells were kept. Scratch trials on the first pass's ``patch.odb`` (placement
estimates, -62.4 ps as it stood) chose between them:

.. list-table::
   :header-rows: 1

   * - trial on the first pass's patch
     - setup WNS at SS, placement estimate
   * - as patched
     - -62.4 ps
   * - threshold swaps of the patch's cells only
     - -10.0 ps
   * - sizing and threshold swaps of the patch's cells
     - -6.6 ps
   * - the same with buffering allowed
     - -6.4 ps (15 buffers, ``target[10]`` still at 20 loads)
   * - sizing, then footprint repair of the start cells at 20 ps
     - +29.0 ps

With sizing alone the stage ended at -6.0 ps, still on ``target[10]`` with 20 loads. With the input buffers it
ended at +4.4 ps, so both went in. A re-read of the extracted parasitics after the repair was looked at as a
check on its estimate, but nets that the repair had split took wrong values from the old SPEF, so it is not used.

The second pass ran the whole ECO level from the comparison on with the flow of ``bf96ac8``. The comparison
found the same 1,110 changed endpoints, and the patch was proved in the first attempt on the netlist and on the
legalised database (``endpoints 8891 same 7780 proved 1111 failed 0``). The repair's log:

.. code-block:: text

   slow   setup wns    -31.0 ps  tns     -573.8 ps  hold wns     38.1 ps
       final |       0 |      71 |        0 |      0 |     0 |    +0.0% |  -25.723 |    -1387.3 |     -173.6 |    207 | bank\[0\].u_sram.u_macro/wdata_in[17]
   [INFO RSZ-0051] Resized 71 instances: 10 up, 0 up match, 0 down, 61 VT
       final |       0 |      30 |       10 |      0 |     0 |    +0.0% |   10.100 |    -1239.0 |        0.0 |      0 | cnt_value\[14\]_reg/D
   [INFO RSZ-0051] Resized 30 instances: 10 up, 0 up match, 0 down, 20 VT
   eco_repair: 15 cells added, 312 nets to route again

The first call of the setup repair sized the patch's cells (71, 10 of them up), and the second swapped 20 start
cells and added 10 buffers. OpenROAD's count of upsized cells runs on across the two calls.

The worst paths now start in the old logic of the count and pass the select on its old input. The halved add no
longer limits. A report on the final database gives the pin of the first pass's worst path, ``bank[10]``
``wdata_in[54]``, +33.3 ps, with its select's output at 774.4 ps against 816.3 ps. The worst path of the final stage:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: cnt_value[27]_reg
     4    5.7   35.3   63.5  981.7 v eco_387/Y (OR3x2_ASAP7_75t_SL)
     1    2.0   19.4   30.2 1069.0 ^ eco_select_501/Y (OA21x2_ASAP7_75t_SL)
                                6.4   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (``aa3fdc2``)
     - second pass (``bf96ac8``)
   * - patch stage, as mapped and after sizing
     - not reported
     - -51.0 ps, +4.4 ps
   * - repair, extracted parasitics before it
     - -83.6 ps
     - -31.0 ps
   * - repair, its own estimate at the end
     - +1.0 ps
     - +10.1 ps
   * - setup WNS at SS, final stage
     - -8.5 ps
     - +6.4 ps
   * - setup TNS at SS
     - -79.8 ps
     - 0
   * - hold WNS at SS
     - +37.8 ps
     - +39.4 ps
   * - setup WNS at FF
     - +166.3 ps
     - +166.6 ps
   * - hold WNS at FF
     - +5.5 ps
     - +5.5 ps
   * - cells of the patch
     - 379
     - 387 (8 input buffers)
   * - cells added by the repair
     - 9
     - 15
   * - nets routed again, after the patch and after the repair
     - 505, 213
     - 513, 312
   * - markers after the first pass, second route
     - 1,665
     - 1,276 (then 192, 99, 0)
   * - detailed routes
     - 2,432 s, 2,482 s
     - 2,326 s, 2,397 s
   * - change count
     - 515 (1.888%)
     - 507 (1.859%)

Both detailed routes ended without markers or antenna violations. The first one read 996 markers after its
first pass; its later counts were not kept, because the second route writes the same log. ``make
check-eco-changes`` on the new ``final.def``:

.. code-block:: text

     added                  402
     removed                  0
     resized                 20
     reconnected             85
     total changed          507
   PASS eco_share 1.859% <5%  507 of 27,274 instances of sketch_row changed

The 402 added cells are the 387 of the patch and the 15 of the repair. The 20 resized ones are the repair's
threshold swaps of start cells, so the sizing of the patch's cells held every start cell as intended. The unit
tests of the netlist tool pass (10, one of them new for the input buffers).

Sign-off of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the whole sign-off (1.6d) on the databases of ``bf96ac8`` as ``signoff run signoff/sketch_row_eco.toml -j
4``. It took 22 minutes and ended:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 405 s
           fail pending/*: nothing fails under the pending row sketch_row_eco:slack: remove the row
   OPEN  equiv        5 of 6 items passed, 941 s
           error registers: 96 of 2076 registers' next states are undecided: u_hash.partial[0]_reg, ...
   PASS  frozen       6 of 6 items passed, 201 s
   SIGNOFF FAIL sketch_row_eco (not signed off): 27 passed; failed: slack; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults

Every timing item passed, and slack failed only on its pending row. With the row removed, ``--only slack`` passed
36 of 36 items in 153 s, so the whole sign-off of this database would end open on equiv alone.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - first pass (``aa3fdc2``)
     - second pass (``bf96ac8``)
   * - setup at SS (func)
     - -8.5 ps, 24 of 5,569 endpoints
     - +3.4 ps, ``rst_n`` to ``cnt_value[27]_reg/D``
   * - hold at SS
     - +37.8 ps
     - +39.4 ps
   * - setup at FF
     - +166.3 ps
     - +166.8 ps
   * - hold at FF
     - +5.5 ps
     - +5.5 ps
   * - cells added, removed, resized, moved
     - 388, 0, 49, 0
     - 402, 0, 20, 0
   * - nets rerouted
     - not noted
     - 705
   * - verdict
     - FAIL on slack and equiv
     - FAIL on the pending row only, open on equiv

Sign-off reads setup 3.0 ps worse than the final stage (+3.4 against +6.4 ps), where the first pass read the
same figure in both. Placement, routing, LVS, DRC, electrical, gate simulation, bench, mutants, power and IR
drop passed too, and so did the frozen check (ports, pins, pin order, outline, placement and clock tree, 0
changes each).

Equivalence of the key hash
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's equivalence compares the final netlist with a fresh synthesis of the patched RTL, and the key hash's
``u_hash.partial`` registers stay undecided with sign-off 1.6d as with the version before:

.. list-table::
   :header-rows: 1

   * - run
     - database
     - undecided registers
     - time
   * - ``--only equiv``, default patience
     - first pass (``aa3fdc2``)
     - 96 of 2,076
     - 637 s
   * - ``--only equiv``, ``patience = 10``
     - first pass (``aa3fdc2``)
     - 95 of 2,076
     - 802 s
   * - whole sign-off, default patience
     - second pass (``bf96ac8``)
     - 96 of 2,076
     - 941 s

The patience of 10 was a scratch setting in the level's configuration, taken out again after the run and not
committed. Patience moved one register out of 96, as three did before, so it does not settle them. The ABC
command in the check's folder named the same conflict limit (``&sat -C 50000``) in both runs. Both runs at the
default patience left the same 96 registers, and the one that ``patience = 10`` decided was
``u_hash.partial[42]_reg``. The item stays in ``signoff/pending`` with these figures.

Still open
~~~~~~~~~~

* Equivalence of the 96 key-hash registers, as above. A proof of them needs another engine or a hint from the
  hash's structure, and was not tried.
* Setup at SS meets by 3.4 ps at sign-off. The worst paths run from the old count logic through a select's old
  input, and from ``rst_n`` through the patch into ``cnt_value``, so the next margin would come from the start
  cells on those paths, which the ECO may only swap in threshold.
* The first detailed route's marker counts after its first pass (996) were kept, the later ones were not.
* The comparison ran with a level setup that did not yet hold ``eco_setup_margin``. It reads no repair setting,
  and the make run did not evaluate its stamp again, so a later ``make`` will run it once more.
* The patch still takes no spare, and the ECO top and hand-off views were not rebuilt on this row.
