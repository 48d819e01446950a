Batumi-HHM interface
====================

The block has two clock domains. The descriptor input, the mirror request output and the credit input run on ``clk``
(``core_clk``, 0.943 ns), and the APB slave runs on ``pclk`` (``apb_clk``, 10 ns), asynchronous to it. Cycle numbers
below count ``core_clk`` cycles, with cycle 0 the cycle in which ``desc_valid`` is high at the pin. The function, the
pipeline and the memories are described in the specification ("Batumi-HHM specification").

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 12 48

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``desc_valid``
     - in
     - 1
     - clk
     - a descriptor is on ``desc_data`` in this cycle
   * - ``desc_data``
     - in
     - 336
     - clk
     - descriptor
   * - ``mir_valid``
     - out
     - 1
     - clk
     - mirror request, registered
   * - ``mir_data``
     - out
     - 48
     - clk
     - mirror request word, registered, 0 when ``mir_valid`` is low
   * - ``mir_credit``
     - in
     - 1
     - clk
     - one credit for every cycle in which it is high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data, 0 unless the access ends with a read without error
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - error, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode for scan, bypasses the reset synchronisers and opens the clock gates. The function is specified
       with ``test_mode`` 0. With every clock gate open, registers behind a gate load in every cycle.
   * - ``scan_in``
     - in
     - 12
     - shift
     - chain inputs: 2r and 2r + 1 for row ``r``, 8 and 9 for the cache, 10 and 11 for the top
   * - ``scan_out``
     - out
     - 12
     - shift
     - chain outputs in the same order, driven once the flow has inserted the chains

Descriptor
~~~~~~~~~~

``desc_valid`` qualifies ``desc_data`` in the same cycle. There is no backpressure. A descriptor is taken (counted,
looked up and possibly mirrored) when ``desc_valid`` is 1, ``CTRL.enable`` is 1 and ``STATUS.ready`` is 1 in that
cycle. Otherwise it is ignored entirely and counts in no statistic.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [127:0]
     - source address (IPv4 carried IPv6 mapped)
   * - [255:128]
     - destination address
   * - [271:256]
     - source port
   * - [287:272]
     - destination port
   * - [295:288]
     - protocol
   * - [311:296]
     - packet length in bytes
   * - [327:312]
     - packet handle
   * - [335:328]
     - ingress port

The flow key is ``desc_data[295:0]``.

Mirror request
~~~~~~~~~~~~~~

``mir_valid`` is high for one cycle per request, in cycle 8 of the descriptor that caused it. ``mir_data`` is 0 in
every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [47:34]
     - truncation length of the session (``SESSION.truncation``)
   * - [33:24]
     - destination of the session (``SESSION.destination``)
   * - [23:16]
     - ingress port of the descriptor
   * - [15:0]
     - handle of the descriptor

Credits
~~~~~~~

The credit count is 8 bits and 0 after a core reset. Every cycle in which ``mir_credit`` is high gives one credit,
and every mirror request takes one. The pin is registered before it is counted. With ``p(t)`` the value of
``mir_credit`` at the pin in cycle t - 1 and ``c(t)`` the count in cycle t:

* a mirror request decided in cycle t is issued if ``c(t) + p(t) > 0``
* ``c(t + 1) = min(255, c(t) + p(t)) - take(t)``, where ``take(t)`` is 1 if a request was issued in cycle t

A pulse in cycle N can therefore be spent by a request decided in cycle N + 1 (``mir_valid`` in N + 2). A pulse in
cycle N - 1 and a request in cycle N leave the count unchanged. A pulse that arrives while the count is 255 is lost.
``CREDITS`` shows ``c(t)``, without a pulse of the cycle before. Pulses count from the first cycle in which the
synchronised core reset is released (the third cycle with ``rst_n`` high at the pin), long before ``STATUS.ready``
rises.

Partition ports
---------------

Every partition registers its inputs at the pins and drives registered outputs. The cycles in the tables are top
cycles of the op.

sketch_row
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, driven by the top's synchronised core reset
   * - ``op_valid``
     - in
     - 1
     - an op is at the pins (cycle 1)
   * - ``op_query``
     - in
     - 1
     - the op is a query, which reads the counter and writes nothing
   * - ``op_key``
     - in
     - 296
     - flow key
   * - ``op_length``
     - in
     - 16
     - packet length in bytes
   * - ``op_epoch``
     - in
     - 2
     - epoch stamped on the op in cycle 0
   * - ``cnt_valid``
     - out
     - 1
     - high exactly 5 cycles after ``op_valid`` (cycle 6)
   * - ``cnt_value``
     - out
     - 30
     - updated count (for a query the current count), 0 when ``cnt_valid`` is low
   * - ``cfg_valid``
     - in
     - 1
     - write strobe for one word of this row's shadow key
   * - ``cfg_addr``
     - in
     - 4
     - key word 0 to 9
   * - ``cfg_wdata``
     - in
     - 32
     - key word data
   * - ``cfg_rdata``
     - out
     - 32
     - shadow key word at ``cfg_addr``, two cycles after ``cfg_addr`` (the row registers the address first), unused
       bits 0
   * - ``ep_epoch``
     - in
     - 2
     - current epoch, the top's epoch delayed by one register
   * - ``ep_swept``
     - out
     - 1
     - every word of every bank swept since ``ep_epoch`` last changed
   * - ``ep_ready``
     - out
     - 1
     - initialisation sweep done, stays 1 until reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the row's two chains

