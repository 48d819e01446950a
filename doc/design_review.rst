Design review
=============

Before design work began, the plan was reviewed against the requirements by reviewers who took no part in the
design. They worked concrete cases through it step by step, recomputed its budgets and reported each fault with the
case that shows it. All fifteen findings were accepted and the plan was fixed before the specification was written. The figures
in the failing cases are hand calculations from the plan, not results of runs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The mirror engine grants its credits right after a common reset, while the block ignores ``mir_credit`` during
       its 128-cycle initialisation sweep. The block then holds no credits while the engine believes it holds them
       all, and a core reset alone loses the credits of requests still in the engine.
     - high
     - Credits count from the first cycle after the synchronised core reset ends. The mirror engine is reset with
       the core reset and does not pulse before it ends.
     - bench run ``credits``, phases "sweep credits" and "reset with requests out"
   * - 2
     - At one descriptor per cycle there is never a cycle without a lookup, so a stash that drains only on empty
       cycles fills after 16 promotions and drops every later one while the tables stay empty.
     - high
     - A drain uses any cycle in which the lookup leaves both candidate banks free (56% of cycles at full uniform
       rate). Stale stash entries are invalidated after an advance.
     - bench run ``workload``, phase "workload"
   * - 3
     - A flow that returns to one bank every 2 to 5 cycles never leaves the scrubber a free window, so the epoch
       cannot advance. An update that reads a word just after the scrub read writes an unaged half back, which reads
       as current again four epochs later.
     - high
     - Every update ages the other half of its word. The scrubber works per word in any free read slot, writes in a
       later free write slot, and drops its word if an update reached it in between.
     - bench run ``epochs``, phases "untouched counters", "period 1..5 advance" and "period 4 and 5", and run
       ``aging``, phases "aging" and "aged counters"
   * - 4
     - A drained flow's next lookup reads exactly the slot being written, at the write edge. The read data are
       undefined, the stash copy is already gone, and a descriptor 12 cycles after the crossing is not mirrored.
     - high
     - A bypass in each table gives a same-edge reader the write data. A drained entry stays in the stash until every
       lookup that read before its write has searched the stash.
     - bench run ``mirror``, phase "drain collision" (whether the write met the lookup at one edge is not seen
       at the ports)
   * - 5
     - Two flows share a table-0 slot. The second drain reads the slot one cycle after the first, still sees it free
       and overwrites the first entry, which is then in neither table nor stash.
     - high
     - A drain or sweep that reads a slot with a write in flight decides on the pending data.
     - bench run ``mirror``, phase "same index drains"
   * - 6
     - With every horizontal top net in the middle channel, about 450 nets cross its east end, more than M4 and M6
       can carry in 12 um beside the rails, straps and the input flops' access.
     - high
     - Channels along the west, north and south edges as well. Only the op and lookup bus (316 nets) uses the middle
       channel, the rows' count, epoch and configuration pins go on their outer edges, and the query key sits beside
       the west input register.
     - covered. The top's global route ends with no overflow on any layer, with the middle channel the hottest
       region on its congestion map (top closure and second partition pass, section "Top")
   * - 7
     - The 337 descriptor pins do not fit the 12 um channel mouth on the west edge, which offers 250 M4 tracks.
     - high
     - A west channel along the whole edge, with the pins spread over about 190 um on M4 and M6.
     - covered. The top's floorplan check holds the pin sides (337 of 337 descriptor pins west), and the top's
       global route ends with no overflow (top closure and second partition pass, section "Top")
   * - 8
     - At a mean cell area of 0.15 um2 the partitions need a top wider than the 400 um first planned, so the plan
       had no area margin.
     - medium
     - The die is sized from the partitions after the first synthesis (about 430 x 215 um). Starting utilization is
       defined as standard cells with taps plus macros over the core area.
     - own target checks: utilization of both partitions (52.0%, 54.0%), the top's aspect (2:1) and channels (at
       most 11.54 um) on the 449.28 x 224.64 um outline
   * - 9
     - With 216 mW of SRAM over the die and bump feeding, the top's drop comes to about 2.2%, over a 2% share.
     - medium
     - The top is fed at its M9 straps, where the chip grid joins the block. The split stays 1% in each partition and
       2% at the top, checked by an IR run at placement on each level.
     - partly covered. Sign-off's IR drop is 0.62% in the row and 0.34% in the cache (first full pass); the top has no
       sign-off run yet
   * - 10
     - Under one descriptor per cycle a query never finds an idle cycle, and a read that holds ``apb_pready`` low
       hangs the bus.
     - medium
     - The query waits at most ``QUERY_WAIT`` cycles and then ends with a timeout status. ``apb_pready`` never waits
       on a query.
     - bench run ``workload``, phase "workload" (query under full load), and run ``registers``, phase "query wait"
   * - 11
     - A key takes ten APB writes, several hundred core cycles per row. In between each row hashes with a partial
       key, and a flow's estimate can fall below its true count.
     - medium
     - Keys are written to a shadow copy and switch in all rows with the first op of the next epoch.
     - bench run ``keys``, phases "shadow writes in traffic" and "key change and advance"
   * - 12
     - At an advance, an op stamped with the old epoch reads a cache slot at the edge at which the new sweep
       invalidates it, misses, and its flow is not mirrored.
     - medium
     - Every write that judges staleness by the new epoch waits until every old-epoch op has passed its reads
       (8 cycles).
     - bench run ``epochs``, phase "cached flow over advance"
   * - 13
     - A heavy flow's stash entry goes stale at an advance while nothing drains, and each of its new promotions is
       dropped as a duplicate of the dead entry, so the flow is not mirrored for a whole epoch.
     - high
     - A promotion that matches a stash entry refreshes its tag and session. A stale stash entry counts as free and is
       invalidated after an advance.
     - bench run ``epochs``, phase "three advances full load", and run ``stash``, phase "previous epoch stash"
   * - 14
     - With the stash full, an evicting drain needs one more slot for the displaced entry while the drained one must
       stay searchable, and the displaced entry is lost.
     - medium
     - One stash slot is held in reserve for evictions. A promotion that would need it is dropped and counted.
     - bench run ``stash``, phases "stash full" and "burst drains with evictions"
   * - 15
     - A single flow at one descriptor per cycle uses one bank of every row and table at every edge, so those banks
       are never swept and the epoch cannot advance while the flow lasts.
     - medium
     - An op whose word or slot matches the op just ahead skips its read, and the freed slot goes to the scrubber or
       sweep. The second review below adds the matching rule for the write port.
     - bench run ``epochs``, phase "period 1..5 advance" (period 1)

