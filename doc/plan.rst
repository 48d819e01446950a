Batumi-HHM specification
========================

Batumi-HHM is the heavy-hitter flow mirror of a data-center switch. One instance serves 400 Gb/s of ports, and the
switch carries 32 of them. The block takes one flow descriptor per core cycle without backpressure, counts the bytes
of every flow in a count-min sketch, promotes a flow whose estimate reaches a threshold into a flow cache, and sends a
mirror request for every later descriptor of a cached flow.

The design is built in ASAP7 with a core clock of 1.06 GHz. It has three levels:

* the top, ``hhm_top``, with the input register, the minimum unit, the session table, the mirror and credit logic, the
  register file and the APB slave
* four sketch-row partitions, ``u_row0`` to ``u_row3``, all instances of one hardened block ``sketch_row``
* one flow-cache partition, ``u_cache`` (``flow_cache``)

Every port and register, and the outcome wherever two requests meet, is given in the interface specification
("Batumi-HHM interface"). This document gives the function, the pipeline, the memories and the physical plan, with the
sizes and margins that follow from them.

Function
--------

The sketch follows the min technique of "Flow Monitoring in High-Speed Networks using Two Dimensional Hash Tables"
(Section 2.2). Several tables are addressed in parallel, each through a different hash of the flow key. An update adds the
value to the addressed entry of every table, and a lookup returns the smallest of the addressed entries. We use four
tables (the rows) of 4,096 counters each, the value is the packet length in bytes, and the hashes are Toeplitz hashes
with a separate programmable key per row. A collision can only add bytes of other flows to a counter, so the estimate
never falls below the true byte count of the flow in the current epoch.

For each descriptor taken:

#. The top stamps the descriptor with the current epoch and sends the flow key and length to the four rows and the
   cache.
#. Each row adds the length to the counter of the flow and returns the updated count.
#. The cache looks the flow key up in its two tables and its stash.
#. The top takes the minimum of the four counts. If it reaches ``THRESHOLD`` and the lookup found no live entry, or
   found one tagged with the previous epoch, the flow is promoted into the cache with the session in
   ``PROMO_SESSION``.
#. If the lookup found a live entry, the top reads that entry's session. An enabled session with a credit available
   gives a mirror request carrying the session's destination and truncation length.

The flow key is ``desc_data[295:0]`` (source and destination address, ports and protocol). IPv4 flows arrive IPv6
mapped, so every key has the same width.

Counts are kept per epoch. The epoch is a 2-bit number that software or an interval timer advances, and a counter
stamped with an older epoch counts as zero. Software can also query the sketch and the cache for any key over APB
(the GET operation of the reference paper).

Pipeline
--------

Cycle 0 is the core cycle in which ``desc_valid`` is high at the pin. Every op moves one stage per cycle, and no stage
ever stalls.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 30

   * - cycle
     - top
     - sketch row
     - flow cache
   * - 0
     - west input register captures the descriptor and the epoch stamp
     -
     -
   * - 1
     - input register drives the ``op_`` and ``lk_`` pins
     - partition input register
     - partition input register
   * - 2
     -
     - hash stage 1
     - digest and both table indices
   * - 3
     -
     - hash stage 2, bank, word and half select, SRAM read address clocked at the end of the cycle
     - table read addresses clocked at the end of the cycle
   * - 4
     -
     - SRAM data through the 16:1 multiplexer into the read-data register
     - table read-data registers, stash search
   * - 5
     -
     - forwarding, epoch check, saturating add, aging, SRAM write and count register
     - digest compare, hit register
   * - 6
     - four counts and the hit result captured
     - ``cnt_`` at the pins
     - ``hit_`` at the pins
   * - 7
     - minimum register, session table read and credit check, mirror register
     -
     -
   * - 8
     - ``mir_valid`` at the pin, threshold compare, promotion register
     -
     -
   * - 9
     - ``pr_valid`` at the cache pins
     -
     - promotion captured
   * - 10
     -
     -
     - duplicate check, stash insert at the end of the cycle

The two end-to-end limits of the specification follow from this table:

* The mirror request of a descriptor is at the pin in cycle 8. The limit is 11 cycles, so three cycles are left for
  later retiming.
* A promotion enters the stash at the end of cycle 10. A later descriptor searches the stash in its cycle 4, so it
  sees the entry if it arrived 7 or more cycles after the crossing descriptor. The limit is 12 cycles, which leaves a
  margin of five.

Descriptors of the same flow that arrive 1 to 6 cycles after the crossing one also miss and also reach the threshold.
Their promotions arrive after the first one has entered the stash, find its digest there and refresh the entry instead
of taking a slot.

Sketch row
----------

Hash and counter address
~~~~~~~~~~~~~~~~~~~~~~~~

Each row holds a 307-bit Toeplitz key (296 + 12 - 1 bits) and computes a 12-bit hash ``h`` of the flow key in two
pipeline stages. The bit order is that of the standard RSS hash. For every set input bit, the key window that starts
at that bit is XORed into the result, and the first key bit and the first input bit are the most significant bits. The hash selects the counter:

* bank ``h[11:8]`` (one of 16 SRAMs)
* word ``h[7:1]``
* half ``h[0]`` (half 0 is word bits [31:0], half 1 is bits [63:32])

A counter is 32 bits, ``{tag[1:0], count[29:0]}``, with the tag in the top two bits of its half.

Update and query
~~~~~~~~~~~~~~~~

Every op reads its whole 64-bit word and, for an update, writes the whole word back. With ``e`` the op's epoch and
``L`` its length:

* The target half becomes ``{e, min(base + L, 2^30 - 1)}``, where ``base`` is the stored count if the tag equals ``e``
  and 0 otherwise.
* The other half keeps its value if its tag is ``e`` or ``e - 1`` (mod 4). Otherwise it becomes ``{e, 0}``. Every word
  that an update writes is therefore fully aged to the op's epoch.
* ``cnt_value`` is the new count of the target half.

A query (``op_query`` high) returns the current count, or 0 if the tag is not ``e``, and writes nothing. It sees the
same forwarded data as an update but ages nothing.

Forwarding
~~~~~~~~~~

The read address is clocked at the end of cycle 3 and the write happens at the end of cycle 5. An op therefore misses
two writes that are still in flight, the one at the edge of its read (from the op two ahead) and the one at the
next edge (from the op one ahead). The update unit keeps both writes in registers and matches them on bank and word.
The newer match wins over the older, and either wins over the SRAM data. Back-to-back updates of one counter are then
exact at every distance. At distance 2 the SRAM sees a read and a write of one address at one edge, and the forwarded
data replaces the undefined read data.

The loop from the forwarding registers through the epoch check and the adder back into those registers is the
one-cycle path of the requirements (from the read-data register to the write port).

Read skipping and write suppression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single flow at one descriptor per cycle would otherwise use its bank's read and write port in every cycle, and that
bank could not be scrubbed. Two rules free those ports:

