import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import generate_partition_cases as generator  # noqa: E402
from partition_cache import SLOTS, CacheInputs, CachePorts  # noqa: E402
from partition_row import SWEEP_EARLIEST, SWEEP_IDLE_LIMIT, RowInputs, RowPorts  # noqa: E402
from sketch import SketchRow, counter_address  # noqa: E402
from toeplitz import CACHE_HASH, ROW_KEY_BITS, ToeplitzHash, cache_fields  # noqa: E402

SOURCE = random.Random(7)
KEY = SOURCE.getrandbits(ROW_KEY_BITS)


# ROW HELPERS
def ready_row():
    row = RowPorts()
    for _ in range(3):
        row.step(RowInputs(rst_n=0))
    while not row.step().ep_ready:
        pass
    return row


def program(row, key, epoch):
    for word in range(10):
        row.step(RowInputs(cfg_valid=1, cfg_addr=word, cfg_wdata=(key >> (32 * word)) & 0xFFFFFFFF,
                           ep_epoch=epoch))
    row.step(RowInputs(ep_epoch=epoch))
    row.step(RowInputs(ep_epoch=epoch))


def op(row, flow, length, epoch, query=False):
    return row.step(RowInputs(op_valid=1, op_query=int(query), op_key=flow, op_length=length, op_epoch=epoch,
                              ep_epoch=epoch))


def run_until_count(row, epoch):
    for _ in range(5):
        outputs = row.step(RowInputs(ep_epoch=epoch))
        if outputs.cnt_valid:
            return outputs.cnt_value
    raise AssertionError("no count")


def placed(hasher, target, rng):
    base = rng.getrandbits(296)
    columns = [hasher.hash(1 << bit) for bit in range(32)]
    return base ^ generator.solve_gf2(columns, target ^ hasher.hash(base), rng)


# ROW
def test_row_ready_and_count_latency():
    row = RowPorts()
    row.step(RowInputs(rst_n=0))
    row.step(RowInputs(rst_n=0))
    first_high = row.cycle
    cycles = [row.step().ep_ready for _ in range(140)]
    assert cycles.index(1) == 129
    assert row.ready_cycle == first_high + 129
    start = row.cycle
    op(row, 5, 100, 0)
    outputs = [row.step() for _ in range(6)]
    assert [o.cnt_valid for o in outputs] == [0, 0, 0, 0, 1, 0]
    assert outputs[4].cnt_value == 100
    assert row.cycle == start + 7


def test_row_counts_match_the_ideal_row():
    row = ready_row()
    program(row, KEY, 0)
    ideal = SketchRow()
    for word in range(10):
        ideal.write_key_word(word, (KEY >> (32 * word)) & 0xFFFFFFFF)
    rng = random.Random(3)
    flows = [rng.getrandbits(296) for _ in range(12)]
    expected = []
    seen = []
    epoch = 1
    for index in range(600):
        if index == 300:
            epoch = 2
        flow = rng.choice(flows)
        query = rng.random() < 0.2
        length = rng.randint(0, 5000)
        outputs = op(row, flow, length, epoch, query)
        expected.append(ideal.op(flow, length, epoch, query)[1])
        if outputs.cnt_valid:
            seen.append(outputs.cnt_value)
    for _ in range(6):
        outputs = row.step(RowInputs(ep_epoch=epoch))
        if outputs.cnt_valid:
            seen.append(outputs.cnt_value)
    assert seen == expected


