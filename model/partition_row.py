from typing import NamedTuple, Optional

from sketch import COUNT_MAX, KEY_WORDS, ROW_COUNTERS, counter_address, key_word_mask
from toeplitz import ToeplitzHash

BANKS = 16
WORDS = 128
COUNT_LATENCY = 5
READY_CYCLES = 129
SWEEP_WAIT = 8

# A sweep cannot finish before its wait and one word a cycle in every bank, so ep_swept stays low up to here.
SWEEP_EARLIEST = SWEEP_WAIT + WORDS

# An idle row must have finished its sweep by these cycles after the change, or after the last op that used a bank.
SWEEP_IDLE_LIMIT = SWEEP_WAIT + WORDS + 5
SWEEP_AFTER_TRAFFIC = WORDS + 12


class RowInputs(NamedTuple):
    rst_n: int = 1
    op_valid: int = 0
    op_query: int = 0
    op_key: int = 0
    op_length: int = 0
    op_epoch: int = 0
    cfg_valid: int = 0
    cfg_addr: int = 0
    cfg_wdata: int = 0
    ep_epoch: int = 0


class RowOutputs(NamedTuple):
    cnt_valid: int
    cnt_value: Optional[int]     # None: the model cannot tell, so the value is not checked
    cfg_rdata: Optional[int]
    ep_swept: Optional[int]      # None: not fixed in this cycle
    ep_ready: int


class Window:
    """Sweep window from one change of ep_epoch to the next."""

    def __init__(self, start, epoch):
        self.start = start
        self.epoch = epoch
        self.bank_busy = [start - 1] * BANKS
        self.blocked = set()
        self.finished = set()

    def update_finished(self, cycle):
        # A bank's sweep is over once it has had its time, and later traffic cannot undo that.
        if cycle < self.start + SWEEP_IDLE_LIMIT or len(self.finished) == BANKS:
            return
        for bank in range(BANKS):
            if bank not in self.blocked and cycle >= self.bank_busy[bank] + SWEEP_AFTER_TRAFFIC:
                self.finished.add(bank)


