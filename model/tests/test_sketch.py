import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from hhm_model import CTRL, EPOCH_CMD, Descriptor, HhmModel, key_address  # noqa: E402
from sketch import COUNT_MAX, SketchRow, counter_address  # noqa: E402
from toeplitz import KEY_BITS, ROW_KEY_BITS, ToeplitzHash, row_hash  # noqa: E402

KEY_SOURCE = random.Random(1)
KEYS = tuple(KEY_SOURCE.getrandbits(ROW_KEY_BITS) for _ in range(4))
NEW_KEYS = tuple(KEY_SOURCE.getrandbits(ROW_KEY_BITS) for _ in range(4))


def ready_model(**parameters):
    model = HhmModel(row_key_reset=KEYS, **parameters)
    model.run_until_ready()
    model.write(CTRL, 1)
    return model


def advance(model):
    model.write(EPOCH_CMD, 1)
    model.advance_epoch()
    model.run(4)


def key_with_hash(key, target, seed=5):
    # Random search over flow keys for a given row hash, 4,096 values to hit.
    table = ToeplitzHash(key)
    generator = random.Random(seed)
    while True:
        candidate = generator.getrandbits(KEY_BITS)
        if table.hash(candidate) == target:
            return candidate


# BACK-TO-BACK UPDATES
def test_back_to_back_updates_are_exact():
    model = ready_model()
    flow = random.Random(9).getrandbits(KEY_BITS)

    # distances 1, 1, 2, 3, 4, 1
    pattern = [1, 1, 0, 1, 0, 0, 1, 0, 0, 0, 1, 1]
    lengths = iter([64, 1500, 9000, 40, 65535, 1, 77])
    expected = []
    total = 0
    outputs = []
    for slot in pattern + [0] * 8:
        descriptor = None
        if slot:
            length = next(lengths)
            total += length
            expected.append(total)
            descriptor = Descriptor(flow, length)
        outputs.append(model.step(descriptor))

    taken = [out.taken for out in outputs if out.taken is not None]
    assert [op.estimate for op in taken] == expected
    assert all(op.counts == (op.estimate,) * 4 for op in taken)

    # cnt_ pins six cycles after each op
    pins = [out.cnt_values for out in outputs if out.cnt_valid]
    assert pins == [(count,) * 4 for count in expected]
    assert [out.cycle - 6 for out in outputs if out.cnt_valid] == [op.cycle for op in taken]


def test_colliding_flows_share_a_counter():
    model = ready_model()
    first = random.Random(10).getrandbits(KEY_BITS)
    second = key_with_hash(KEYS[2], row_hash(KEYS[2], first))
    assert second != first

    ops = [model.step(Descriptor(key, length)).taken for key, length in ((first, 100), (second, 200), (first, 300))]
    assert ops[1].counts[2] == 300
    assert ops[2].counts[2] == 600
    assert ops[2].estimate == 400
    assert all(op.estimate <= max(op.counts) for op in ops)


# SATURATION
def test_counter_saturates_at_maximum():
    row = SketchRow(KEYS[0])
    flow = random.Random(12).getrandbits(KEY_BITS)
    h = row.hash(flow)
    row.counters[h] = (3, COUNT_MAX - 70000)
    assert row.update(flow, 65535, 3) == COUNT_MAX - 4465
    assert row.update(flow, 65535, 3) == COUNT_MAX
    assert row.update(flow, 1, 3) == COUNT_MAX
    assert row.update(flow, 0, 3) == COUNT_MAX
    assert row.query(flow, 3) == COUNT_MAX
    assert row.counters[h] == (3, COUNT_MAX)


def test_saturated_estimate_through_the_top():
    model = ready_model()
    flow = random.Random(13).getrandbits(KEY_BITS)
    for row in model.sketch_rows:
        row.counters[row.hash(flow)] = (0, COUNT_MAX - 1)
    first = model.step(Descriptor(flow, 65535)).taken
    second = model.step(Descriptor(flow, 65535)).taken
    assert first.counts == (COUNT_MAX,) * 4
    assert second.estimate == COUNT_MAX


# AGING
def test_previous_epoch_reads_zero_and_restarts():
    row = SketchRow(KEYS[1])
    flow = random.Random(14).getrandbits(KEY_BITS)
    assert row.update(flow, 500, 1) == 500
    assert row.update(flow, 20, 1) == 520
    assert row.query(flow, 2) == 0
    assert row.update(flow, 30, 2) == 30
    assert row.query(flow, 2) == 30


def test_untouched_counter_reads_zero_after_two_or_more_epochs():
    row = SketchRow(KEYS[1])
    flow = random.Random(15).getrandbits(KEY_BITS)
    row.update(flow, 1000, 1)
    assert row.query(flow, 1) == 1000
    assert row.query(flow, 3) == 0

    # same 2-bit tag four epochs on
    assert row.query(flow, 5) == 0
    assert row.update(flow, 7, 5) == 7


def test_update_ages_the_other_half():
    row = SketchRow(KEYS[3])
    flow = random.Random(16).getrandbits(KEY_BITS)
    h = row.hash(flow)
    partner = key_with_hash(KEYS[3], h ^ 1)
    bank, word, half = counter_address(h)
    assert counter_address(h ^ 1) == (bank, word, 1 - half)

    row.update(flow, 900, 1)
    row.update(partner, 10, 2)
    assert row.counters[h] == (1, 900)
    row.update(partner, 10, 3)
    assert row.counters[h] == (3, 0)
    assert row.counters[h ^ 1] == (3, 10)
    row.update(flow, 5, 3)
    row.update(partner, 10, 7)
    assert row.counters[h] == (7, 0)