def test_row_readback_and_key_switch_follow_the_configuration_register():
    row = ready_row()
    row.step(RowInputs(cfg_valid=1, cfg_addr=3, cfg_wdata=0xDEADBEEF))
    values = [row.step(RowInputs(cfg_addr=3)).cfg_rdata for _ in range(4)]
    assert values == [0, 0, 0xDEADBEEF, 0xDEADBEEF]
    row.step(RowInputs(cfg_valid=1, cfg_addr=9, cfg_wdata=0xFFFFFFFF))
    values = [row.step(RowInputs(cfg_addr=9)).cfg_rdata for _ in range(3)]
    assert values[-1] == 0x7FFFF
    assert [row.step(RowInputs(cfg_addr=12)).cfg_rdata for _ in range(3)][-1] == 0

    # A word written in the cycle before the first op of an epoch misses the switch, one written earlier joins it.
    row.step(RowInputs(cfg_valid=1, cfg_addr=0, cfg_wdata=0x1111, ep_epoch=0))
    row.step(RowInputs(ep_epoch=0))
    row.step(RowInputs(cfg_valid=1, cfg_addr=1, cfg_wdata=0x2222, ep_epoch=1))
    op(row, 1, 1, 1)
    assert row.active_key & 0xFFFFFFFF == 0x1111
    assert (row.active_key >> 32) & 0xFFFFFFFF == 0
    assert row.shadow_key() >> 32 & 0xFFFFFFFF == 0x2222


def test_row_key_switch_follows_changes_of_the_epoch_pin():
    row = ready_row()
    program(row, KEY, 0)
    op(row, 1, 1, 0)
    assert row.active_key == 0

    # Four changes without an op bring ep_epoch back to the value of the last switch.
    for epoch in (1, 2, 3, 0):
        for _ in range(SWEEP_IDLE_LIMIT + 4):
            row.step(RowInputs(ep_epoch=epoch))
    op(row, 1, 1, 0)
    assert row.active_key == KEY

    # An op in the cycle of a change takes the switch, and later ops of the epoch keep the key.
    program(row, KEY ^ 1, 0)
    op(row, 1, 1, 1)
    assert row.active_key == KEY ^ 1
    program(row, KEY ^ 2, 1)
    op(row, 1, 1, 1)
    assert row.active_key == KEY ^ 1


def test_row_stale_half_is_aged_by_full_sweeps():
    row = ready_row()
    program(row, KEY, 0)
    hasher = ToeplitzHash(KEY)
    rng = random.Random(4)
    flow = placed(hasher, 0x123, rng)
    op(row, flow, 700, 1)
    epoch = 1
    for _ in range(4):
        epoch = (epoch + 1) % 4
        for _ in range(SWEEP_IDLE_LIMIT + 4):
            row.step(RowInputs(ep_epoch=epoch))
    op(row, flow, 0, epoch, query=True)
    assert run_until_count(row, epoch) == 0


def test_row_previous_half_wraps_when_no_sweep_runs():
    row = ready_row()
    program(row, KEY, 0)
    hasher = ToeplitzHash(KEY)
    rng = random.Random(5)
    flow = placed(hasher, 0x456, rng)
    op(row, flow, 900, 1)
    for _ in range(SWEEP_IDLE_LIMIT + 4):
        row.step(RowInputs(ep_epoch=1))
    for epoch in (2, 3, 0):
        for _ in range(4):
            row.step(RowInputs(ep_epoch=epoch))
    for _ in range(4):
        row.step(RowInputs(ep_epoch=1))
    op(row, flow, 0, 1, query=True)
    assert run_until_count(row, 1) == 900


def test_row_interrupted_sweep_leaves_stale_counts_unknown():
    row = ready_row()
    program(row, KEY, 0)
    hasher = ToeplitzHash(KEY)
    rng = random.Random(6)
    flow = placed(hasher, 0x789, rng)
    op(row, flow, 300, 1)
    for _ in range(SWEEP_IDLE_LIMIT + 4):
        row.step(RowInputs(ep_epoch=1))
    for epoch in (2, 3):
        for _ in range(SWEEP_IDLE_LIMIT + 4):
            row.step(RowInputs(ep_epoch=epoch))
    for _ in range(40):
        row.step(RowInputs(ep_epoch=0))
    for _ in range(4):
        row.step(RowInputs(ep_epoch=1))
    op(row, flow, 0, 1, query=True)
    assert run_until_count(row, 1) == 0
    assert row.read_counter(hasher.hash(flow), 1) == 0