* An op skips its SRAM read when the op one cycle ahead is an update of the same bank and word, because forwarding
  supplies the data. A query ahead does not count. It carries no write, so the op behind it reads the SRAM itself.
* An update does not write the SRAM when the op one cycle behind it is an update of the same bank and word. The
  result then travels in the forwarding register, and the write of the later op carries it. A query behind does
  not suppress a write.

The freed read and write slots go to the bank's scrubber. A run of updates to one word writes the SRAM only once, at
its end.

Scrubber
~~~~~~~~

Each bank has a scrubber. After every change of ``ep_epoch`` it starts again from word 0, waits out the 8
cycles described under "Epochs and aging", walks words 0 to 127 and then stops until the next change. It reads a word,
holds it and writes it back, aged to the new epoch (every half whose tag is neither ``e`` nor ``e - 1`` becomes
``{e, 0}``), at a later edge at which the update unit neither reads nor writes that bank. A word that needs no change
is counted as swept without a write.

An update of a word in its write cycle, once the sweep has started, counts that word as swept and makes the scrubber
drop any copy it holds. This holds whether the update's write goes to the SRAM or is suppressed, because the update
ages the whole word itself.

The scrubber reads only at an edge at which the update unit does not read that bank. Two further rules keep its read
away from an update's write of the same word:

* A read of the scrubber's current word is not made at an edge at which an update of that word is in its write cycle.
  The update counts the word as swept at that edge, and the scrubber reads the next word instead.
* The next word can be read at the edge that finishes the current one (by a write back, a clean read or an update's
  write cycle). If the current word is finished by a write back or a clean read, that read waits for an edge at which
  the update unit does not write the bank, because that write could be of the next word. If the update's write cycle
  finishes it, the update writes the current word, so the read of the next word is of another address.

The scrubber therefore never reads a word at the edge at which an update writes it, and it takes no part in a read and
write of one address at one edge. A copy that it read before an update's write edge is either written back before
that edge, which changes only halves that the update ages anyway, or dropped at that edge. A scrub read at the edge of
an update's write to another word of the bank is allowed.

Memories
--------

Every SRAM is the ASAP7 platform's ``fakeregfile_128x64``: 128 words of 64 bits, one read and one write port, 8.36 x
33.6 um, with every pin on M4 at the left edge and routing blocked on M1 to M4 over the macro. The project has a
behavioural model with the macro's pins, behind the wrapper ``sram_2p_128x64``, because the platform's model has the
wrong ports. Both port clocks take ``core_clk``. Writes are whole words, so ``wmask_in`` is tied high.

A read and a write of one address at one edge return undefined data. The design does not use such data, and the
behavioural model returns inverted data in that case so that any reliance on it fails in simulation.

.. list-table::
   :header-rows: 1
   :widths: 22 10 22 46

   * - memory
     - macros
     - address
     - word
   * - row bank ``b`` (b = 0..15)
     - 16 per row, 64 in all
     - ``h[7:1]``, bank ``h[11:8]``
     - [31:0] counter of half 0, [63:32] counter of half 1, each ``{tag, count}``
   * - cache table ``t`` bank ``b`` (t = 0, 1, b = 0..3)
     - 4 per table, 8 in all
     - ``idx[6:0]``, bank ``idx[8:7]``
     - one entry: [63] valid, [62:61] tag, [60:15] digest, [14:9] session, [8:0] index in the other table

The design holds 72 macros. Each row holds 4,096 counters (16 banks of 128 words of two counters), and the cache holds
1,024 table entries plus the stash. The 64-entry session table, the keys and the stash are in flops.

The macro has a typical Liberty view only (218 ps from clock to read data, 50 ps setup and hold). Every figure below
that rests on it is an estimate, and timing takes it with a 10% derate (240 ps and 55 ps).

Epochs and aging
----------------

The top holds the epoch, 0 after reset. A descriptor is stamped with it in cycle 0 and carries it through every
partition, so all five partitions judge one descriptor in one epoch. The partitions also see the current epoch on
``ep_epoch``, which is the top's epoch delayed by one register. It therefore changes in the same cycle as the first op
of the new epoch can be at the partition pins.

An advance is requested by software (``EPOCH_CMD``) or by the interval timer (``EPOCH_INTERVAL`` cycles after the last
advance, 0 turns the timer off). It is carried out in the first cycle in which a request is pending, every partition
reports ``ep_swept`` and at least 4 cycles have passed since the last advance. A request that arrives while one is
pending is merged into it. ``STATUS.advance_pending`` shows the wait.

Tag range
~~~~~~~~~

A 2-bit tag wraps after four epochs, so a counter left untouched for four advances would look current again. The sweep
prevents it. When an advance to ``e`` is allowed, every tag in the memories is ``e - 1`` or ``e - 2`` relative to the
new epoch, because the sweep that followed the previous advance aged everything older. Tag ``e - 2`` already reads as
zero for ops of ``e``, and the sweep of the new epoch rewrites it as ``{e, 0}`` before the next advance can happen. No
tag can come round to the current epoch.

Waiting for ops in flight
~~~~~~~~~~~~~~~~~~~~~~~~~

Every write that judges staleness by ``ep_epoch`` (the row scrubbers, the cache sweep and the stash invalidation)
waits 8 cycles after ``ep_epoch`` changes at its pins. The last op of the old epoch is at the partition pins one cycle
before the change, in its cycle 1. Its SRAM and table reads happen at the end of its cycle 3, its row writes at the
end of cycle 5 and its stash insert at the end of cycle 10, which is 8 cycles after the change. After the wait, no op
of the old epoch can read a slot that the new epoch's sweep invalidates, and every update that reaches a scrubbed word
ages it to the new epoch.

``ep_swept`` falls in the cycle after ``ep_epoch`` changes and rises again once every word of every bank (every slot of
both cache tables) has been swept since. The 4-cycle spacing between advances covers the register on ``ep_epoch``, the
register on ``ep_swept`` and the top's capture of ``ep_swept``, so a flag left over from the previous epoch cannot
start a second advance.

Sweep time
~~~~~~~~~~

A row bank has 128 words, and all 16 scrubbers of a row work in parallel. Under uniform traffic at one descriptor per
cycle an update reads one bank in 16, so a bank's read port is free in 15 cycles of 16 and its sweep takes about 128 x
16/15 = 137 cycles after the 8-cycle wait.

The cache sweep reads one slot per table and cycle, so it takes at least 512 cycles. A lookup reads one bank in four
of each table, so with an empty stash the sweep gets three cycles in four and takes about 512 x 4/3 = 683 cycles under
full uniform load. Drains take precedence, so the sweep takes longer while the stash drains, and the cache sets the
pace of the advance. At 1.06 GHz 1,000 cycles are under 1 us, while epoch intervals in use are in the millisecond
range (``EPOCH_INTERVAL`` covers up to 2^32 cycles, 4.05 s), so the sweep is not a limit in normal operation.