flow_cache
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 70

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - as for the row
   * - ``lk_valid``
     - in
     - 1
     - a lookup is at the pins (cycle 1)
   * - ``lk_query``
     - in
     - 1
     - the lookup belongs to a query, which the top never promotes (the cache treats it as any lookup)
   * - ``lk_key``
     - in
     - 296
     - flow key
   * - ``lk_epoch``
     - in
     - 2
     - epoch stamped on the op
   * - ``hit_valid``
     - out
     - 1
     - high exactly 5 cycles after ``lk_valid`` (cycle 6), all ``hit_`` outputs 0 without a lookup
   * - ``hit_found``
     - out
     - 1
     - a live entry with the digest was found (tag equal to the op's epoch or the one before)
   * - ``hit_current``
     - out
     - 1
     - the chosen entry's tag equals the op's epoch, 0 when nothing was found
   * - ``hit_session``
     - out
     - 6
     - the chosen entry's session, 0 when nothing was found
   * - ``pr_valid``
     - in
     - 1
     - promote the lookup whose ``lk_valid`` was at the pins 8 cycles earlier (cycle 9)
   * - ``pr_session``
     - in
     - 6
     - session for the new entry
   * - ``pr_drop``
     - out
     - 1
     - one-cycle pulse in cycle 11 when that promotion was dropped because fewer than two stash slots were free
   * - ``ep_epoch``
     - in
     - 2
     - as for the row
   * - ``ep_swept``
     - out
     - 1
     - every slot of both tables swept since ``ep_epoch`` last changed, raised at the edge at which the sweep reads
       the last slot of both tables
   * - ``ep_ready``
     - out
     - 1
     - initialisation sweep done
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the cache's two chains

The cache keeps the digest, both indices and the epoch of every lookup in a delay line, so a promotion carries
only ``pr_valid`` and ``pr_session``. The top never raises ``pr_valid`` for a query.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Unused bits read 0 and are ignored on a write. A write to a
read-only register ends without error and changes nothing, and the write-only registers read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 14 38

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4848_4D01
     - [31:0] identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] enable
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0005
     - [0] ready, [1] advance_pending, [2] all_swept, [5:4] epoch
   * - 0x00C
     - ``EPOCH_CMD``
     - WO
     - 0
     - [0] write 1 to request an advance
   * - 0x010
     - ``EPOCH_INTERVAL``
     - RW
     - 0
     - [31:0] cycles between advances, 0 turns the timer off
   * - 0x014
     - ``THRESHOLD``
     - RW
     - 0x3FFF_FFFF
     - [29:0] bytes
   * - 0x018
     - ``PROMO_SESSION``
     - RW
     - 0
     - [5:0] session given to promoted flows
   * - 0x01C
     - ``QUERY_WAIT``
     - RW
     - 0x400
     - [15:0] cycles a query may wait for a free cycle
   * - 0x020
     - ``CREDITS``
     - RO
     - 0
     - [7:0] credit count
   * - 0x040
     - ``STAT_DESCRIPTORS``
     - RO
     - 0
     - [31:0] descriptors taken
   * - 0x044
     - ``STAT_PROMOTIONS``
     - RO
     - 0
     - [31:0] promotions issued (``pr_valid``)
   * - 0x048
     - ``STAT_PROMOTION_DROPS``
     - RO
     - 0
     - [31:0] promotions dropped (``pr_drop``)
   * - 0x04C
     - ``STAT_HITS``
     - RO
     - 0
     - [31:0] descriptors whose lookup found a live entry
   * - 0x050
     - ``STAT_MIRRORS``
     - RO
     - 0
     - [31:0] mirror requests issued
   * - 0x054
     - ``STAT_CREDIT_DROPS``
     - RO
     - 0
     - [31:0] requests lost for want of a credit
   * - 0x080 + 4w
     - ``QUERY_KEY`` w (w = 0..9)
     - RW
     - 0
     - [31:0] query key bits [32w+31:32w], word 9 holds key bits [295:288] in [7:0]
   * - 0x0C0
     - ``QUERY_CMD``
     - WO
     - 0
     - any write starts a query
   * - 0x0C4
     - ``QUERY_STATUS``
     - RO
     - 0
     - [0] busy, [1] done, [2] timeout, [3] found, [4] current, [13:8] session
   * - 0x0C8
     - ``QUERY_MIN``
     - RO
     - 0
     - [29:0] minimum of the four counts
   * - 0x0D0 + 4r
     - ``QUERY_COUNT`` r (r = 0..3)
     - RO
     - 0
     - [29:0] count of row r
   * - 0x100 + 0x40r + 4w
     - ``KEY`` r w (r = 0..3, w = 0..9)
     - RW
     - 0
     - [31:0] shadow key bits [32w+31:32w] of row r, word 9 holds K[306:288] in [18:0]
   * - 0x400 + 4s
     - ``SESSION`` s (s = 0..63)
     - RW
     - 0
     - [31] enable, [23:14] destination, [13:0] truncation length