def test_row_swept_falls_and_rises_on_an_idle_row():
    row = ready_row()
    start = row.cycle
    swept = [row.step(RowInputs(ep_epoch=1)).ep_swept for _ in range(SWEEP_IDLE_LIMIT + 3)]
    assert swept[0] == 1 and swept[1] == 0
    assert all(value == 0 for value in swept[1:SWEEP_EARLIEST + 1])
    assert swept[SWEEP_IDLE_LIMIT] == 1
    assert row.window.start == start


# CACHE HELPERS
def ready_cache():
    cache = CachePorts(17)
    for _ in range(3):
        cache.step(CacheInputs(rst_n=0))
    while not cache.step().ep_ready:
        pass
    return cache


def keyed(index0, index1, rng):
    base = rng.getrandbits(296)
    columns = [CACHE_HASH.hash(1 << bit) for bit in range(32)]
    target = index0 | (index1 << 9)
    reduced = [column & 0x3FFFF for column in columns]
    return base ^ generator.solve_gf2(reduced, target ^ (CACHE_HASH.hash(base) & 0x3FFFF), rng)


class Driver:
    def __init__(self, cache):
        self.cache = cache
        self.outputs = []

    def step(self, key=None, promote=None, epoch=0):
        self.outputs.append(self.cache.step(CacheInputs(
            lk_valid=int(key is not None), lk_key=key or 0, lk_epoch=epoch, pr_valid=int(promote is not None),
            pr_session=promote or 0, ep_epoch=epoch)))
        return self.outputs[-1]

    def promote(self, key, session, epoch=0):
        self.step(key, epoch=epoch)
        for _ in range(7):
            self.step(epoch=epoch)
        self.step(promote=session, epoch=epoch)

    def result(self, key, epoch=0):
        self.step(key, epoch=epoch)
        for _ in range(4):
            self.step(epoch=epoch)
        outputs = self.step(epoch=epoch)
        assert outputs.hit_valid
        return outputs.hit_found, outputs.hit_current, outputs.hit_session


# CACHE
def test_cache_ready_at_128_and_lookup_latency():
    cache = CachePorts(17)
    cache.step(CacheInputs(rst_n=0))
    ready = [cache.step().ep_ready for _ in range(130)]
    assert ready.index(1) == 128
    driver = Driver(cache)
    driver.step(12345)
    valid = [driver.step().hit_valid for _ in range(6)]
    assert valid == [0, 0, 0, 0, 1, 0]


def test_cache_promotion_visible_seven_cycles_later():
    driver = Driver(ready_cache())
    rng = random.Random(8)
    key = keyed(10, 20, rng)
    driver.step(key)
    for distance in range(1, 10):
        driver.step(key if distance in (6, 7) else None, promote=3 if distance == 8 else None)
    for _ in range(8):
        driver.step()
    results = [(o.hit_found, o.hit_session) for o in driver.outputs if o.hit_valid]
    assert results == [(0, 0), (0, 0), (1, 3)]


def test_cache_drop_when_one_slot_is_left():
    # Every lookup reads bank 0 of table 0 from alternating slots, so no entry can drain.
    cache = ready_cache()
    driver = Driver(cache)
    rng = random.Random(9)
    blockers = [keyed(word, 100 + word, rng) for word in (1, 2)]
    flows = [keyed(10 + index, 200 + index, rng) for index in range(18)]
    schedule = []
    for key in flows:
        schedule += [key, blockers[0], blockers[1]]
    schedule += [blockers[index % 2] for index in range(14)]
    drops = 0
    for cycle, key in enumerate(schedule):
        promote = 7 if cycle >= 8 and schedule[cycle - 8] in flows else None
        drops += driver.step(key, promote=promote).pr_drop
    assert cache.occupancy() == 16
    assert drops == 2