Traffic at the physical packet rate leaves idle cycles. 400 Gb/s of 64-byte frames (84 bytes on the wire) is 595 M
frames per second, 0.56 descriptors per cycle. A sustained one-per-cycle stream that holds a bank's ports can still
stop the sweep of that bank, for example two flows of one cache bank that alternate in every cycle, and the advance
then waits with ``STATUS.advance_pending`` set until that traffic ends. A single flow at one per cycle does not hold
them, because read skipping (and in the rows write suppression) leaves its bank's ports to the sweep.

Drains are held by the same rule, because a drain reads only in a cycle in which the lookup reads neither of its
banks. While every lookup reads one table bank at one descriptor per cycle, a stash entry with a slot in that bank
never drains once it is the oldest, no entry behind it drains either, and once the stash is full every new flow is
dropped until that traffic ends.

Counter width
~~~~~~~~~~~~~

A count saturates at 2^30 - 1 bytes (1.07 GB). One instance carries at most 400 Gb/s, which is 50 GB/s or 47 bytes
per cycle over all flows together, so no counter can saturate within 21.5 ms (22.8 M cycles) of an advance. With
``EPOCH_INTERVAL`` below 22.8 M every count is exact. With a longer interval a counter may stop at 2^30 - 1, which is
still at or above every ``THRESHOLD``, so promotion is not affected. The aging ECO halves these figures (section
"Counter width under the ECO").

Initialisation
~~~~~~~~~~~~~~

After reset every partition writes zeros to every word of every SRAM, all banks in parallel, in 128 cycles. It then
raises ``ep_ready``, and the sweep counts as a full sweep, so ``ep_swept`` rises with ``ep_ready``. The top ignores
descriptors until every ``ep_ready`` is high (``STATUS.ready``).

Keys
~~~~

Each row has an active key and a shadow key, both 0 after reset. Key writes go to the shadow. The row sets a flag at
each change of ``ep_epoch`` and clears it at the switch, because the 2-bit epoch of an op repeats after four advances.
The first op while the flag is set, or in the cycle of the change itself, copies the shadow into the active key at the
edge that ends its pin cycle, and that op and all later ones hash with it. A key word written at that same edge is not
included and waits in the shadow for the next switch. Keys written in epoch 0 therefore take effect with the first op
after the first advance.

The switch happens in step in all four rows, because they all see the same op first, so every op of one epoch is
hashed with one key in every row. A rewrite of a key in place would let a flow's estimate fall below its true count.

Flow cache
----------

Hash and entries
~~~~~~~~~~~~~~~~

The cache computes a 64-bit Toeplitz value ``V`` of the flow key with a fixed 359-bit key, the top 359 bits of the
first 384 fraction bits of pi, and the same bit conventions as the rows. ``V`` gives:

* ``idx0 = V[8:0]`` and ``idx1 = V[17:9]``, the slots in table 0 and table 1
* ``digest = V[63:18]`` (46 bits), which stands for the flow key in every entry

Each table has 512 entries in four banks (bank ``idx[8:7]``, word ``idx[6:0]``). An entry is live for an op of epoch
``e`` if it is valid and its tag is ``e`` or ``e - 1``. Different flows with one digest are not told apart. With 46
bits and at most about a thousand live entries, the chance that a given flow matches some other live digest is about
1,000 / 2^46, or 1.4e-11.

Lookup
~~~~~~

A lookup reads slot ``idx0`` of table 0 and slot ``idx1`` of table 1 and searches the whole stash in its cycle 4. It
finds an entry that is valid, holds its digest and is live for its epoch. A stash entry wins over the tables. The
stash never holds two copies of one digest that are live for one epoch, and the two tables never both hold a live
copy, because a drain first places an entry in the slot that already holds its digest. Table 0 is taken before table
1, which is the same as preferring the newer tag, then table 0, in every state the cache can reach.

``hit_current`` says that the chosen entry's tag equals the op's epoch, and ``hit_session`` carries its session. The
cache does not tell queries from descriptors, because a lookup writes nothing.

A lookup skips its read of a table when the lookup one cycle ahead had the same slot of that table, whether it read it
or skipped, and takes that lookup's entry, which leaves the bank free for a drain or the sweep. The decision is made per
table. The skipping lookup also takes any write made to the slot at its read edge, so it sees what a reader would.

Stash and promotion
~~~~~~~~~~~~~~~~~~~

The stash holds ``STASH_DEPTH`` entries in flops (17, accepted range 8 to 24), each with valid, tag, digest, session
and both indices, in order of age. It is compared in full on every lookup and on every promotion, which makes it the
sizing parameter of the cache.

A promotion (``pr_valid`` in cycle 9) enters the stash at the end of cycle 10 with the tag of the promoted op's
epoch. If a valid stash entry holds the digest with a tag equal to the promotion's epoch or the one before, the
promotion refreshes that entry's tag and session instead, and a refresh is not dropped. A copy that is held only in
a table is not refreshed in place. The promotion becomes a new stash entry, which wins over the table copy and
overwrites it when it drains.

A promotion that needs a new slot is dropped when fewer than two slots are free, so promotions fill at most
``STASH_DEPTH - 1`` slots. The drop is reported on ``pr_drop`` in cycle 11 and changes nothing else.

Drain and eviction
~~~~~~~~~~~~~~~~~~

The drain works in insertion order. The oldest stash entry that is not already draining is picked one cycle ahead,
and in the next cycle it reads both candidate slots if the lookup of that cycle reads neither of their banks.
Otherwise it waits and is picked again. A promotion that entered at the end of cycle 10 reads its slots at the end of
cycle 12 at the earliest. Two edges after its read the entry decides and writes:

#. into a slot of either table that already holds its digest and is not dead, so a flow never sits in both tables
#. otherwise into an empty or dead slot, table 0 first
#. otherwise over the entry in its chain's eviction table, which is table 0 for a promoted entry and, for a displaced
   entry, the table other than the one it came from

The table write and the stash update happen at the same edge. The write carries the tag and session that the stash
entry holds at that edge, including a refresh that lands at the edge itself, so a refresh during a drain is not
lost and the entry can leave the stash.

An evicted entry takes the drained entry's stash slot and its age, so it drains next, and an eviction needs no
free slot. It is discarded if a valid stash entry holds its digest with the same tag or the one after, if the
promotion landing at that edge brings its digest, or if its tag dies at that edge. Its flow then stays cached by the
other copy. A chain ends after 8 evictions, and the entry displaced by the eighth is lost. That flow misses until its
next descriptor at or above the threshold promotes it again, and it is visible 7 cycles later.

Under uniform traffic at one lookup per cycle, the picked entry finds both banks free with probability (3/4)^2 =
9/16, so 56% of cycles can start a drain. At the physical packet rate of 0.56 descriptors per cycle the share rises
to about 76%.

In-flight rules
~~~~~~~~~~~~~~~

Table writes come from drains and the sweep only, and they do not share an edge because the sweep reads only in
cycles without a drain read. Three rules keep every reader correct:

* A lookup, drain or sweep that reads a slot at the edge at which it is written gets the write data through a bypass.
  The macro output at that edge is not used.