All registers live in the core domain and are reset by the core reset only. The following addresses are
unmapped: 0x024 to 0x03C, 0x058 to 0x07C, 0x0A8 to 0x0BC, 0x0CC, 0x0E0 to 0x0FC, words 10 to 15 of each row's key
(0x128 to 0x13C, 0x168 to 0x17C, 0x1A8 to 0x1BC, 0x1E8 to 0x1FC), 0x200 to 0x3FC and 0x500 to 0xFFC.

Field notes:

* ``STATUS.ready`` is 1 once the core is out of reset and every partition has finished its initialisation sweep.
  While it is 0 every access ends with ``pslverr``, so a successful read of ``STATUS`` always returns ready = 1.
  Software waits for a read without error. The reset value in the table is the first value that can be read after a
  core reset (ready, all swept, epoch 0).
* ``STATUS.all_swept`` is the AND of the five ``ep_swept``, registered, so it is one cycle behind the partition
  pins. ``STATUS.epoch`` is the epoch register, the value stamped on a descriptor of the same cycle.
* ``STATUS.advance_pending`` is 1 from the cycle after a request that could not be performed at once until the cycle
  after the advance.
* ``KEY`` reads return the shadow key. The active key of a row is not readable.
* ``SESSION`` bits [30:24] read 0. ``QUERY_KEY`` word 9 keeps bits [7:0] only.
* With the reset keys (all zero) every flow hashes to counter 0 of bank 0 in every row, so keys must be programmed
  before the counts mean anything.

Register timing
~~~~~~~~~~~~~~~

The core takes a request in the cycle after its synchroniser shows it and decodes it in the next cycle, W, which
starts at the third core clock edge after the ``pclk`` edge that picks the access up. A write
is performed in W, and the register holds the new value from W + 1. A read samples the registers in W + 1, the
cycle in which it also samples a ``KEY`` word, so a statistics read does not include the events counted at the end
of W + 1. The acknowledge rises at the end of W + 3. Each
register is sampled by the pipeline in a fixed cycle of the op, so a write applies to every descriptor whose sampling
cycle is W + 1 or later:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - register
     - cycle
     - use
   * - ``CTRL.enable``
     - 0
     - decides whether the descriptor is taken, together with ``STATUS.ready``
   * - ``SESSION``
     - 7
     - read for the mirror decision
   * - ``THRESHOLD``
     - 8
     - compared with the minimum (minimum >= ``THRESHOLD``)
   * - ``PROMO_SESSION``
     - 9
     - drives ``pr_session`` at the cache pins
   * - ``QUERY_KEY``
     - insert cycle
     - loaded into the input register with the query op

A ``KEY`` write drives ``cfg_addr`` and ``cfg_wdata`` from cycle W, where they stay until the next access, and
pulses ``cfg_valid`` of its row in W + 1. The row registers the configuration bus, so the shadow word is written at
the end of W + 2. A ``KEY`` read drives ``cfg_addr`` from W, the row reads the word in W + 1, and the top takes
``cfg_rdata`` in W + 2.

Statistics
~~~~~~~~~~

The statistics are 32-bit counters that wrap from 0xFFFF_FFFF to 0 without a flag. Each event is counted once, at the
end of the cycle below, so a read that samples in that cycle does not include it. Queries count in none of them.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - register
     - event
     - counted at the end of
   * - ``STAT_DESCRIPTORS``
     - descriptor taken
     - cycle 2
   * - ``STAT_HITS``
     - descriptor whose lookup found a live entry, whatever its session
     - cycle 7
   * - ``STAT_MIRRORS``
     - ``mir_valid``
     - cycle 8
   * - ``STAT_CREDIT_DROPS``
     - hit on an enabled session with no credit
     - cycle 8
   * - ``STAT_PROMOTIONS``
     - ``pr_valid``
     - cycle 9
   * - ``STAT_PROMOTION_DROPS``
     - ``pr_drop`` at the cache pin in cycle N
     - cycle N + 1

