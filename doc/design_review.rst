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
     - open. Sign-off's IR drop is 0.42% in the row and 0.33% in the cache (run record "Partitions signed off"), and
       10.66% at the top (run record "Top closure and second partition pass"). Sign-off puts each partition's
       power at one node at its centre. With the same solver and the partitions' power over their M6-M7 via arrays
       the partitions' share is 1.73%, near the hand estimate of 1.9% (run record "Top power grid"), and 0.44%
       with M8 and M9 straps at 10.8 um (run record "Top grid: the own cells' drop and the partitions' feed").
       The own cells' 3.63% there came from the AO cells' default power, which the solver adds to the given
       powers; at the workload's power of the top's sign-off run the own check reads 1.20% on VDD and 0.39% on
       VSS for the top, 1.64% and 0.82% with the row's share (``make check-top-ir``, run record "Top IR check: the
       own cells at the workload's power")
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
     - The displaced entry takes the drained entry's slot at the write edge, so the drained entry stays searchable
       until then and no slot is needed. One slot is still held in reserve, and a promotion that would need it is
       dropped and counted.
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

Review of the aging ECO
-----------------------

The aging ECO changes the architecture, so it was reviewed in the same way. The reviewers had the requirements, the
plan's section "Aging ECO" and the interface specification's section "Aging ECO". Five faults were found. The
figures are hand calculations from those sections. The specification has since been fixed, and the fix column says
what it now states. None of the tests and runs in the last column has been run yet. In the cases below, ``e`` is the
new epoch and ``L`` the length of an update.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With ``THRESHOLD`` at 1,000,000, a flow sends 2,500,000 bytes in epoch ``e - 1``, and software writes new row
       keys and requests the advance to ``e``. The first descriptor of the flow in ``e`` (``L`` = 1,500) hashes
       with the new keys to four counters that hold only other flows' bytes, for example ``{e - 1, 4000}``. It
       returns 3,500 and is not promoted, while the plan's bound gives 1,251,500 and the interface promises the
       threshold with the first descriptor. The carried half belongs to the counter and not to the flow.
     - high
     - Fixed in both "Aging ECO" sections. The bound ``B(e) + floor(B(e - 1) / 2)`` and the first-descriptor
       promotion hold only across an advance at which no row switches to a changed key. After a key switch the
       estimate is at least ``B(e)``, as in the base design, and the halves of other flows can only raise it.
       Previous halves are not cleared at a key switch, because the base bound still holds and the rule would need
       a key-switch flag in the update unit. The interface table "Requests that meet in the ECO design" gives
       the case above (3,500).
     - bench run ``keys``, phase "key change and advance", on the ECO design with a heavy flow across the switch
       (not yet run)
   * - E2
     - The four counters of a flow are ``{e - 1, 1000}``, and the flow sends nothing in epoch ``e``. A query at
       the end of ``e`` gives ``QUERY_MIN`` 500, which is twice a ``THRESHOLD`` of 250. The first descriptor of
       the flow in ``e + 1`` (``L`` = 64) finds the tag older and returns 64, so it is not promoted. The
       interface sentence on a minimum of at least twice ``THRESHOLD`` at the end of the previous epoch can be
       read as that query value.
     - medium
     - Fixed in both "Aging ECO" sections. The promise is stated in terms of the flow's own bytes in the
       previous epoch (at least twice ``THRESHOLD``), not of its minimum or a query. The interface section
       "Counter values" states that a half carried through an epoch without an update reads 0 in the next one,
       although queries during that epoch returned half of it, and the interface table "Requests that meet in
       the ECO design" gives the case above (500, then 64).
     - bench run ``epochs``, a phase with a heavy flow that is silent for one epoch, queried at its end and
       updated in the next (not yet run)
   * - E3
     - With ``EPOCH_INTERVAL`` at 16,000,000 cycles, below the 22.8 M of section "Counter width", one flow at 47
       bytes per cycle ends ``e - 1`` at 752,000,000. In ``e`` it starts from 376,000,000 and saturates after
       about 14.85 M cycles, so the counts are not exact as that section states. With a longer interval and
       ``THRESHOLD`` at 600,000,000, a flow that sent 1,500,000,000 bytes in ``e - 1`` saturates, and its first
       descriptor in ``e`` (``L`` = 1,500) returns 536,872,411 and is not promoted. The plan's bound gives
       750,001,500, and the base design's rule that a saturated counter is at or above every ``THRESHOLD`` no
       longer holds after the halving.
     - medium
     - Fixed. The plan's section "Counter width under the ECO", referred to from "Counter width", and the interface
       section "Counter values" state that a counter stays below 94 x ``EPOCH_INTERVAL`` bytes, so counts are exact
       only with ``EPOCH_INTERVAL`` below 11.4 M cycles (10.8 ms). The bound and the first-descriptor promotion hold
       only while no counter of the flow saturates. A saturated counter carries 536,870,911 into the next epoch,
       and the saturation rule of the base design holds only in the epoch of the saturation. The interface table
       "Requests that meet in the ECO design" gives the case above (536,872,411).
     - bench run ``counters``, a phase with a saturated counter carried across an advance and ``THRESHOLD`` above
       536,870,911 (not yet run)
   * - E4
     - The update loop's margin does not follow from the plan's own figures. The base paths' required times,
       795 + 67.7 = 862.7 ps and 782 + 81.4 = 863.4 ps, imply with the 30 ps uncertainty an SRAM setup of about
       50 ps, the typical figure, whereas the plan times the macro with 55 ps. With 55 ps the write-data path has
       62.7 ps, and a select of 40 to 60 ps leaves 2.7 to 22.7 ps rather than 10 to 25 ps. The forwarding branch
       keeps 99.1 - 60 = 39.1 ps, not at least 40 ps. The figures come from ideal clocks, and the plan does not
       say whether they include the sign-off's 5% OCV, about 40 ps on a 795 ps path.
     - medium
     - Fixed in the plan's section "Update loop timing". It gives the recomputed figures (62.7 ps on the
       write-data path with 55 ps setup, 2.7 to 22.7 ps after the select, 39.1 to 59.1 ps on the forwarding
       branch) and the open question of OCV, and names the ECO's own sign-off run as the judge. The base loop is
       timed on the routed base row with the sign-off settings before the ECO is placed, and the margin is recorded
       there. If it is below the select's delay, or the sign-off run misses on the loop, the three-way select is
       folded into the final gate of the write-data broadcast, with the early compares as its selects.
     - the ECO's own sign-off run, setup at SS in every mode on the ECO row (not yet run)
   * - E5
     - The scrubber of a bank writes word 9 at edge E4 and moves on to word 10. An update of word 10 read it at E3
       and writes it at E5, and no op reads the bank at E5. The read rule lets the scrubber read word 10 at E5,
       which returns undefined data. The update's write cycle ends at that edge, and the plan does not say whether
       its drop covers a copy captured there. If it does not, the scrubber writes the undefined word back with
       only its older halves aged, which is a wrong count. The interface table calls the distance-2 read the only
       read and write of one address at one edge, and the ECO's two scrub cases rest on it. The rule is in the
       base design and is not changed by the ECO.
     - medium
     - Fixed in the specification. The RTL does not have the fault. The plan's read rule was incomplete, and the
       plan's section "Scrubber" and the interface table "Sketch rows" now state the rule of the base RTL. A
       scrubber does not read its current word at an edge at which an update of that word is in its write cycle.
       The update counts the word as swept, and the scrubber reads the next word instead. A read of the next word
       at the edge that finishes a word waits for an edge without an update write to the bank, unless that write is
       of the word just finished. In the case above the write of word 9 at E4 needs a free read port, so the
       scrubber reads word 10 at E4 and drops that copy at E5, when the update of word 10 is in its write cycle.
       A scrubber that had not read word 10 by E5 would count it as swept there and read word 11. The rule is not
       changed, the ECO relies on it, and the row's assertion on a read and write of one address at one edge
       checks it in every RTL simulation.
     - bench run ``aging``, a phase in which a lone update meets the scrubber's next word at its write edge. The
       behavioural model's inverted data then show as a wrong count (not yet run)