* A drain or sweep decides on the write made one edge after its read if that write hit its slot. A write two or
  more edges later cannot reach the slot before the reader's write. Two drains to one slot on back-to-back
  cycles therefore see each other, and the second goes to its other slot or evicts.
* A drained entry leaves the stash at its write edge. Every lookup that read the table before that edge searches the
  stash before the entry leaves, and every later lookup reads the new data or gets it by the bypass, so no lookup can
  miss the entry.

An entry whose tag turns dead when ``S`` changes (section "Epoch and sweep") can still drain during the wait before its
invalidation. It is written like any other entry, and the sweep clears it later. A drain whose write edge is the edge at
which ``S`` changes is judged by ``S`` before that edge, so it writes, and the sweep that starts at that edge clears the
slot. A drain whose entry dies at its read edge or at the edge after it ends there with no write, and its stash slot is
free for a promotion at the next edge. No dead entry therefore lands behind the sweep. An old copy cannot overwrite a
newer copy of its flow, because it is invalidated 7 cycles after ``ep_epoch`` changes, while a promotion of the new
epoch enters the stash 9 cycles after the change at the earliest.

Epoch and sweep
~~~~~~~~~~~~~~~

The cache judges staleness by a swept epoch ``S``, which follows ``ep_epoch`` 8 cycles late. A tag is dead when it is
``S + 2`` (mod 4), which is neither ``S``, ``S - 1`` nor ``S + 1``. At the edge at which ``S`` changes, every stash
entry whose tag is dead for the new ``S`` is invalidated, so a stale stash entry does not stay valid past the wait. The
drain treats a dead table slot as empty.

The sweep starts at the same edge. It walks the 512 slots of each table in order (bank 0 words 0 to 127, then bank 1
and so on), the two tables independently. It reads a slot in a cycle in which the lookup does not read that bank and
no drain reads, and two edges later invalidates the slot if it holds a dead entry, under the rules above.

After reset the initialisation sweep writes zeros to every word of the eight macros in 128 cycles, all banks at once.

Stash sizing
~~~~~~~~~~~~

Promotions arrive at most one per cycle, and 16 of the 17 slots take them. Drains are pipelined, so with drains
starting in 9/16 of cycles the stash grows by at most 7/16 of an entry per cycle during a burst of new flows. It then
absorbs a burst of about 37 back-to-back promotions of different flows before the first drop. Evictions lengthen a
drain and lower that figure as the tables fill. A dropped promotion is not lost for good, because the next descriptor
of the flow misses again and is promoted again. The stash bounds promotion bursts, not throughput.

The reserve slot is kept, although evictions do not use it because a displaced entry takes the drained entry's slot.
Without it, promotions could use all ``STASH_DEPTH`` slots.

Top
---

Minimum and promotion
~~~~~~~~~~~~~~~~~~~~~

The four counts of an op arrive in cycle 6 from partitions at different distances and are captured in one register.
The minimum is registered at the end of cycle 7 and compared with ``THRESHOLD`` in cycle 8. A descriptor is promoted
(``pr_valid`` in cycle 9) when the minimum is at or above ``THRESHOLD`` and the lookup found no live entry or one whose
tag is not current. A query is never promoted.

Mirror and credits
~~~~~~~~~~~~~~~~~~

A descriptor whose lookup found a live entry reads entry ``hit_session`` of the 64-entry session table in cycle 7,
whether the entry is current or of the previous epoch. If the session is enabled and a credit is available, the top
issues a mirror request and takes the credit. If it is enabled and no credit is available, the top counts a credit
drop. A disabled session mirrors nothing and counts nothing but the hit.

The mirror engine grants its buffer depth by pulses on ``mir_credit``. The pin is registered, and a pulse counts as
available in the cycle after it, so it serves a request decided one cycle later. The 8-bit credit count is 0 after
reset and counts from the first cycle after the core reset ends, without waiting for the initialisation sweep. It
saturates at 255, a depth that the mirror engine does not exceed.

Query
~~~~~

A write to ``QUERY_CMD`` starts a query of the key in ``QUERY_KEY``. The key registers sit beside the west input
register, so a query adds one start signal to the channel, not 296 westbound nets. The top inserts the key as a
lookup-only op in the first cycle in which no descriptor is taken. If no such cycle comes within ``QUERY_WAIT``
cycles, the query ends with a timeout. ``apb_pready`` never waits on a query, and software polls ``QUERY_STATUS``.

Statistics
~~~~~~~~~~

Six 32-bit counters count descriptors taken, promotions issued, promotion drops, hits, mirror requests and credit
drops. They wrap, are read-only and are cleared by the core reset.

Register access
~~~~~~~~~~~~~~~

The register file is in the core domain. The APB slave runs on ``pclk`` and passes each access to it through a
four-phase request and acknowledge handshake with two-flop synchronisers on both sides. While the core is in reset or
in its initialisation sweep, the APB slave answers every access at once with ``pslverr``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 0.943 ns
     - every partition, the SRAMs and the top's core logic
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - APB slave only, asynchronous to ``core_clk``

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both clocks at 10 ns and in phase, so the two are
timed together there. The partitions see only ``core_clk``. The only
signals that cross between the clocks are the APB request and acknowledge, the access data held stable under them,
and ``STATUS.ready``, all through the ``synchroniser`` wrapper.

Each domain has a reset, asserted asynchronously at its pin and released through a two-stage
``reset_synchroniser`` in the top. ``rst_n`` gives the core reset, which drives the synchronous reset of every core
flop in the top and the partitions' ``rst_n`` pins. ``presetn`` gives the APB reset. In ``test_mode`` both
synchronisers are bypassed, so scan controls the resets directly. Every flop other than those in the synchronisers
has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset.

A reset of one domain alone does the following:

* A core reset returns every core register, counter, cache entry and statistic to its reset value and starts the
  initialisation sweep. Descriptors are ignored and APB accesses end with ``pslverr`` until the sweep has ended.
  Credits count again from the first cycle after the reset ends, and the mirror engine must be reset with it.
* An APB reset aborts the access in flight and leaves the core untouched. A write that the APB slave has passed to
  the core domain takes effect.

The exact cycle counts are in the interface specification.

Scan and clock gating
---------------------

Full scan uses the ASAP7 SDFH flops, which have only a QN output, so every chain inverts between cells. The flow
inserts the chains. There are 12 chains:

* chains 2r and 2r + 1 in row ``r`` (chains 0 to 7)
* chains 8 and 9 in the cache
* chains 10 and 11 in the top's own logic

Chains are balanced within each level. A lock-up latch is placed where a chain changes clock domain. The chains do not
cross partition edges, because each partition's chains have separate top-level pins. The reset synchronisers are not
scanned, since their flops have an asynchronous reset.

Clock gates are the ASAP7 ``ICGx1`` behind the ``clock_gate`` wrapper, with the test enable driven by ``scan_en`` or
``test_mode``, so every gate is open during shift and in test mode. The SRAM clocks hang on the register tree without
a separate gate, and the macros' read and write enables do the gating.