APB transfer
------------

The slave follows APB3. It picks an access up in the first ``pclk`` cycle in which ``apb_psel`` is high while it is
idle and out of reset, and samples ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` in that cycle. ``apb_penable``
is not used. An access whose setup phase fell in the last cycles of an APB reset is therefore picked up in its access
phase.

A normal access crosses to the core domain over a four-phase request and acknowledge handshake, with a two-flop
synchroniser in each direction. ``apb_pready`` is high for exactly one ``pclk`` cycle at the end of the access, with
``apb_prdata`` for a read. At the nominal clocks ``apb_pready`` comes in the seventh cycle of the access phase (six wait
states). The number depends on the ratio of the clocks and grows with a slower core clock, within the limit given under
"APB reset alone". ``apb_prdata`` and ``apb_pslverr`` are 0 in every other cycle.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - case
     - ``apb_pslverr``
     - end of the access
   * - core not ready (core reset or initialisation sweep, seen through a synchroniser at pick-up)
     - 1, no effect
     - first access-phase cycle
   * - unaligned address (``apb_paddr[1:0]`` not 0)
     - 1, no effect
     - first access-phase cycle
   * - unmapped address
     - 1, a read returns 0, a write has no effect
     - after the full handshake
   * - core ready seen low later in the access (core reset during it)
     - 1
     - the next ``pclk`` cycle
   * - any other access
     - 0
     - after the full handshake

``apb_pready`` never waits on a query.

Query
-----

#. Write the key to ``QUERY_KEY`` 0 to 9.
#. Write any value to ``QUERY_CMD``. If no query is busy, this clears done and timeout and starts one.
#. Poll ``QUERY_STATUS`` until busy is 0. If done is 1, ``QUERY_COUNT``, ``QUERY_MIN`` and the found, current and
   session fields hold the result. If timeout is 1, the results keep their old values.

With the ``QUERY_CMD`` write performed in cycle W, the query is inserted in the first of the cycles W + 1 to
W + ``QUERY_WAIT`` in which no descriptor is taken, with the value of ``QUERY_WAIT`` in W. A later write to it does
not change the window of a waiting query. A descriptor that is taken always wins the cycle, while one that
is not taken (``CTRL.enable`` 0) leaves it to the query. ``CTRL.enable`` does not gate queries.

The insert cycle I is cycle 0 of the query op. The op carries the ``QUERY_KEY`` value and the epoch of cycle I, and
it is at the partition pins in I + 1 with ``op_query`` and ``lk_query`` set. The found, current and session fields
and the four counts are written at the end of I + 7 and ``QUERY_MIN`` at the end of I + 8, when busy falls and done
rises. Software sees the complete result from I + 9. The found bit means a live entry, current means that its tag is
the query's epoch, and session is 0 when nothing was found.

If no cycle is free, busy falls and timeout rises at the end of W + ``QUERY_WAIT``. With ``QUERY_WAIT`` = 0 the
query times out at once (visible from W + 1) and busy never rises.

A query updates no counter, promotes nothing and mirrors nothing. It counts as an op for the row key switch, so it
can be the first op of a new epoch.

Epoch advance
-------------

An advance is requested by a write to ``EPOCH_CMD`` with bit 0 set (in the write cycle W) or by the interval
timer. It is performed at the end of the first cycle X, the request cycle included, in which a request is
outstanding, ``STATUS.all_swept`` is 1 and at least 4 cycles have passed since the last advance. The epoch register
changes at the end of X, descriptors from cycle X + 1 on carry the new epoch, and ``ep_epoch`` changes at the
partition pins in X + 2. A request while one is pending, or in the cycle of an advance, is merged into it.

The interval timer counts core cycles modulo 2^32 from the first cycle of the current epoch, which counts as 1 (after a
core reset, reset cycle 0 counts as 1). It requests an advance in the cycle in which the count reaches
``EPOCH_INTERVAL`` (``EPOCH_INTERVAL`` not 0), so while the sweeps keep up every epoch is exactly ``EPOCH_INTERVAL``
cycles long, and at least 4. A write to ``EPOCH_INTERVAL`` does not restart the count, and a value below the current
count requests at once. A timer request that cannot be performed at once stays pending.

Software programs the row keys into the shadow copies. They become active with the first op at the row pins in or
after the cycle in which ``ep_epoch`` next changes, so after writing new keys software requests an advance before it
relies on them.

Resets
------

Each reset is asserted asynchronously at its pin and released through a two-flop synchroniser. If ``rst_n`` rises
before the setup time of clock edge E1, the core reset is released at the next edge E2, and the first cycle out of
reset starts there. That is the third cycle with ``rst_n`` high at the pin, and we call it reset cycle 0 below.
``presetn`` is released in the same way on ``pclk``, and the APB slave takes the released reset through one more
register, so it picks an access up from the second ``pclk`` cycle out of reset on. In ``test_mode`` the pins drive the
resets directly.

Core reset alone
~~~~~~~~~~~~~~~~

* ``mir_valid`` and ``mir_data`` are 0 from the first clock edge that sees the reset. Requests already decided are
  not issued, and descriptors and credit pulses are ignored while it lasts.
* Every register, counter, cache entry, stash entry and statistic, the credit count and the epoch go to their reset
  values. Ops in flight are dropped, and their SRAM writes are lost. A query in progress is cleared (busy, done,
  timeout and the results all 0).
* Credit pulses count from reset cycle 0.
* The partitions write zeros to every SRAM word in 128 cycles and then raise ``ep_ready``, the cache from reset cycle
  128 and the rows from 129. ``STATUS.ready`` is the registered AND of the five and rises in reset cycle 130.
  Descriptors can be taken from that cycle on.
* Every APB access ends with ``pslverr`` and no effect until ``STATUS.ready`` has reached the APB domain.
* The APB slave stays out of reset. An access that waits for the core when the reset arrives ends with ``pslverr`` in
  the ``pclk`` cycle after the slave sees ready fall, which is 2 to 3 ``pclk`` cycles after the first ``clk`` edge at
  which ``rst_n`` is low. An access that the core had already completed, and whose ``apb_pready`` comes inside that
  window, ends without error, and the reset then undoes its write.

APB reset alone
~~~~~~~~~~~~~~~

* ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` go to 0 at the first ``pclk`` edge that sees the reset, and the
  access in flight is abandoned.