class RowPorts:
    """Cycle model of one sketch_row at its pins. Counter halves hold every value they can have, so a result that
    depends on how far an interrupted sweep got is reported as unknown."""

    def __init__(self, config_register=True):
        # The row registers cfg_valid, cfg_addr and cfg_wdata before it decodes them.
        self.config_register = config_register
        self.cycle = 0
        self.halves = [frozenset({(0, 0)})] * ROW_COUNTERS
        self.shadow = None
        self.active_key = None
        self.key_pending = False
        self.hasher = None
        self.pending = {}
        self.cfg_stage = (0, None, 0)
        self.rdata = None
        self.ready_cycle = None
        self.in_reset = True
        self.last_pin_epoch = 0
        self.window = None
        self.swept_expect = 0
        self.ops_taken = 0
        self.unknown_results = 0
        self.previous_op = None

    # KEYS
    def shadow_key(self):
        key = 0
        for word, value in enumerate(self.shadow):
            key |= value << (32 * word)
        return key

    def _set_active(self, key):
        self.active_key = key
        self.hasher = None if key is None else ToeplitzHash(key)

    def hash(self, flow_key):
        return self.hasher.hash(flow_key)

    # COUNTERS
    def read_counter(self, index, epoch):
        results = {count if tag == epoch % 4 else 0 for tag, count in self.halves[index]}
        return results.pop() if len(results) == 1 else None

    def _update(self, index, length, epoch):
        epoch %= 4
        target = set()
        for tag, count in self.halves[index]:
            base = count if tag == epoch else 0
            target.add((epoch, min(base + length, COUNT_MAX)))
        self.halves[index] = frozenset(target)
        other = set()
        for tag, count in self.halves[index ^ 1]:
            other.add((tag, count) if tag in (epoch, (epoch - 1) % 4) else (epoch, 0))
        self.halves[index ^ 1] = frozenset(other)
        counts = {count for _, count in target}
        return counts.pop() if len(counts) == 1 else None

    # SWEEP
    def _age_bank(self, bank, epoch, certain):
        live = (epoch, (epoch - 1) % 4)
        for index in range(bank * 2 * WORDS, (bank + 1) * 2 * WORDS):
            values = set()
            for tag, count in self.halves[index]:
                if tag in live:
                    values.add((tag, count))
                else:
                    values.add((epoch, 0))
                    if not certain:
                        values.add((tag, count))
            self.halves[index] = frozenset(values)

    def _close_window(self, end):
        window = self.window
        if window is None or end - window.start <= SWEEP_WAIT:
            return
        window.update_finished(end)
        for bank in range(BANKS):
            if bank not in window.blocked:
                self._age_bank(bank, window.epoch, bank in window.finished)

    def _bank_used(self, bank, cycle):
        window = self.window
        if window is not None and bank not in window.finished:
            window.bank_busy[bank] = max(window.bank_busy[bank], cycle)

    def _ports(self, cycle, op):
        # An op reads in its cycle 3 unless the op one ahead is an update of its word, and an update writes in its
        # cycle 5 unless the op one behind is an update of its word.
        previous = self.previous_op
        same = previous is not None and op is not None and previous[:2] == op[:2]
        if op is not None and not (same and previous[2]):
            self._bank_used(op[0], cycle + 2)
        if previous is not None and previous[2] and not (same and op[2]):
            self._bank_used(previous[0], cycle + 3)
        self.previous_op = op

    def block_sweep(self, bank):
        """The caller keeps the bank's read port busy in every cycle of this window from its wait on, with no
        update of word 0, so the bank's sweep cannot start."""
        self.window.blocked.add(bank)

    def _swept_expectation(self, cycle):
        window = self.window
        if window is None:
            return 0
        if cycle <= window.start + SWEEP_EARLIEST or window.blocked:
            return 0
        window.update_finished(cycle)
        return 1 if len(window.finished) == BANKS else None

    # CYCLE
    def step(self, inputs=RowInputs()):
        cycle = self.cycle
        ready = int(self.ready_cycle is not None and cycle >= self.ready_cycle)

        # outputs of this cycle
        if cycle in self.pending:
            outputs = RowOutputs(1, self.pending.pop(cycle), self.rdata, self.swept_expect, ready)
        else:
            outputs = RowOutputs(0, 0, self.rdata, self.swept_expect, ready)

        # epoch pin, judged by the register of its last value
        epoch_moved = bool(inputs.rst_n) and inputs.ep_epoch != self.last_pin_epoch
        if epoch_moved and ready:
            self._close_window(cycle)
            self.window = Window(cycle, inputs.ep_epoch)
            change = True
        else:
            change = False
        if epoch_moved and not ready and self.ready_cycle is not None:
            raise ValueError(f"cycle {cycle}: ep_epoch changed during the clearing sweep")

        # op taken in this cycle
        # The key switch follows the changes of ep_epoch, because the 2-bit epoch comes round again after four of
        # them. An op in the cycle of a change takes the switch itself.
        switched = False
        if inputs.rst_n and inputs.op_valid and ready:
            if inputs.op_epoch != inputs.ep_epoch:
                raise ValueError(f"cycle {cycle}: op epoch {inputs.op_epoch} differs from ep_epoch {inputs.ep_epoch}")
            if self.key_pending or epoch_moved:
                self._set_active(self.shadow_key())
                switched = True
            h = self.hash(inputs.op_key)
            if inputs.op_query:
                value = self.read_counter(h, inputs.op_epoch)
            else:
                value = self._update(h, inputs.op_length, inputs.op_epoch)
            if value is None:
                self.unknown_results += 1
            self.pending[cycle + COUNT_LATENCY] = value
            self.ops_taken += 1
            bank, word, _ = counter_address(h)
            self._ports(cycle, (bank, word, not inputs.op_query))
        else:
            self._ports(cycle, None)

        # configuration path and readback at the edge
        write, word, data = self.cfg_stage
        if not self.config_register:
            write, word, data = inputs.cfg_valid and inputs.rst_n, inputs.cfg_addr, inputs.cfg_wdata
        shadow_before = self.shadow
        if shadow_before is None or word is None:
            self.rdata = None
        else:
            self.rdata = shadow_before[word] if word < KEY_WORDS else 0
        if not inputs.rst_n:
            if self.shadow is None:
                self._set_active(None)
            else:
                self._set_active(self.shadow_key())
            self.shadow = [0] * KEY_WORDS
        elif write and word < KEY_WORDS:
            self.shadow = list(self.shadow)
            self.shadow[word] = data & key_word_mask(word)
        self.cfg_stage = (int(bool(inputs.cfg_valid and inputs.rst_n)), inputs.cfg_addr, inputs.cfg_wdata)

        # reset and the clearing sweep
        if not inputs.rst_n:
            self.pending.clear()
            self.previous_op = None
            self.key_pending = False
            self.ready_cycle = None
            self.in_reset = True
            self.window = None
            self.swept_expect = 0
            self.last_pin_epoch = 0
            if inputs.ep_epoch:
                raise ValueError(f"cycle {cycle}: ep_epoch must be 0 in reset")
        else:
            if self.in_reset:
                self.in_reset = False
                self.ready_cycle = cycle + READY_CYCLES
                self.halves = [frozenset({(0, 0)})] * ROW_COUNTERS
            self.last_pin_epoch = inputs.ep_epoch
            self.key_pending = (self.key_pending or epoch_moved) and not switched

        # ep_swept register
        if self.ready_cycle is not None and cycle + 1 >= self.ready_cycle:
            if change:
                self.swept_expect = 0
            elif self.window is None:
                self.swept_expect = 1
            else:
                self.swept_expect = self._swept_expectation(cycle + 1)
        else:
            self.swept_expect = 0

        self.cycle += 1
        return outputs