Floorplan
---------

Die plan
~~~~~~~~

The top is a 2:1 rectangle whose size follows from the partitions at their starting utilizations (52% for a row, 54%
for the cache), measured as standard-cell area with taps plus macro area over the core area. One macro is 281 um2.
With the estimated cell counts and a mean cell area of 0.12 um2:

* a row core needs (19,000 x 0.12 + 16 x 281) / 0.52 = 13,030 um2
* the cache core needs (20,000 x 0.12 + 8 x 281) / 0.54 = 8,610 um2
* the top's own 13,000 cells need about 1,560 um2 of cell area

A row is 1.75 times as wide as it is tall, which gives a core of 151 x 86.3 um. It must hold four facing pairs of
macros per strip, 4 x (2 x 8.36 + 10.8) = 110 um, and two strips with a 10.8 um band between them, 2 x 33.6 + 10.8 =
78 um, so 41 um of width and 8.3 um of height are left. The cache stands upright at 0.7, 77.6 x 111 um, against 55 um
and 78 um for its two pairs per strip. Each partition adds a margin of 2.16 um around its core.

The top then follows the data flow. Its height is three 12 um channels (south, middle, north) plus two rows, 36 + 2 x
90.6 = 217 um, and its width twice that, 434 um. The west channel, the channel between the two row columns, the
channel east of them, two rows and the east margin use 348 um, which leaves an east column of 85.6 um for a cache of
81.9 um (3.7 um spare). The cache stands under the north channel, and the top's own logic takes the 86 x 88 um below
it, 7,520 um2 against 3,120 um2 at a density of 50%. The flow sizes the die from the synthesised areas by the same
rules, so these figures are estimates until the first synthesis.

After the first synthesis a row die is 156.6 x 95.04 um. The cache stands at an aspect of 0.8 (91.5 x 114.5 um),
wider than the estimate, so that it fills the east column with at most 12 um on either side. The top's height snaps
down to a multiple of 2.16 um, 224.64 um, which gives channels of 11.52 um and a die of 449.28 x 224.64 um. The
cache stands in the middle of the 113 um east column, 10.8 um from the rows and from the die edge.

These outlines were frozen at RTL freeze and are the die-area goals of the locked limits. The flow holds each
partition's core at its frozen size (152.28 x 90.72 um for a row, 87.156 x 110.16 um for the cache) and lets a later
RTL change raise the utilization inside it, up to a ceiling of 56% for a row and 58% for the cache, above which the
floorplan stops. The row's registered key switch and ungated input register took it from 20,950 to 22,183 cells,
about 53% of the frozen core.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - region
     - contents
     - edges used
   * - west column, north
     - ``u_row0``, ``u_row1``
     - ``op_`` pins on the south edge (middle channel) in two groups either side of ``clk`` and ``rst_n``, ``cnt_``,
       ``ep_``, ``cfg_`` and scan pins on the north edge
   * - west column, south
     - ``u_row2``, ``u_row3`` (MX copies)
     - the mirror puts the ``op_`` edge on the north side, facing the middle channel
   * - north-east
     - ``u_cache``
     - ``lk_`` pins on the west edge
   * - south-east
     - top logic
     - minimum, session table, mirror and credits at the east edge, register file and APB slave at the south edge

``clk`` and the resets enter in the middle of the south edge.

Channels and pins
~~~~~~~~~~~~~~~~~

M7 runs vertically, so a horizontal top net cannot cross a partition and must use a channel on M2, M4 or M6. In a
12 um channel the platform's tracks give:

* M2, seven tracks per 0.27 um cell row: 311
* M4 at 48 nm: 250
* M6 at 64 nm: 187

That is 748 tracks, or 561 after the router's 25% derating. M4 and M6 alone give 328 derated tracks.

The middle channel carries only the eastbound op and lookup bus, which is the key (296), the length (16), valid,
query and the epoch (2), 316 nets in all, against 561 tracks. The rows' count, epoch and configuration pins are on their outer edges, so
those buses use the north and south channels (about 170 nets for the two rows on each side) and M7 over the
partitions. The handle delay line runs in the north or south channel as well.

The 337 descriptor pins (``desc_data`` and ``desc_valid``) are spread in bit order over the middle 90% of the west
edge, about 195 um, on M4 and M6. That is about 170 pins per layer, one every 1.15 um, against a track pitch of 48 nm
and 64 nm. The input registers sit in the west channel beside their pins. The mirror and credit pins are on the east
edge below the cache, and the APB pins are on the south edge east of the clock and reset pins. Each partition's scan
ports stand on the die edge beside its own scan pins, so that no chain crosses the die in the function mode's port
budget: chains 0 to 3 (``u_row0`` and ``u_row1``) on the north edge, chains 4 to 9 (``u_row2``, ``u_row3`` and
``u_cache``) on the south edge, and the top's own chains 10 and 11 with ``scan_en`` and ``test_mode`` on the south
edge east of the clock and reset pins.

Macro placement
~~~~~~~~~~~~~~~

Inside a row the 16 SRAMs stand in two strips of eight along the north and south edges, flush with the core edge. They
are placed in facing pairs, one MY beside one R0, so that the pins of both banks open into one shared pin channel and
their shared write nets cross it straight on M4. Pairs are spread evenly along the strip. About 290 signal nets leave
a pair (read data, write data and addresses of two macros). M3 and M5 give about 36 derated vertical tracks per um,
so a pin channel needs about 8 um, and we use 10.8 um. The update unit, the read multiplexer and the write broadcast
sit in the band between the strips, with the hash next to the ``op_`` edge.

The cache places its 8 SRAMs in the same pattern, table 0 in the south strip and table 1 in the north one. Its
``lk_`` pins are on its west edge, and its ``hit_``, ``pr_`` and ``ep_`` pins and its clock and reset face the top's
own logic on the south edge. A group of spare cells sits beside each row's update unit from the first floorplan on,
for the aging ECO.

Power
-----

Each partition carries a grid of M1 and M2 rails under M5 straps at a 2.16 um pitch and M6 straps at 4.32 um, with the M6 straps as
its supply pins. Every SRAM gets dedicated M5 straps, placed from its edges, which join its M4 supply bars to the M6
straps. The top adds rails and M5 and M6 straps at 4.32 um for its cells, M7 straps at a 10.8 um pitch across the
whole die that take the partitions' M6 pins, and M8 and M9 straps at a 10.8 um pitch. M7 is the top's only signal
layer over the partitions, so its straps stay sparse. The chip grid joins the block at the top's M9
straps, which are the feed points for analysis. Top signals route up to M7 and leave M8 and M9 to power.

The static IR-drop limit of 3% per rail is judged at the slow corner (SS, 0.63 V) and shared between the levels,
since their drops add:

* 1% inside each partition, fed at its M6 supply pins
* 2% at the top, fed at its M9 straps