* The slave's pickup and its hold registers take the reset from one register, one ``pclk`` edge later. If
  ``presetn`` falls before the ``pclk`` edge ahead of the one that would pick the access up, the core never sees it.
  If it falls later and ``apb_psel`` is still high at that edge, the core performs the access exactly once, so a write
  takes effect. The exception is an access whose request is still held back for the acknowledge of an earlier
  abandoned access, which the core never sees.
* After the reset the slave starts an access only once the acknowledge of the abandoned one has fallen, so it never
  takes an old acknowledge or response. This relies on ``clk`` running during the APB reset and being at least four
  times as fast as ``pclk``.
* The core is not touched: descriptors, mirrors, credits, statistics, the epoch and a query in progress go on.
* The first access after the reset, including one whose setup phase is the first ``pclk`` cycle after ``presetn``
  rises, is served normally.

Both resets
~~~~~~~~~~~

The two resets may be released in either order. Accesses end with ``pslverr`` until ``STATUS.ready`` is seen in the
APB domain.

Requests that meet
------------------

Wherever two requests can meet on one address or one resource, the outcome is fixed as below. Where the order is free,
the table says so.

Sketch rows
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - updates of one counter at distance 1, 2, 3 and more
     - Exact. Each op's ``cnt_value`` includes the length of every earlier update of the counter in its epoch.
   * - updates of the two halves of one word, back to back
     - Exact for both halves. Each op writes the whole word with the other op's half forwarded.
   * - update followed by a query of the same word
     - The query sees the update through forwarding.
   * - query followed by an update of the same word one cycle later
     - The update reads the SRAM itself, because a query never counts as the op ahead. Its count is exact.
   * - update followed by an update of the same word one cycle later
     - The first does not write the SRAM and the second skips its read. Both counts are exact, and the freed read and
       write slots go to the bank's scrubber.
   * - update read of a word at the edge of the write of the update two ahead to the same word
     - The only read and write of one address at one edge. The read data are discarded and forwarding supplies the
       word.
   * - scrub write against an update of the same bank
     - Never at one edge. The scrubber writes only at an edge at which the update unit neither reads nor writes the
       bank.
   * - scrub read against an update read of the same bank
     - Never at one edge. The scrubber reads only at an edge at which the update unit does not read the bank.
   * - scrub read of a word at the edge at which an update writes that word
     - Never. If an update of the scrubber's current word is in its write cycle, the word counts as swept and the
       scrubber reads the next word instead. The scrubber reads the next word at the edge that finishes a word
       only if the update unit does not write the bank at that edge, or if the update in its write cycle is of the
       word just finished.
   * - scrub read of a word at the edge of an update's write to another word of the bank
     - Allowed. The two addresses differ.
   * - update of a word held by the scrubber
     - An update that reaches its write cycle after the sweep has started counts the word as swept and drops the
       held copy, whether its SRAM write was suppressed or not. The update's result stands.
   * - scrub against a query of the same word
     - Order free. A scrub changes only halves that read as 0 for the current epoch.
   * - epoch advance with ops in flight
     - Each op is judged by its epoch stamp in every partition. Scrubs, cache sweeps and stash invalidations wait
       8 cycles after ``ep_epoch`` changes.
   * - ``ep_epoch`` change before a sweep has finished
     - The sweep starts again from word 0. The top's advance rule prevents this.
   * - ``KEY`` write under traffic
     - Ops keep hashing with the active key. The shadow becomes active with the first op at the pins in or after the
       cycle of the next ``ep_epoch`` change, in all four rows together.
   * - ``KEY`` write performed by the core in cycle -1 of the op that takes the switch, or later
     - Not part of that switch. It stays in the shadow copy until the next one. Writes performed earlier are
       included.
   * - op offered while the row is in its initialisation sweep
     - Ignored. It gives no count, changes no counter and switches no key.

