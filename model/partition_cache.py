from typing import NamedTuple

from toeplitz import cache_fields

TABLES = 2
SLOTS = 512
BANK_SHIFT = 7
HIT_LATENCY = 5
DROP_LATENCY = 2
READY_CYCLES = 128
EPOCH_WAIT = 8
MOVE_LIMIT = 8
LAST_SLOT = SLOTS - 1


class CacheInputs(NamedTuple):
    rst_n: int = 1
    lk_valid: int = 0
    lk_query: int = 0
    lk_key: int = 0
    lk_epoch: int = 0
    pr_valid: int = 0
    pr_session: int = 0
    ep_epoch: int = 0


class CacheOutputs(NamedTuple):
    hit_valid: int
    hit_found: int
    hit_current: int
    hit_session: int
    pr_drop: int
    ep_swept: int
    ep_ready: int


class Lookup(NamedTuple):
    digest: int
    index: tuple
    epoch: int


class Stashed:
    """One stash entry. A refresh changes it in place, a new promotion or a displaced entry is a new object."""

    def __init__(self, tag, digest, session, index, age, evict_table=0, moves=0):
        self.tag = tag
        self.digest = digest
        self.session = session
        self.index = list(index)
        self.age = age
        self.evict_table = evict_table
        self.moves = moves


class Drain(NamedTuple):
    slot: int
    entry: Stashed
    index: tuple


def live(tag, epoch):
    return tag == epoch % 4 or tag == (epoch - 1) % 4


def bank(index):
    return index >> BANK_SHIFT