Each SRAM is taken at 3 mW. The 72 macros draw 216 mW, which over a die of 434 x 217 um (0.094 mm2) is 2.3 W/mm2
before any logic. A row carries 48 mW of SRAM over 155 x 91 um (0.014 mm2), or 3.4 W/mm2 locally, which makes the
rows the densest load. The IR runs at placement check both shares, and the logic power comes from the activity of the
sustained-traffic run of the testbench.

Timing budgets
--------------

All budgets are taken at the SS corner (0.63 V, 100 C) with a setup uncertainty of 30 ps, and hold is also checked at
FF with 10 ps.

Top ports
~~~~~~~~~

Port delays are taken against the mean clock arrival at the block's registers, because the parser and the mirror
engine are balanced to the same insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - ports
     - external delay
     - left inside
     - path inside the block
   * - ``desc_valid``, ``desc_data``
     - 425 ps
     - 488 ps
     - pin to the west input register, setup included
   * - ``mir_credit``
     - 515 ps
     - 398 ps
     - pin to the credit input register
   * - ``mir_valid``, ``mir_data``
     - 515 ps
     - 398 ps
     - mirror register to the pin, clock to output included
   * - APB
     - 5 ns
     - 4.97 ns
     - pin to the APB slave's registers and back
   * - scan and test
     - 377 ps (40%)
     - 536 ps
     - pin to the first or from the last flop of a chain

The core ports are registered next to their pins, so each of these paths is one flop and a short wire. In the
``shift`` mode every port gets 4 ns (40% of 10 ns) on each side.

Partition ports
~~~~~~~~~~~~~~~

Every path across a partition edge runs from a register on one side to a register on the other, and the 913 ps left
after the setup uncertainty is split between the two. An input budget is the top's share up to the pin and an output
budget is the top's share after it. Each partition needs about 100 ps behind an input pin (pin buffer, a short wire,
setup and up to 30 ps of clock offset from the mean) and about 240 ps before an output pin (clock to output of 82 ps,
up to 120 um of wire with one buffer, and the offset). Repeated wire at SS costs about 0.67 ps/um after the launch.
Each budget gives the top its need plus half of the spare time, rounded to 25 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 10 10 10 10

   * - ports
     - top path
     - top need
     - partition need
     - budget
     - top margin
     - partition margin
   * - row ``op_`` and cache ``lk_`` inputs
     - west input register to the cache's west edge, 380 um, five loads
     - 370
     - 100
     - 600
     - 230
     - 213
   * - row ``cnt_`` outputs
     - ``u_row0`` outer edge to the minimum unit, 480 um and 10% detour
     - 370
     - 240
     - 525
     - 155
     - 148
   * - row ``cfg_`` and ``ep_epoch`` inputs
     - register file to the north edge of ``u_row0``, 520 um, four loads
     - 450
     - 250
     - 550
     - 100
     - 113
   * - row ``cfg_rdata``, ``ep_swept``, ``ep_ready``
     - the same 520 um back
     - 357
     - 240
     - 525
     - 168
     - 148
   * - cache ``hit_`` outputs, ``pr_drop``, ``ep_swept``, ``ep_ready``
     - cache south edge to the session table, 150 um
     - 155
     - 240
     - 450
     - 295
     - 223
   * - cache ``pr_`` and ``ep_epoch`` inputs
     - promotion and epoch registers to the cache, 150 um
     - 215
     - 100
     - 500
     - 285
     - 313
   * - row ``rst_n``
     - south-edge middle to the farthest row, 330 um, test-mode multiplexer
     - 367
     - 350
     - 450
     - 83
     - 113
   * - cache ``rst_n``
     - south-edge middle to the cache, 220 um, test-mode multiplexer
     - 290
     - 350
     - 450
     - 160
     - 113

All figures are in ps. The row registers ``cfg_valid``, ``cfg_addr`` and ``cfg_wdata`` before it decodes them into
the clock-gate enables of its shadow key words and into its read multiplexer, so its need behind those pins is only
the register's setup. That register adds a cycle to every key access (see the interface's register timing), which
the register file's pipeline absorbs. The reset pin is the
tightest, because the partition needs a fan-out tree behind it. Its rounding went to the partition, and the top can
start a buffer tree for the core reset early. A second reset register stage in each partition would change
the reset latency and is not planned.

Paths inside a row
~~~~~~~~~~~~~~~~~~

* Cycle 3: the second hash stage, the bank decode and the read address reach 16 macros with 943 - 30 - 55 = 858 ps
  less the clock to output of the hash register.
* Cycle 4: the read data leave the macro 240 ps after the clock and have 943 - 30 - 240 = 673 ps for the 16:1
  multiplexer, the wire from the farthest bank and the setup of the read-data register.
* Cycle 5: the forwarding select, the epoch compare, the 30-bit saturating add, the aging of the other half and the
  broadcast of the write data to 16 write ports have 858 ps less the clock to output of the read-data register.

Clock insertion
~~~~~~~~~~~~~~~

Insertion from the ``clk`` pin to every flop and SRAM clock pin is at most 590 ps through both levels, with at most
100 ps of skew, so that the block balances with the parser and the mirror engine. We design every sink into one
window at SS, 430 to 530 ps from the top's ``clk`` pin (280 to 350 ps at FF, where cells and wires are about 0.65
times as fast), and split it as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part of the path
     - SS
     - FF
     - set by
   * - top trunk, ``clk`` pin to a partition pin
     - 190 to 240 ps
     - 125 to 155 ps
     - balancing delays on each feed buffer
   * - ``sketch_row`` tree, its ``clk`` pin to its sinks
     - 215 to 260 ps
     - 140 to 170 ps
     - the row's own tree, published as its mean latency
   * - ``flow_cache`` tree, its ``clk`` pin to its sinks
     - 185 to 250 ps
     - 120 to 165 ps
     - the cache's own tree, published as its mean latency
   * - top groups, ``clk`` pin to the top's own sinks
     - 435 to 510 ps
     - 285 to 335 ps
     - trunk, group root and the group's own tree

Each partition builds a balanced tree from its ``clk`` pin, SRAM clock pins included (they hang on the register tree,
not on a macro tree of their own), with no deliberately late gates. Because every gate enable in the row comes from
a register (the input register loads in every cycle and the active key's gate takes a registered switch), the row's
spread is the tree's alone, about 48 ps at SS against 155 ps with the late gates. The abstract of each partition
carries the mean latency of its registers at SS, and the top balances against it.

The top's own sinks form two groups, each behind a root buffer at its centre and with a tree of its own: the west
input registers along the west channel, and everything east of the channel between the west and the east rows
(the south-east logic and the registers around the cache). The ``clk`` pin drives the two group roots and one feed buffer beside each of the five
partition pins over a trunk with twice the spacing on M5 to M7, at the layers' own width (those layers are
rect-only and their width tables have no double width). Each branch is then delayed, one
``BUFx12`` (about 25 ps) at a time, until its registers' mean arrival matches the latest branch. The structure is
written in the top's clock settings, and the stage script stays generic.