Flow cache
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - drain or sweep write and a lookup, drain or sweep read of one slot at one edge
     - The bypass gives the reader the write data.
   * - lookup that read a slot before a drain wrote it
     - The drained entry leaves the stash at its write edge, after that lookup has searched the stash, so the lookup
       finds the entry.
   * - lookup that skips its table read (same slot as the lookup one cycle ahead, whether that one read it or
       skipped) and a drain or sweep write to that slot at its read edge
     - The skipped lookup takes the write, exactly as a reader would, so it finds a flow that has just drained.
   * - two drains to one slot on back-to-back cycles
     - The second decides on the first one's write and treats the slot as occupied, or as dead if that write was
       made at the edge that ends the 8-cycle wait with the dying tag. No live entry is lost.
   * - sweep and drain on one slot
     - Their writes do not share an edge, because the sweep reads only in cycles without a drain read. Each decides
       on a write made one edge after its read.
   * - promotion when fewer than two stash slots are free
     - Dropped, with ``pr_drop`` in cycle 11 and ``STAT_PROMOTION_DROPS``. Nothing else changes.
   * - promotion whose digest is in the stash with the promotion's epoch or the one before
     - Refreshes that entry's tag and session and is not dropped.
   * - promotion of a flow held only in a table
     - Needs a new stash entry and can be dropped. If it is, the table copy stays and is found with ``hit_current``
       0 until a later promotion succeeds.
   * - promotions of one flow from consecutive descriptors
     - The first takes a slot and the later ones refresh it.
   * - promotion that refreshes a stash entry whose drain write is under way
     - The table write carries the tag and session held at its write edge, a refresh at that edge included, and the
       entry leaves the stash.
   * - displaced entry whose digest the stash holds with the same tag or the one after, or whose digest arrives by
       promotion at that edge
     - The displaced entry is discarded, so an older copy never overwrites a refreshed one.
   * - eighth eviction of one chain
     - The entry it displaces is lost. Its flow misses until its next descriptor at or above the threshold promotes
       it again.
   * - stash entry whose tag turns dead at the end of the 8-cycle wait after ``ep_epoch`` changes
     - It can still drain during the wait and is written like any other entry, and the sweep clears the table copy.
       The stash invalidates the entry at the edge that ends the wait. A drain that writes at that edge still
       writes, and the sweep that starts at that edge clears the slot. A drain whose read edge is that edge or the
       one before it ends at that edge with no write, and its stash slot is free for a promotion at the next edge.
   * - hit on an entry of the previous epoch at or above threshold
     - The descriptor is mirrored with the old entry's session and also promoted, which refreshes the entry.
   * - lookup of the old epoch after an advance
     - Judged by its epoch. The sweep and the stash invalidation wait 8 cycles, so they never remove an entry
       that an op of the old epoch can still read.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - credit pulse at the pin in the cycle of a mirror decision
     - The decision does not see it. With a count of 0 the request is a credit drop, and the count is 1 two cycles
       later. With a count above 0 the request is issued, and the count is back to its old value two cycles later.
   * - credit pulse in the cycle before a mirror decision
     - The decision can spend it. A pulse at a count of 0 lets the request through and leaves 0.
   * - credit pulse at a count of 255
     - Lost. The count stays 255, and the next request brings it to 254.
   * - query under full traffic
     - The query is inserted only in a cycle without a descriptor taken. At one descriptor per cycle it times out
       after ``QUERY_WAIT`` cycles, and ``apb_pready`` is not held.
   * - ``QUERY_CMD`` write while a query is busy
     - Ignored, without error.
   * - ``QUERY_KEY`` write while a query waits
     - The query uses the key held in its insert cycle.
   * - ``EPOCH_CMD`` write or timer request while an advance is pending, or in the cycle of an advance
     - Merged. Only one advance is performed.
   * - epoch advance and a descriptor in the same cycle X
     - The descriptor of cycle X carries the old epoch, the one of X + 1 the new one.
   * - register write under traffic
     - A descriptor uses the new value if its sampling cycle (see "Register timing") is after the write cycle.
   * - ``SESSION`` write in the mirror decision cycle of a descriptor
     - That descriptor uses the old entry.
   * - statistics read while the counters move
     - The read returns the value of its sampling cycle W + 1, without the events counted at the end of W + 1.
   * - descriptor during the initialisation sweep, including reset cycle 0
     - Ignored. A ``mir_credit`` pulse in reset cycle 0 is counted.
   * - descriptor in reset cycle 130, the first with ``STATUS.ready`` 1
     - Ignored, because ``CTRL.enable`` is 0 after the reset and can only be written once ``STATUS.ready`` has reached
       the APB domain. The first descriptor taken is the first one after the core performs that write.
   * - APB access in the first ``pclk`` cycle after the APB reset is released
     - Served normally, or ended with ``pslverr`` while ``STATUS.ready`` is 0.
   * - APB access in the first ``pclk`` cycle after the core reset is released
     - Ended at once with ``pslverr``, because the sweep is still running.
   * - core reset while an APB access waits for the core
     - Ended with ``pslverr`` and no effect, apart from the window described under "Core reset alone".
   * - APB reset while an access waits for the core
     - Abandoned. A write that the slave had picked up takes effect exactly once (see "APB reset alone").