def test_query_writes_nothing():
    row = SketchRow(KEYS[3])
    flow = random.Random(20).getrandbits(KEY_BITS)
    h = row.hash(flow)
    row.counters[h] = (1, 500)
    row.counters[h ^ 1] = (0, 70)
    assert row.query(flow, 1) == 500
    assert row.query(flow, 3) == 0
    assert row.counters[h] == (1, 500) and row.counters[h ^ 1] == (0, 70)


def test_aging_across_epochs_through_the_top():
    model = ready_model()
    flow = random.Random(17).getrandbits(KEY_BITS)
    assert model.step(Descriptor(flow, 100)).taken.estimate == 100
    advance(model)
    assert model.step(Descriptor(flow, 5)).taken.estimate == 5
    advance(model)
    advance(model)
    assert model.step(Descriptor(flow, 6)).taken.estimate == 6
    assert model.step(Descriptor(flow, 6)).taken.estimate == 12


# KEY SWITCH
def test_key_switch_at_the_first_op_of_the_new_epoch():
    model = ready_model()
    flow = random.Random(18).getrandbits(KEY_BITS)
    for row, key in enumerate(NEW_KEYS):
        model.write_row_key(row, key)
    assert model.read(key_address(0, 0)).data == NEW_KEYS[0] & 0xFFFF_FFFF
    assert model.read(key_address(3, 9)).data == NEW_KEYS[3] >> 288

    old = model.step(Descriptor(flow, 10)).taken
    assert old.row_hashes == tuple(row_hash(key, flow) for key in KEYS)

    model.write(EPOCH_CMD, 1)
    model.advance_epoch()
    first = model.step(Descriptor(flow, 10)).taken
    assert first.epoch == 1
    assert first.row_hashes == tuple(row_hash(key, flow) for key in NEW_KEYS)

    # a shadow write inside the epoch waits for the next one
    model.write_row_key(1, KEYS[1])
    later = model.step(Descriptor(flow, 10)).taken
    assert later.row_hashes == first.row_hashes
    assert later.estimate == 20
    model.run(4)
    model.write(EPOCH_CMD, 1)
    model.advance_epoch()
    model.run(3)
    assert model.step(Descriptor(flow, 1)).taken.row_hashes[1] == row_hash(KEYS[1], flow)


def test_key_switch_after_four_and_eight_advances_without_an_op():
    model = ready_model()
    flow = random.Random(20).getrandbits(KEY_BITS)
    assert model.step(Descriptor(flow, 10)).taken.row_hashes == tuple(row_hash(key, flow) for key in KEYS)
    for advances, keys in ((4, NEW_KEYS), (8, KEYS)):
        for row, key in enumerate(keys):
            model.write_row_key(row, key)
        for _ in range(advances):
            advance(model)
        taken = model.step(Descriptor(flow, 10)).taken
        assert taken.epoch % 4 == 0
        assert taken.row_hashes == tuple(row_hash(key, flow) for key in keys)


def test_query_switches_the_key_too():
    model = ready_model()
    flow = random.Random(19).getrandbits(KEY_BITS)
    model.write_row_key(0, NEW_KEYS[0])
    model.write(EPOCH_CMD, 1)
    model.advance_epoch()
    model.write_query_key(flow)
    model.write(0x0C0, 1)
    query = model.step(None).taken
    assert query.kind == "query"
    assert query.row_hashes[0] == row_hash(NEW_KEYS[0], flow)

    # a shadow write after the switching query stays in the shadow
    model.write_row_key(0, KEYS[0])
    assert model.step(Descriptor(flow, 1)).taken.row_hashes[0] == row_hash(NEW_KEYS[0], flow)


# RANDOM TRAFFIC
def test_random_traffic_matches_per_epoch_sums():
    generator = random.Random(23)
    model = ready_model()
    flows = [generator.getrandbits(KEY_BITS) for _ in range(60)]
    keys = list(KEYS)
    sums = [dict() for _ in range(4)]
    true_counts = {}
    checked = 0

    for cycle in range(3000):
        if cycle % 600 == 599:
            # new keys every other epoch, so the switch and the plain advance are both seen
            if cycle % 1200 == 599:
                keys = [generator.getrandbits(ROW_KEY_BITS) for _ in range(4)]
                for row, key in enumerate(keys):
                    model.write_row_key(row, key)
            model.write(EPOCH_CMD, 1)
            model.advance_epoch()
            sums = [dict() for _ in range(4)]
            true_counts = {}
        descriptor = None
        if generator.random() < 0.7:
            flow = flows[min(int(generator.expovariate(0.15)), len(flows) - 1)]
            descriptor = Descriptor(flow, generator.randrange(40, 9000))
        op = model.step(descriptor).taken
        if op is None:
            continue

        expected = []
        for row, key in enumerate(keys):
            h = row_hash(key, op.flow_key)
            sums[row][h] = min(sums[row].get(h, 0) + op.length, COUNT_MAX)
            expected.append(sums[row][h])
        true_counts[op.flow_key] = true_counts.get(op.flow_key, 0) + op.length
        assert op.counts == tuple(expected)
        assert op.estimate >= true_counts[op.flow_key]
        checked += 1
    assert checked > 1800