The following cases were worked through the ECO's rules with no fault found:

* Two updates of one counter ``{e - 1, 1001}`` in epoch ``e`` at distances 1, 2 and 3 (lengths 100 and 64)
  return 600 and 664 by forwarding or the SRAM, so the half is taken once. Across the advance, with the first
  update of ``e - 1``, they return 1,101 and 614, and on ``{e - 2, 1001}`` they return 600 and 364. At distance 1
  the second write carries the first result.
* A scrub write between an update's read and its write changes only older halves, which read 0 for the update
  either way, so the update's result and write stand. The last op of the old epoch writes 4 cycles after
  ``ep_epoch`` changes, before the 8-cycle wait ends, so no scrub clears a counter that it reads at half value.
* A halved count reaches at most 536,936,446 and never saturates, and ``{e - 1, 1073741823}`` gives 536,870,911
  plus the length.
* A query of a previous-epoch flow returns half the count and writes nothing (500 for 1,001, 0 for 1). An update
  one cycle behind the query reads the SRAM itself and returns the query's value plus its length.
* The minimum over rows holding ``{e, 1000}``, ``{e - 1, 3001}``, ``{e - 1, 1999}`` and ``{e - 2, 5000}`` is 100
  for an update of length 100. A flow with bytes in ``e - 1`` leaves no row of its own older than previous while
  the keys stay, so the bound is not broken by mixed states.
* Two advances in quick succession are at least 136 cycles apart (the 8-cycle wait and 128 words). A half left
  at ``e - 1`` reads 0 after the second one and is swept to the new epoch with a count of 0.
* At an allowed advance every tag is ``e - 1`` or ``e - 2``. A word two or more epochs old reads as previous only
  at a true epoch of ``e - 5``, three missed sweeps, and the base design already fails at ``e - 4``. Writes of
  old-epoch ops inside the 8-cycle wait do not count a word as swept, so an ``e - 2`` half that they keep is still
  swept.