def test_cache_drain_prefers_table_0_then_evicts_and_limits_chains():
    cache = ready_cache()
    driver = Driver(cache)
    rng = random.Random(10)
    first = keyed(5, 6, rng)
    second = keyed(5, 7, rng)
    for key in (first, second):
        driver.promote(key, 4)
        for _ in range(10):
            driver.step()
    assert cache.tables[0][5][1] == cache_fields(first)[0]
    assert cache.tables[1][7][1] == cache_fields(second)[0]
    third = keyed(5, 7, rng)
    driver.promote(third, 5)
    for _ in range(20):
        driver.step()
    assert driver.result(third) == (1, 1, 5)
    assert cache.events.get("eviction", 0) >= 1


def test_cache_sweep_of_idle_tables_takes_512_reads():
    cache = ready_cache()
    driver = Driver(cache)
    swept = [driver.step(epoch=1).ep_swept for _ in range(SLOTS + 20)]
    assert swept[0] == 1 and swept[1] == 0
    assert swept.index(1, 1) == 8 + SLOTS


# GENERATOR
def test_keyed_flows_have_their_indices():
    case = generator.CacheCase("keys", 11)
    for index0, index1 in ((0, 0), (511, 3), (200, 511)):
        key = case.keyed(index0, index1)
        assert cache_fields(key)[1:] == (index0, index1)


def test_keyed_flows_can_fix_the_whole_value():
    case = generator.CacheCase("keys", 13)
    digest = case.rng.getrandbits(46)
    key = case.keyed(300, 17, digest_bits=((1 << 46) - 1, digest), span=296)
    assert cache_fields(key) == (digest, 300, 17)


def test_crossed_lookups_hold_a_drain_while_the_sweep_ends():
    case = generator.CacheCase("cross", 14)
    generator.cache_setup(case)
    blocker = generator.CrossBlocker(case, 2, 1)
    held = case.keyed((2 << 7) | 5, (1 << 7) | 9)
    blocker.lookup(held, promote=3)
    blocker.step(12)
    case.advance()
    blocker.step(2)
    blocker.wait_swept()
    assert case.model.occupancy() == 1
    assert case.model.events.get("drain blocked", 0) > 512


def test_drain_that_dies_at_its_read_edge_leaves_its_slot_to_a_promotion():
    case = generator.CacheCase("reuse", 15)
    generator.cache_setup(case)
    pool = generator.SlotPool(case)
    for offset in (0, -1):
        generator.reuse_round(case, pool, offset, False, True)
        case.wait_swept()
    assert case.model.events.get("drain dropped", 0) == 2
    found = [(output.hit_found, output.hit_current, output.hit_session) for output in case.outputs if output.hit_valid]
    # The last round's final lookups: the new flow, the dying flow, the evictor, the dying flow's neighbour in
    # table 1, the new flow again and the holder of the dying flow's table-1 slot.
    assert found[-6:] == [(1, 0, 39), (0, 0, 0), (1, 0, 23), (0, 0, 0), (1, 0, 39), (1, 0, 22)]


def test_placed_row_flows_reach_their_counter():
    case = generator.RowCase("keys", 12)
    case.hasher = ToeplitzHash(KEY)
    for bank, word, half in ((0, 0, 0), (15, 127, 1), (7, 64, 0)):
        assert counter_address(case.hasher.hash(case.placed(bank, word, half))) == (bank, word, half)


def test_check_mode_fails_on_a_changed_case(tmp_path, monkeypatch):
    cases = tmp_path / "cases"
    shutil.copytree(generator.CASES / "sketch_row", cases / "sketch_row")
    monkeypatch.setattr(generator, "CASES", cases)
    monkeypatch.setattr(sys, "argv", ["generate_partition_cases.py", "--check", "sketch_row/keys"])
    assert generator.main() == 0
    path = cases / "sketch_row" / "keys.stream.hex"
    lines = path.read_text().splitlines()
    lines[40] = lines[40][:-1] + ("0" if lines[40][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    assert generator.main() == 1