Aging ECO
---------

This section applies to the ECO design only. In it a counter of the previous epoch reads at half its value instead
of zero. The ECO design has the ports, widths, cycles, register map and reset values of the base design, and every
rule and outcome in the sections above holds for it except the counts given here. The sections above describe the
base design, which the ECO leaves unchanged. ``ID`` reads 0x4848_4D01 in both designs, because the top is not
changed.

Counter values
~~~~~~~~~~~~~~

An op of epoch ``e`` with length ``L`` reads its counter ``{tag, c}`` after forwarding from the updates ahead of
it. Its result depends on the tag relative to ``e`` (mod 4). Halves are rounded down.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - tag
     - update result (``cnt_value``) and half written
     - query result (``cnt_value``)
   * - ``e`` (current)
     - ``min(c + L, 2^30 - 1)``, written with tag ``e``
     - ``c``
   * - ``e - 1`` (previous)
     - ``floor(c / 2) + L``, written with tag ``e``
     - ``floor(c / 2)``
   * - ``e - 2`` or ``e + 1`` (older)
     - ``L``, written with tag ``e``
     - 0

Only the previous row differs from the base design, where it gives ``L`` and 0. The previous-epoch sum cannot reach
``2^30 - 1`` (at most 536,936,446), so it never saturates. The other half of the word is written as in the base
design. It keeps its tag and count if the tag is ``e`` or ``e - 1``, and otherwise becomes ``{e, 0}``. A half of
the previous epoch is therefore never halved in storage except by an update of that half, and the scrubbers change
only older halves, as in the base design.

A half that is carried through an epoch without an update of its counter reads 0 in the next one, although queries
during that epoch returned half of it. A counter ``{e - 1, 1000}`` gives 500 to every query of ``e``, and if no update
reaches it in ``e``, an op of ``e + 1`` reads it as older.

Carried halves raise the counts. With 47 bytes per cycle, a counter updated in every epoch stays below 94 x
``EPOCH_INTERVAL`` bytes, so counts are exact only with ``EPOCH_INTERVAL`` below 11.4 M cycles (10.8 ms), half of
the base design's limit. With a longer interval a counter can stop at 2^30 - 1, and it then carries 536,870,911
into the next epoch, which is below the largest ``THRESHOLD``.

Outputs and registers
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - port or register
     - value in the ECO design
   * - ``cnt_value`` (cycle 6)
     - the update or query value of the table above
   * - ``QUERY_COUNT`` r
     - the query value of row r for the query's epoch
   * - ``QUERY_MIN``
     - the minimum of the four ``QUERY_COUNT`` values
   * - ``THRESHOLD``
     - compared with the minimum of the four ``cnt_value`` of a descriptor, as before
   * - ``STATUS``, ``EPOCH_CMD``, ``EPOCH_INTERVAL``, ``ep_swept``
     - unchanged. The advance still waits for a full sweep of every partition since the last advance.

A flow that sent at least twice ``THRESHOLD`` bytes of its own in the previous epoch is at or over the threshold
with its first descriptor of the new epoch, under two conditions:

* No row switched to a changed key at the advance. After a key change the flow hashes to other counters, and any
  previous half in them holds other flows' bytes. The minimum is then at least the flow's bytes in the current
  epoch, as in the base design, and those halves can only raise it.
* None of the flow's counters saturated in the previous epoch. A saturated counter carries 536,870,911, so the
  promise then holds only for a ``THRESHOLD`` of at most 536,870,911 plus the descriptor's length.

If its cache entry is of the previous epoch, that descriptor is mirrored and refreshes the entry. The promise is
about the flow's bytes and not about a query. A ``QUERY_MIN`` of at least twice ``THRESHOLD`` near the end of an
epoch can come from halves carried from the epoch before, which read 0 in the next epoch.