class CachePorts:
    """Cycle model of flow_cache at its pins: tables, stash, drains, evictions and sweep as the specification
    orders them. Table entries are (tag, digest, session, other index) or None."""

    def __init__(self, stash_depth=17):
        self.depth = stash_depth
        self.cycle = 0
        self.tables = [[None] * SLOTS for _ in range(TABLES)]
        self.stash = [None] * stash_depth
        self.age = 0
        self.lookups = {}
        self.promotions = {}
        self.pending_hits = {}
        self.pending_drops = set()
        self.epoch_pins = [0] * EPOCH_WAIT         # ep_epoch of the last 8 cycles, newest first
        self.ready_cycle = None
        self.in_reset = True
        self.swept = 0
        self.picked = None
        self.reading = None
        self.deciding = None
        self.sweep_active = [False, False]
        self.sweep_pointer = [0, 0]
        self.sweep_reads = [[], []]
        self.last_write = None
        self.events = {}

    def note(self, event):
        self.events[event] = self.events.get(event, 0) + 1

    # EPOCH
    @property
    def swept_epoch(self):
        return self.epoch_pins[EPOCH_WAIT - 1]

    def dead_tag(self):
        return (self.swept_epoch + 2) % 4

    # STASH
    def stash_live(self, digest, epoch):
        return [slot for slot, entry in enumerate(self.stash)
                if entry is not None and entry.digest == digest and live(entry.tag, epoch)]

    def free_slots(self):
        return [slot for slot, entry in enumerate(self.stash) if entry is None]

    def occupancy(self):
        return self.depth - len(self.free_slots())

    # LOOKUP
    def search(self, lookup):
        matches = self.stash_live(lookup.digest, lookup.epoch)
        if len(matches) > 1:
            raise RuntimeError(f"cycle {self.cycle}: {len(matches)} live stash copies of one digest")
        if matches:
            entry = self.stash[matches[0]]
            return 1, int(entry.tag == lookup.epoch % 4), entry.session
        for table in range(TABLES):
            entry = self.tables[table][lookup.index[table]]
            if entry is not None and entry[1] == lookup.digest and live(entry[0], lookup.epoch):
                return 1, int(entry[0] == lookup.epoch % 4), entry[2]
        return 0, 0, 0

    def lookup_reads(self, cycle):
        """Banks read by the lookup in its cycle 3 (pins two cycles earlier). A lookup skips the read of a table
        when the lookup one cycle ahead had the same slot there."""
        current = self.lookups.get(cycle - 2)
        if current is None:
            return [None, None]
        ahead = self.lookups.get(cycle - 3)
        reads = []
        for table in range(TABLES):
            if ahead is not None and ahead.index[table] == current.index[table]:
                reads.append(None)
                self.note("skipped read")
            else:
                reads.append(bank(current.index[table]))
        return reads

    # CYCLE
    def step(self, inputs=CacheInputs()):
        cycle = self.cycle
        ready = int(self.ready_cycle is not None and cycle >= self.ready_cycle)
        hit = self.pending_hits.pop(cycle, (0, 0, 0, 0))
        outputs = CacheOutputs(hit[0], hit[1], hit[2], hit[3], int(cycle in self.pending_drops), self.swept, ready)
        self.pending_drops.discard(cycle)

        if not inputs.rst_n:
            self._reset(inputs)
            self.cycle += 1
            return outputs
        if self.in_reset:
            self.in_reset = False
            self.ready_cycle = cycle + READY_CYCLES

        # LOOKUPS IN FLIGHT
        if inputs.lk_valid:
            if not ready:
                raise ValueError(f"cycle {cycle}: lookup before ep_ready")
            digest, index0, index1 = cache_fields(inputs.lk_key)
            self.lookups[cycle] = Lookup(digest, (index0, index1), inputs.lk_epoch)
        reads = self.lookup_reads(cycle)
        searching = self.lookups.get(cycle - 3)
        if searching is not None:
            found, current, session = self.search(searching)
            self.pending_hits[cycle - 3 + HIT_LATENCY] = (1, found, current, session if found else 0)
        self.lookups.pop(cycle - 9, None)

        # EPOCH TURN
        turn = self.epoch_pins[EPOCH_WAIT - 2] != self.epoch_pins[EPOCH_WAIT - 1]
        dying = (self.epoch_pins[EPOCH_WAIT - 2] + 2) % 4
        dead = self.dead_tag()

        # PROMOTION (captured at the last edge)
        promotion = self.promotions.pop(cycle, None)
        refreshed = []
        inserted = None
        if promotion is not None:
            lookup, session = promotion
            matches = self.stash_live(lookup.digest, lookup.epoch)
            free = self.free_slots()
            if matches:
                refreshed = matches
                self.note("refresh")
            elif len(free) >= 2:
                inserted = (free[0], Stashed(lookup.epoch % 4, lookup.digest, session, lookup.index, self.age))
                self.age += 1
            else:
                self.pending_drops.add(cycle - 1 + DROP_LATENCY)
                self.note("drop")
                promotion = None if not matches else promotion

        # DRAIN ISSUE
        issue = False
        if self.picked is not None:
            slot, entry, index = self.picked
            issue = (reads[0] is None or reads[0] != bank(index[0])) and \
                    (reads[1] is None or reads[1] != bank(index[1]))
            if not issue:
                self.note("drain blocked")

        # DRAIN DECISION (read two edges ago)
        writes = [None, None]
        removed = None
        displaced = None
        if self.deciding is not None:
            removed, writes, displaced = self._decide(self.deciding, promotion, refreshed, turn, dying, dead)

        # SWEEP
        sweep_read = [False, False]
        for table in range(TABLES):
            if self.sweep_active[table] and not issue:
                pointer = self.sweep_pointer[table]
                if reads[table] is None or reads[table] != bank(pointer):
                    sweep_read[table] = True
        sweep_writes = [None, None]
        for table in range(TABLES):
            if self.sweep_reads[table] and self.sweep_reads[table][0][0] == cycle:
                _, slot = self.sweep_reads[table].pop(0)
                entry = self.tables[table][slot]
                if entry is not None and entry[0] == dead:
                    if writes[table] is not None or self.deciding is not None:
                        raise RuntimeError(f"cycle {cycle}: sweep and drain write in one cycle")
                    sweep_writes[table] = slot
                    self.note("sweep clear")

        # PICK FOR THE NEXT CYCLE
        excluded = set()
        for stage in (self.reading, self.deciding):
            if stage is not None:
                excluded.add(stage.slot)
        if issue:
            excluded.add(self.picked.slot)
        candidates = [slot for slot, entry in enumerate(self.stash) if entry is not None and slot not in excluded]
        if candidates:
            slot = min(candidates, key=lambda slot: self.stash[slot].age)
            entry = self.stash[slot]
            next_picked = Drain(slot, entry, tuple(entry.index))
        else:
            next_picked = None

        # EDGE: TABLES
        for table in range(TABLES):
            if writes[table] is not None:
                slot, value = writes[table]
                self.tables[table][slot] = value
            if sweep_writes[table] is not None:
                self.tables[table][sweep_writes[table]] = None

        # EDGE: STASH
        for slot in refreshed:
            entry = self.stash[slot]
            if self.deciding is not None and slot == self.deciding.slot:
                continue
            entry.tag = promotion[0].epoch % 4
            entry.session = promotion[1]
        if removed is not None:
            self.stash[removed] = displaced
        invalidated = set()
        if turn:
            for slot, entry in enumerate(self.stash):
                if entry is not None and entry.tag == dying and slot not in refreshed and slot != removed:
                    self.stash[slot] = None
                    invalidated.add(slot)
                    self.note("stash invalidation")
        if inserted is not None:
            self.stash[inserted[0]] = inserted[1]

        # EDGE: DRAIN PIPELINE
        # A drain whose entry dies at its read edge or at the edge after it ends there with no write. Its slot is
        # free for the next pick, and a promotion that claims it is not cleared by the dead entry's decision.
        dropped = [stage for stage in (self.reading, self.picked if issue else None)
                   if stage is not None and stage.slot in invalidated]
        if dropped:
            self.note("drain dropped")
        self.deciding = None if self.reading in dropped else self.reading
        self.reading = self.picked if issue and self.picked not in dropped else None
        # A pick whose entry dies at this edge is dropped, so that a promotion into the freed slot is not drained
        # with the old entry's indices.
        if next_picked is not None and next_picked.slot in invalidated:
            next_picked = None
            self.note("pick dropped")
        self.picked = next_picked

        # EDGE: SWEEP
        finish = False
        for table in range(TABLES):
            if sweep_read[table]:
                self.sweep_reads[table].append((cycle + 2, self.sweep_pointer[table]))
                if self.sweep_pointer[table] == LAST_SLOT:
                    self.sweep_active[table] = False
                    finish = not any(self.sweep_active)
                self.sweep_pointer[table] += 1
            if turn:
                self.sweep_active[table] = True
                self.sweep_pointer[table] = 0
        if turn:
            finish = False

        # EDGE: PROMOTION CAPTURE
        if inputs.pr_valid:
            lookup = self.lookups.get(cycle - 8)
            if lookup is None:
                raise ValueError(f"cycle {cycle}: pr_valid without a lookup 8 cycles earlier")
            self.promotions[cycle + 1] = (lookup, inputs.pr_session)

        # EDGE: EPOCH AND STATUS
        change = inputs.ep_epoch != self.epoch_pins[0]
        initialised = self.ready_cycle is not None and cycle + 1 == self.ready_cycle
        if change:
            if not ready:
                raise ValueError(f"cycle {cycle}: ep_epoch changed during the clearing sweep")
            self.swept = 0
        elif finish or initialised:
            self.swept = 1
        self.epoch_pins = [inputs.ep_epoch] + self.epoch_pins[:-1]
        if self.sweep_pointer[0] > LAST_SLOT:
            self.sweep_pointer[0] = 0
        if self.sweep_pointer[1] > LAST_SLOT:
            self.sweep_pointer[1] = 0

        self.cycle += 1
        return outputs

    def _decide(self, drain, promotion, refreshed, turn, dying, dead):
        slot, entry, index = drain
        cycle = self.cycle
        if self.stash[slot] is not entry:
            raise RuntimeError(f"cycle {cycle}: the deciding drain's entry has left stash slot {slot}")
        tag, session = entry.tag, entry.session
        if promotion is not None and promotion[0].digest == entry.digest:
            tag, session = promotion[0].epoch % 4, promotion[1]
            self.note("refresh at the write edge")

        state = [self.tables[table][index[table]] for table in range(TABLES)]
        empty = [value is None or value[0] == dead for value in state]
        same = [not empty[table] and state[table][1] == entry.digest for table in range(TABLES)]
        if same[0]:
            target = 0
        elif same[1]:
            target = 1
        elif empty[0]:
            target = 0
        elif empty[1]:
            target = 1
        else:
            target = entry.evict_table
        evicting = not any(same) and not any(empty)

        writes = [None, None]
        if tag == dead:
            self.note("dead drain")
            return slot, writes, None
        writes[target] = (index[target], (tag, entry.digest, session, index[1 - target]))
        if not evicting:
            self.note("drain write")
            return slot, writes, None

        # DISPLACED ENTRY
        self.note("eviction")
        old = state[target]
        other_index = old[3]
        displaced_index = [index[0], index[1]]
        displaced_index[1 - target] = other_index
        copies = [other for other_slot, other in enumerate(self.stash)
                  if other is not None and other.digest == old[1] and other.tag in (old[0], (old[0] + 1) % 4)]
        promoted_copy = promotion is not None and promotion[0].digest == old[1] and \
            cycle - 1 + DROP_LATENCY not in self.pending_drops
        if copies or promoted_copy:
            self.note("displaced duplicate")
            return slot, writes, None
        if turn and old[0] == dying:
            self.note("displaced dies")
            return slot, writes, None
        if entry.moves >= MOVE_LIMIT - 1:
            self.note("chain end")
            return slot, writes, None
        displaced = Stashed(old[0], old[1], old[2], displaced_index, entry.age, 1 - target, entry.moves + 1)
        return slot, writes, displaced

    def _reset(self, inputs):
        if inputs.ep_epoch:
            raise ValueError(f"cycle {self.cycle}: ep_epoch must be 0 in reset")
        depth = self.depth
        events = self.events
        cycle = self.cycle
        self.__init__(depth)
        self.events = events
        self.cycle = cycle
