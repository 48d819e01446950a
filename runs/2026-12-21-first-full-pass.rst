First full pass
===============

Every level from the scan netlist to GDS, then ``signoff run`` whole on each partition, at 4 threads a run. The
RTL is that of ``b45ee7a`` (the cache's drain fix), the flow that of ``748d276`` and ``b08ea90``. The partitions
were built first, the top from their routed abstracts. The top's first run read an abstract of the cache written
from its global route, while the cache was still in detailed routing; it was placed again once the routed views
existed.

Scan
----

Every flop except the two stages of each reset synchroniser is an SDFH, swapped in before global placement and
stitched by location after it (``build/LEVEL/reports/scan_chains.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - lengths
     - lock-up latches
   * - ``sketch_row``
     - 2
     - 1,041 and 1,041
     - none (one clock)
   * - ``flow_cache``
     - 2
     - 1,424 and 1,423
     - none
   * - ``hhm_top``
     - 2 own, 10 through the partitions
     - 1,773 and 1,773
     - 2 (chain 11 enters and leaves the APB domain)

The shift simulation (``make check-scan-shift``) passes both chains of each partition on their placed netlists.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - stage
     - ``sketch_row`` SS setup / FF hold (ps)
     - ``flow_cache`` SS setup / FF hold (ps)
   * - placement with scan
     - +17.9 / -1.9 (ideal clocks)
     - +59.7 / -12.0 (ideal clocks)
   * - clock tree and repair
     - -14.2 / +14.3
     - +38.2 / +13.2
   * - global route
     - -11.7 / +9.4
     - +1.4 / +11.0
   * - final, extracted
     - -11.8 / +5.8
     - -9.4 / +8.5

Global routing had no overflow on either partition (M2 to M6 signals, 29.9% and 40.2% of the resources used).
``sketch_row_groute_congestion.png`` beside this record shows the row's map: the band between the strips, where
the update unit and the read multiplexers sit, runs hottest. Detailed routing ended with no violation in the
router's report after 57 minutes (row) and 67 minutes (cache) with four threads on a loaded machine.

Sign-off of the partitions
--------------------------

Both whole runs ended in ``SIGNOFF FAIL``, most of it from rows of ``signoff/pending`` that nothing fails under any
more, which have been removed. What remains open is listed there with its figure:

.. list-table::
   :header-rows: 1

   * - check
     - ``sketch_row``
     - ``flow_cache``
   * - slack
     - -19.4 ps at SS, 42 endpoints (``op_key`` pins to the hash's second stage)
     - -9.4 ps at SS, 5 endpoints
   * - clocks
     - port skew 58.6 ps (at most 47.2 ps)
     - passes
   * - electrical
     - slews up to 444 ps on the split clock gates' SE pins
     - slews up to 399 ps on clock-gate SE pins
   * - drc
     - 2 of V1.S.2 (V1 corner spacing)
     - passes
   * - rtl
     - passes
     - 62 registers of the epoch delay line differ over random cycles, not analysed yet
   * - gatesim
     - failed at reset cycle 1 until the benches started ``clk`` at a known value, then passes
     - passes

A second whole run of each, after the stale rows left ``signoff/pending`` and the benches' clock start was fixed,
wrote the figures to ``runs/signoff.csv`` with ``--record``. Every check of both partitions then passes, or is open
with its row, apart from the record check, which fails only on its own pending row in that run (removed since)::

   SIGNOFF FAIL sketch_row (not signed off): 23 passed; failed: record; open: drc, slack, clocks, electrical
   SIGNOFF FAIL flow_cache (not signed off): 24 passed; failed: record; open: rtl, slack, electrical

Power at the workload (TT): 152.6 mW for a row (141.4 mW of it the 16 SRAMs at their stated figure), 86.4 mW for
the cache. Static IR drop from sign-off's own analysis: 0.62% in the row and 0.34% in the cache, under the 1%
share. Mean insertion delay at the registers, as sign-off reports it: 226 ps (row) and 204 ps (cache).

Not run yet: the flat timing and flat clock-tree checks (they need the top's sign-off run), the sign-off of the
top, and an ECO round on the routed partitions for the slack, skew and slew misses.

Top
---

The top was synthesised again with scan and placed on the new outline (449.28 x 224.64 um, channels of 11.52 um)
with the routed row's views and, in its first run, a cache view from the cache's global route. After detailed
placement it stood at -1.0 ps (SS), the placement goal met with scan, the new outline and the routed views::

   slow   setup wns     -1.0 ps  tns       -1.0 ps  hold wns     11.5 ps
   fast   setup wns    210.8 ps  tns        0.0 ps  hold wns     -1.2 ps

After the clock tree it fell to -239.5 ps (TNS -4.67 ns), for three reasons read from the paths:

* The partitions' scan ports: ``u_row0`` to ``scan_out[1]`` (-239.5 ps) and ``scan_in[0..1]`` into ``u_row0``. The
  rows' scan pins are on their north edges and the top's scan ports on the south edge, so each path crosses the die
  in one cycle against the 40% port budget of the functional mode.
* The query key's local reset register drives 296 key words and ten clock gates along the west channel (-120 ps).
* The tree itself: the partitions' clock pins balance at 431 to 441 ps with the top's registers, but the west
  input cluster is clocked up to 686 ps and the query key's read word at 338 ps, 364 ps of setup skew, so the
  tree does not yet reach the west channel early enough.

Global routing of the top did not converge. The stage's router (100 congestion iterations) was still working against
overflow after 35 minutes and was stopped. A probe on the same clock-tree database with five iterations a round and
congestion allowed finished in 15 minutes with a total overflow of 214,953::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        901535   466461     51.74%          12 /  2 / 108766
   M3       1131431   410153     36.25%           1 /  9 / 74549
   M4        858722   303447     35.34%           6 /  1 / 13159
   M5        822724   116785     14.19%           1 /  6 / 9685
   M6        527988   115389     21.85%           5 /  1 / 7046
   M7        537243    24090      4.48%           1 /  6 / 1748

Of the 20,000 congested cells that its report lists, the most overflow lies at the west channel's mouth (x under
50 um, y 75 to 150 um), where the west input cluster now holds about 2,100 cells and 375 registers within 17 um of
the middle channel, and along the middle channel and the outer channels beside ``u_row1`` and ``u_row3`` (x 200
to 350 um), where the horizontal buses to the east rows and the cache have only M2, M4 and M6. So the top has no
detailed route, GDS or sign-off run in this pass, and review findings 6 and 7 stay open on this evidence. The next
pass spreads the west cluster along the west channel, places each partition's scan ports beside its own pins, and
raises the top's own clock tree at the west channel before global routing is tried again.