The review also confirmed, by the same kind of hand calculation, both end-to-end cycle limits of the schedule, the
rows' two-write forwarding window, the field widths, the port budgets at SS, a clock insertion of about 450 ps against
590 ps and the four-phase APB handshake across an APB reset alone.

Review of the refinements
-------------------------

The read skipping of finding 15 and the cache's in-flight rules changed the architecture, so they were reviewed in
the same way. Four further cases were found, and each led to a rule of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 28 28 18 22

   * - item
     - failing case
     - rule
     - status
     - covered by
   * - R1
     - A descriptor one cycle behind a query of the same word skips its SRAM read. The query wrote nothing, so the
       descriptor adds its length to stale data and the counter loses bytes.
     - An op skips its read only when the op ahead is an update of the same word, which forwards it. A query never
       counts as the op ahead.
     - fixed in the RTL
     - bench run ``counters``, phase "query order"
   * - R2
     - A lookup that skips its table read keeps the data of the lookup ahead. If a drain writes the slot in between,
       the skipped lookup misses a flow that has just drained.
     - A skipped lookup is a reader for the in-flight rules, and drain or sweep writes to the slot update the data
       that it inherits.
     - fixed in the RTL
     - bench run ``mirror``, phase "every cycle"
   * - R3
     - An old copy of a flow, displaced into the stash by another drain, later drains over the flow's refreshed
       entry and restores the old tag.
     - A displaced entry is discarded if the stash holds its digest with a newer or equal tag. An entry refreshed
       during its drain must not lose the refresh.
     - fixed in the RTL. The drain write carries a refresh that lands up to its write edge, so the entry leaves
       the stash instead of draining again
     - bench run ``stash``, phase "refresh displaced"
   * - R4
     - Read skipping frees the read port but not the write port, because every update of a single flow still
       writes. The scrubber finds no free write slot and the advance still waits.
     - An update whose next op updates the same word does not write the SRAM, and the freed write slot goes to the
       scrubber.
     - fixed in the RTL
     - bench run ``epochs``, phase "period 1..5 advance" (period 1)