A clock gate or a level buffer drives its registers without a tree of its own, so its registers must lie close
together: at the top each drives at most 16 registers within 50 um of half-perimeter, and a gate whose registers
placement spreads further is copied once for each group. Without the bound the session table's gates drove
registers over up to 143 um, and sign-off read 106.8 ps of clock-pin slew at TT (at most 60 ps; run record
"Release runs: make signoff from a clean checkout").

The figures above are from the clock-tree stage with placement parasitics. The measured insertion and skew after
routing are in the run record "Clock structure", and the targets table of the README gives the run of record.

Verification
------------

A cycle-based reference model in Python (``model/``) follows this specification at the ports and registers. Its cache
is an ideal store with the specified visibility, so it predicts mirrors exactly only while no promotion can be dropped
and no entry can need an eviction, and it flags when that stops being true. The self-checking top-level testbench
replays stimulus and expectations that the model generates, and its runs are:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - covers
   * - ``workload``
     - register reset values, sustained full-rate traffic with many promoted flows, a query and statistics reads
       under full load, and ``CTRL.enable`` turned off and on again under full load with statistics reads around
       the writes
   * - ``counters``
     - back-to-back updates at distances 1 to 4, queries next to updates of one word, saturation
   * - ``mirror``
     - the 12-cycle visibility limit, drains against the next lookups of the drained flow, drains to one index, sessions, entries
       of the previous epoch
   * - ``credits``
     - credits during the sweep, at zero, in the request cycle, at saturation, and a core reset with requests out
   * - ``core_reset``
     - a core reset alone in traffic, APB accesses during and right after it
   * - ``apb_reset``
     - an APB reset alone in traffic and at rest, and the first access after it
   * - ``epochs``
     - aging under periodic flows, counters untouched for four and five epochs, cached flows across advances, the
       interval timer
   * - ``keys``
     - key writes under traffic, the switch at an advance, and the switch after 1 to 5 and 8 advances without an op
   * - ``stash``
     - refreshes against displaced copies, a full stash, drains with evictions, a promotion into the slot of an
       entry that dies while it drains
   * - ``registers``
     - the register map, unmapped and unaligned addresses, ``CTRL.enable``, the query wait, every session
   * - ``aging``
     - scrubbers under load across five epochs with known boundaries

Two things are not visible at the ports, namely whether a drain write met a lookup at one edge, and a fault in a hash
term, which only renames counters consistently. Beside the sign-off command, project scripts hold the placed
design to the floorplan and scan targets and run a four-state simulation in which no control output may be unknown
after reset.

Aging ECO
---------

After sign-off the aging rule changes so that a counter of the previous epoch reads at half its value instead of
zero. The rules in this section belong to the ECO design. Every other section of this document describes the base
design, and the ECO design follows it wherever this section does not replace a rule. The ports, registers and
outcomes of the ECO design are given in the interface specification, section "Aging ECO".

Counter rule
~~~~~~~~~~~~

With ``e`` the op's epoch, ``L`` its length and ``{tag, c}`` the counter that the op reads (after forwarding), the
ECO design takes the base of the count from the tag:

* tag ``e`` (current) gives ``base = c``
* tag ``e - 1`` (previous) gives ``base = floor(c / 2)``, which is ``c`` shifted right by one bit
* any other tag (older) gives ``base = 0``

An update writes ``{e, min(base + L, 2^30 - 1)}`` into its half, and a query returns ``base``. Only the previous
case differs from the base design, which takes 0 there. The other half of the word is aged as in the base design.
It keeps its tag and full count if the tag is ``e`` or ``e - 1`` and becomes ``{e, 0}`` otherwise.

We settled three points that the change leaves open:

* The half is rounded down. A previous count of 1 reads 0, and 1,001 reads 500.
* The half is taken once per epoch. The first update of a counter in an epoch writes the halved count with tag
  ``e``, and every later op of that epoch sees a current counter, through forwarding or the SRAM. A counter updated
  in every epoch therefore carries a decaying sum, and a whole epoch without an update of it clears it.
* A previous-epoch half is never rewritten as a halved current count by the neighbour aging or the scrubber. It
  stays ``{e - 1, c}`` until an update of its own half. Rewriting it as ``{e, floor(c / 2)}`` would read the same
  during epoch ``e``, but it would be halved again after the next advance instead of reading zero.

A count reached in the previous epoch cannot saturate when halved, because ``floor((2^30 - 1) / 2) + 65,535 =
536,936,446`` is below ``2^30 - 1``. The saturating adder is kept for the current case.

Where ``B(e)`` is the flow's own byte count in epoch ``e``, the estimate of a flow in ``e`` is at least ``B(e) +
floor(B(e - 1) / 2)`` when no row changed its key at the advance to ``e`` and no counter of the flow saturated
(section "Counter width under the ECO"). A collision can still only add bytes. This bound replaces the one given
under "Function" for the ECO design.

The carried half belongs to the counter, not to the flow. After an advance at which a row switched to a new key
(section "Keys"), the flow hashes to other counters in that row, and any previous-epoch half in them holds
other flows' bytes. The estimate is then at least ``B(e)``, as in the base design, and those halves can only raise
it. We do not clear previous halves in the epoch of a key switch, because the base bound still holds and the rule
would need a key-switch flag in the update unit.

The top is not changed. Its minimum unit, ``THRESHOLD`` compare, promotion and query take the rows' counts as they
come. A flow that sent at least twice ``THRESHOLD`` bytes of its own in the previous epoch reaches the threshold
with its first descriptor of the new epoch, provided the keys did not change at the advance and no counter of the
flow saturated. A cache entry of the previous epoch is then refreshed at once instead of after the flow crosses the
threshold again. The promise rests on the flow's bytes, not on a query. A flow that sends nothing in ``e`` still
shows half of its ``e - 1`` count to queries during ``e``, but that half reads 0 in ``e + 1``, so its first
descriptor there starts from its length.

Counter width under the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter that is updated in every epoch now carries half of its previous count on top of the bytes of the current
epoch. At 47 bytes per cycle and an interval of ``T`` cycles, the count at the end of an epoch stays below 47 x
``T`` x (1 + 1/2 + 1/4 + ...) = 94 x ``T``, twice the base design's figure. Counts are therefore exact only with
``EPOCH_INTERVAL`` below 11.4 M cycles (10.8 ms at 1.06 GHz), half of the base design's 22.8 M.

With a longer interval a counter can saturate, and the bound above holds only while no counter of the flow
saturates. A counter that stopped at 2^30 - 1 in ``e - 1`` carries 536,870,911 into ``e``. That is below a
``THRESHOLD`` that can be set up to 2^30 - 1, so the base design's rule that a saturated counter is at or above every
``THRESHOLD`` holds only in the epoch in which the counter saturated. A flow whose counter saturated in ``e - 1`` is
promoted by its first descriptor in ``e`` only if ``THRESHOLD`` is at most 536,870,911 plus its length.

Tag range under the ECO
~~~~~~~~~~~~~~~~~~~~~~~