Requests that meet in the ECO design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The examples use a counter ``{e - 1, 1001}`` unless stated otherwise, an update A of length 100 and an update B
of length 64. "Distance d" means that B is taken d cycles after A. Every case of the table "Sketch rows" above that
is not listed here has the same outcome in the ECO design.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - A and B of epoch ``e`` on one counter of the previous epoch, distance 1, 2 or 3
     - A returns 600 and writes ``{e, 600}``. B sees A's result by forwarding (distance 1 and 2) or in the SRAM
       (distance 3) as current and returns 664. The half is taken once.
   * - A of ``e - 1`` and B of ``e`` on one counter, distance 1, 2 or 3 across an advance
     - A counts it as current and returns 1,101. B counts A's result as previous and returns 550 + 64 = 614, written
       as ``{e, 614}``. At distance 1 A does not write the SRAM and B's write carries the result.
   * - as above on a counter ``{e - 2, 1001}``
     - A counts it as its previous epoch and returns 500 + 100 = 600. B returns 300 + 64 = 364.
   * - B of ``e`` alone on a counter ``{e - 2, 1001}``
     - Older, so B returns 64.
   * - A of ``e - 1`` on half 0 and B of ``e`` on half 1 of one word, distance 1, with half 0 ``{e - 1, 400}`` and
       half 1 ``{e - 2, 900}``
     - A writes half 0 as ``{e - 1, 500}`` and keeps half 1, which is its previous epoch. B counts half 1 as older,
       returns 64 and writes ``{e - 1, 500}`` in half 0 and ``{e, 64}`` in half 1. A later query of half 0 in ``e``
       returns 250.
   * - query of ``e`` on a counter of the previous epoch
     - Returns 500 and writes nothing. A counter ``{e - 1, 1}`` returns 0.
   * - query of ``e`` at distance 1, 2 or 3 behind A of ``e - 1``, across an advance
     - Sees A's result ``{e - 1, 1101}`` by forwarding or in the SRAM and returns 550.
   * - query of ``e`` followed by B of ``e`` on the same counter of the previous epoch, one cycle later
     - The query returns 500. B reads the SRAM itself and returns 564, which is the query's value plus its length.
   * - update of a saturated counter
     - ``{e, 1073741823}`` stays at 1,073,741,823. ``{e - 1, 1073741823}`` gives 536,870,911 + L and does not
       saturate. A query of the latter returns 536,870,911.
   * - scrub write at the edge between an update's read and its write (the update unit neither reads nor writes the
       bank at that edge)
     - The scrub changes only older halves to ``{e, 0}``, which read 0 for the update either way, and keeps current
       and previous halves. The update's result and its write are the same as without the scrub, and the update's
       write stands.
   * - scrub read of a word whose halves are current or previous
     - No write. The word counts as swept, and a previous half keeps its full count.
   * - epoch advance with ops of ``e - 1`` in flight
     - Each op is judged by its stamp, so an op of ``e - 1`` reads a ``e - 2`` counter at half value. The scrubbers
       of ``e`` start 8 cycles after ``ep_epoch`` changes, after the last op of ``e - 1`` has read and written, so no
       scrub clears such a counter before that op uses it.
   * - ``ep_epoch`` change while a scrubber holds a word
     - The held copy is dropped without a write and the sweep starts again from word 0, as in the base design.
   * - update of ``e`` on a counter ``{e - 1, 4000}`` that holds only other flows' bytes, after an advance at which
       the keys changed, ``L`` = 1,500
     - Returns 3,500, whatever the flow sent in ``e - 1``. With ``THRESHOLD`` at 1,000,000 the descriptor is not
       promoted by this row's count.
   * - no update of a counter ``{e - 1, 1000}`` in ``e``, then update of ``e + 1`` with ``L`` = 64
     - Queries in ``e`` return 500. In ``e + 1`` the counter is older, or already swept to ``{e + 1, 0}``, and
       the update returns 64.
   * - update of ``e`` with ``L`` = 1,500 on counters ``{e - 1, 1073741823}`` in all four rows, ``THRESHOLD`` at
       600,000,000
     - Each row returns 536,872,411, and the descriptor is not promoted.
   * - minimum over rows whose counters are ``{e, 1000}``, ``{e - 1, 3001}``, ``{e - 1, 1999}`` and
       ``{e - 2, 5000}``, update of length 100
     - The rows return 1,100, 1,600, 1,099 and 100, and the minimum is 100. With ``{e, 2000}`` in the last row it
       returns 2,100 and the minimum is 1,099. A query of the first set gives ``QUERY_COUNT`` 1,000, 1,500, 999 and
       0 and ``QUERY_MIN`` 0.