The ECO gives the previous tag a value, so a word older than the previous epoch must never carry the code of the
previous epoch. The base design's sweep rule already ensures it, and the ECO adds no requirement to it.

* When an advance to ``e`` is allowed, every word of every bank has been swept since the last advance, so every
  tag is ``e - 1`` or ``e - 2`` relative to the new epoch (section "Tag range").
* The codes of ``e``, ``e - 1`` and ``e - 2`` are different modulo 4, and code ``e + 1`` is held by no word. An
  op of ``e`` reads ``e - 2`` as older (0) and ``e - 1`` as previous (half).
* The scrubbers of the new epoch start 8 cycles after ``ep_epoch`` changes at the row pins and need at least 128
  more cycles, about 137 under uniform traffic at one descriptor per cycle (section "Sweep time"). Only then can
  ``ep_swept`` rise, and the next advance needs it from all five partitions and at least 4 cycles since the last
  one. Every ``e - 2`` word is therefore rewritten as ``{e, 0}`` before the next advance.
* A word would read as previous while older only with a true epoch of ``e - 5``, which needs three advances
  without a sweep of its bank in between. The advance rule allows none. (With one missed sweep the word would be
  ``e - 3``, whose code ``e + 1`` still reads 0. The base design fails first, at ``e - 4``, whose code is current.)

The 8-cycle wait now also protects a value. After the change, an op of the old epoch ``e - 1`` still in flight
reads a word tagged ``e - 2`` as its own previous epoch, at half value, where the base design read 0. The last such
op reads at the end of its cycle 3 and writes at the end of its cycle 5, 2 and 4 cycles after ``ep_epoch``
changes, so no scrub of the new epoch can turn that word into ``{e, 0}`` before the op has used it.

The scrubber's read and drop rules are those of the base design (section "Scrubber"), and the ECO relies on them. A
scrub write back carries the live halves of its copy unchanged, so a copy taken before an update's write and written
after it would restore ``{e - 1, c}`` over the update's result. That cannot happen, because the scrubber never reads
a word at an update's write edge and drops a held copy at that edge.

Update loop timing
~~~~~~~~~~~~~~~~~~

The one-cycle loop runs from the operand registers of the update unit (the read-data register of the pipeline
table) through the epoch check and the saturating add to the write data of the 16 banks, and back through the
forwarding select into the operand registers. We timed the base row's global-routed database (commit ``1d86c20``)
at SS with OpenSTA, on global-route parasitics and ideal clocks, so the figures are estimates:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path of the base design
     - arrival (ps)
     - slack (ps)
   * - operand register ``target`` through the adder to ``wdata_in`` of bank 1
     - 795
     - 67.7
   * - op epoch register through the epoch compare and count select to ``wdata_in`` of bank 14
     - 782
     - 81.4
   * - epoch compare output (``current``)
     - 287
     -
   * - carry out of the low adder, before the count select
     - 566
     -
   * - worst path into the operand registers (forwarding branch)
     -
     - 99.1

The ECO adds three pieces to the unit:

* A compare of the tag with ``e - 1``. It has the depth of the existing compare, and ``e - 1`` already exists in
  the unit for the neighbour aging.
* A second adder of ``target[29:1]`` and ``L``, in parallel with the first. The shift is wiring, and the adder is
  one bit narrower in its upper part, so it is no deeper than the existing one.
* A three-way count select (current sum, halved sum, length) in place of the two-way one. This is the one added
  level on the loop, about 40 to 60 ps at SS with its load.

Both compares settle about 280 ps before the sum, so the select adds only its own gate to the worst path.

The slacks in the table do not rest on the setup that our timing uses. Their required times (795 + 67.7 = 862.7 ps
and 782 + 81.4 = 863.4 ps) leave about 50 ps for the macro's setup below 943 ps less the 30 ps uncertainty. That is
the typical figure, not the 55 ps that our timing takes with the derate. The run used ideal clocks and does not show whether the 5% OCV of
sign-off was applied, which is about 40 ps on a 795 ps path. With the 55 ps setup the worst write-data path of the
base design has 62.7 ps, and a select of 40 to 60 ps leaves 2.7 to 22.7 ps before repair. The forwarding branch,
which ends at flops, keeps 39.1 to 59.1 ps. If the OCV is not in these figures, it alone can take the whole margin
of the write-data path.

These hand figures therefore do not show that the loop closes, and the judge is the ECO's own sign-off run (setup at
SS in every mode on the ECO row, with extracted parasitics, propagated clocks, the 55 ps macro setup and 5% OCV).
The loop must close at 943 ps there, like the base design. Before the ECO is placed, we time the base loop on the
routed base row with the same settings and record its margin in this section. The worst path spends 228 ps in the
write-data broadcast (one buffer and the final AO32), which the ECO's repair can upsize. If the recorded margin is
below the select's delay, or the ECO's sign-off run misses on the loop, the three-way select is folded into the
final gate of the write-data broadcast, with the early compares as its selects, so that the ECO adds no logic level
to the loop.

Implementation and size
~~~~~~~~~~~~~~~~~~~~~~~

The ECO changes the update unit ``u_update`` (module ``row_update``) only:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - epoch check
     - adds the previous-epoch compare of the target tag
   * - saturating add
     - adds the halved sum of ``target[29:1]`` and the length, without saturation
   * - count select
     - chooses the current sum, the halved sum or the length, and drives ``update_data`` and the count register
       as before. If the loop needs it, the select is folded into the final gate of the write-data broadcast
       (section "Update loop timing").
   * - registers
     - none added or removed. The operand registers (``target``, ``other``, ``high_full``), the forwarding
       registers and the ``cnt_value`` register keep their width and timing. ``high_full`` serves the current
       case only.

The scrubbers, the hash, the row's pipeline and read skipping, the SRAM wrappers, the cache and the top are not
changed. The ECO design has the same ports, register map and reset values as the base design.

To size the change we synthesised ``row_update`` alone with Yosys and ABC on the ASAP7 RVT SS libraries, outside
the flow. The unit grows from 936 to 1,119 cells, 183 more. With the cells of the old count select that are
replaced and the repair's buffers and resizing, we expect 200 to 400 instances added or changed. The routed base
row holds about 34,000 instances (taps and end caps included, fillers not), so the limit of 5% is about 1,700 and
the ECO uses about 1%.

The 176 spare cells beside the update unit (160 gates and 16 flops, placed with the first floorplan) are used
where their types fit. Other new cells are placed in the free sites of the middle band, which is at the row's 52%
starting utilization. The outline, the pins, the macro placement and the power grid stay as they are, and only new
and resized cells are legalised. All four row instances take the one ECO block, and the top keeps its netlist and
layout but closes flat timing again on the ECO row's views under the same limits.

The RTL change is a patch in ``eco/`` that the build applies to a copy of the RTL, so the frozen design still
rebuilds. The ECO has its own sign-off configuration with the base design's limits. The same patch carries the
reference model's rule and the new cases of the interface specification's "Aging ECO" section, which the bench
runs ``counters`` and ``epochs`` take on for the ECO design.
