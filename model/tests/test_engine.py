# ============================================================
# test_engine.py   Capsule order, parity, hazards and registers
# ============================================================

import random

import pytest

from ec_model import gf
from ec_model.engine import (COUNTER_MAX, ENGINE_ID, REG_COEF_COMMIT, REG_COEF_DATA0, REG_COEF_LOAD,
                             REG_COEF_SELECT, REG_CTRL, REG_DROPS, REG_ID, REG_STATUS, SLICE_BASE, Engine,
                             ModelError)
from ec_model.packets import (Header, Opcode, beats_to_strip, completion, config_read, config_write, full_write,
                              mask_bits, partial_write, read_data, target_of)
from ec_model.targets import System, TargetStore

WRITE_DATA = Opcode.WRITE_DATA
WRITE_PARITY = Opcode.WRITE_PARITY
READ_REQUEST = Opcode.READ_REQUEST


def enabled_engine(profiles=None):
    engine = Engine(profiles or {0: gf.STANDARD_PROFILE})
    engine.write_packet(0, config_write(0, REG_CTRL, 1))
    return engine


def strips_for(rng, mask):
    return {j: rng.randbytes(4096) for j in mask_bits(mask)}


def kinds(capsules):
    return [(c.header.opcode, c.header.strip) for c in capsules]


def read_register(engine, addr, tag=0xFFFF):
    engine.write_packet(1, config_read(tag, addr))
    response = engine.responses[-1].header
    assert response.status == 0
    return response.wdata


def answer_reads(engine, store, strips, tag=None):
    """Answer outstanding read requests for the listed strips, in the listed order."""
    requests = {c.header.strip: c for c in store.pending
                if c.header.opcode == READ_REQUEST and tag in (None, c.header.tag)}
    for strip in strips:
        capsule = requests[strip]
        dest, beats = store.execute(capsule)
        engine.return_packet(dest, beats)


# Full-stripe write

def test_full_write_capsules():
    rng = random.Random(1)
    engine = enabled_engine()
    strips = strips_for(rng, 0x6D)
    engine.write_packet(3, full_write(0x4321, 0x0000_10F7, 0, strips, pmask=0xA))

    capsules = engine.capsules
    assert kinds(capsules) == [(WRITE_DATA, j) for j in (0, 2, 3, 5, 6)] + [(WRITE_PARITY, 9), (WRITE_PARITY, 11)]
    for capsule in capsules:
        channel = 1 if capsule.header.opcode == WRITE_DATA else 3
        assert (capsule.slice, capsule.stream, capsule.channel) == (3, 1, channel)
        assert capsule.header == Header(opcode=capsule.header.opcode, tag=0x4321, stripe=0x10F7, profile=0,
                                        dmask=0x6D, pmask=0xA, strip=capsule.header.strip,
                                        target=(0xF7 + capsule.header.strip) % 256)
        assert len(capsule.beats()) == 65
    for capsule in capsules[:5]:
        assert capsule.payload == strips[capsule.header.strip]

    zero = bytes(4096)
    every = {j: strips.get(j, zero) for j in range(8)}
    parity = gf.encode(gf.STANDARD_ROWS, every)
    assert capsules[5].payload == parity[1]
    assert capsules[6].payload == parity[3]


def test_full_write_other_profile():
    rng = random.Random(2)
    rows = gf.cauchy_rows(4, 2)
    engine = enabled_engine({5: gf.pack_profile(rows)})
    strips = strips_for(rng, 0x0F)
    engine.write_packet(2, full_write(1, 0x2A, 5, strips, pmask=0x3))
    system = System(engine)
    system.run()
    assert kinds(engine.capsules) == [(WRITE_DATA, j) for j in range(4)] + [(WRITE_PARITY, 8), (WRITE_PARITY, 9)]
    assert system.store.consistent(0x2A, rows)
    assert read_register(engine, SLICE_BASE + 32) == 1


def test_data_capsules_follow_arrival():
    rng = random.Random(3)
    engine = enabled_engine()
    beats = full_write(9, 0x4, 0, strips_for(rng, 0xFF))
    engine.write_beat(0, True, False, beats[0])
    for beat in beats[1:1 + 2 * 64 + 10]:
        engine.write_beat(0, False, False, beat)
    assert kinds(engine.capsules) == [(WRITE_DATA, 0), (WRITE_DATA, 1)]
    for beat in beats[1 + 2 * 64 + 10:-1]:
        engine.write_beat(0, False, False, beat)
    assert len(engine.capsules) == 7
    engine.write_beat(0, False, True, beats[-1])
    assert kinds(engine.capsules)[7:] == [(WRITE_DATA, 7)] + [(WRITE_PARITY, 8 + r) for r in range(4)]


# Partial write

def initialised(rng, stripe, order="arrival", flush="each"):
    engine = enabled_engine()
    engine.write_packet(stripe & 3, full_write(1, stripe, 0, strips_for(rng, 0xFF)))
    system = System(engine, order=order, flush=flush, seed=stripe)
    system.run()
    engine.take_capsules()
    return engine, system


def test_partial_write_order():
    rng = random.Random(4)
    stripe = 0x0000_0311
    engine, system = initialised(rng, stripe)
    store = system.store
    old = {j: store.read(stripe, j) for j in range(12)}
    new = strips_for(rng, 0x96)
    engine.write_packet(1, partial_write(2, stripe, 0, new, pmask=0xD))

    requests = engine.take_capsules()
    assert kinds(requests) == [(READ_REQUEST, j) for j in (1, 2, 4, 7, 8, 10, 11)]
    assert all(c.payload is None and len(c.beats()) == 1 for c in requests)
    for capsule in requests:
        store.deliver(capsule)

    # Old parity first, then old data in reverse, new data only after the last
    answer_reads(engine, store, [11, 8, 7, 4, 2])
    assert engine.take_capsules() == []
    answer_reads(engine, store, [1])
    assert kinds(engine.take_capsules()) == [(WRITE_DATA, j) for j in (1, 2, 4, 7)]
    answer_reads(engine, store, [10])
    parity_capsules = engine.take_capsules()
    assert kinds(parity_capsules) == [(WRITE_PARITY, 8), (WRITE_PARITY, 10), (WRITE_PARITY, 11)]

    expected = gf.update(gf.STANDARD_ROWS, {r: old[8 + r] for r in (0, 2, 3)}, {j: old[j] for j in new}, new, 0xD)
    assert [c.payload for c in parity_capsules] == [expected[0], expected[2], expected[3]]


def test_partial_write_parity_waits_for_old_parity():
    rng = random.Random(5)
    stripe = 0x20
    engine, system = initialised(rng, stripe)
    store = system.store
    engine.write_packet(0, partial_write(3, stripe, 0, strips_for(rng, 0x01), pmask=0x1))
    for capsule in engine.take_capsules():
        store.deliver(capsule)
    answer_reads(engine, store, [0])
    assert kinds(engine.take_capsules()) == [(WRITE_DATA, 0)]
    answer_reads(engine, store, [8])
    assert kinds(engine.take_capsules()) == [(WRITE_PARITY, 8)]


# End-to-end property

def workload(rng, engine, stripes, count):
    for stripe in stripes:
        engine.write_packet(stripe & 3, full_write(rng.randrange(1 << 16), stripe, 0, strips_for(rng, 0xFF)))
    for _ in range(count):
        stripe = rng.choice(stripes)
        tag = rng.randrange(1 << 16)
        if rng.random() < 0.3:
            engine.write_packet(stripe & 3, full_write(tag, stripe, 0, strips_for(rng, 0xFF)))
        else:
            dmask = rng.randrange(1, 256)
            engine.write_packet(stripe & 3, partial_write(tag, stripe, 0, strips_for(rng, dmask)))


STRIPES = [0x0000_0005, 0x0000_0405, 0x0000_0009, 0x0001_0002, 0x0000_00FF, 0xFFFF_FFFC]


@pytest.mark.parametrize("order,flush", [("arrival", "each"), ("newest", "idle"),
                                         ("writes_first", "each"), ("random", "random")])
def test_end_to_end(order, flush):
    rng = random.Random(order)
    engine = enabled_engine()
    workload(rng, engine, STRIPES, 40)
    system = System(engine, order=order, flush=flush, seed=7)
    system.run()

    for stripe in STRIPES:
        assert system.store.consistent(stripe, gf.STANDARD_ROWS), hex(stripe)
    assert all(not part.table and not part.queue and not part.active for part in engine.slices)
    done = sum(read_register(engine, SLICE_BASE + 16 * n) for n in range(4))
    assert done == 46
    assert all(read_register(engine, SLICE_BASE + 16 * n + 1) == 0 for n in range(4))
    for key in system.store.strips:
        assert key[0] == target_of(key[1], key[2])


def test_new_data_never_leaves_before_its_old_data():
    rng = random.Random(6)
    engine = enabled_engine()
    workload(rng, engine, STRIPES, 20)
    system = System(engine, order="writes_first")
    system.run()
    assert all(system.store.consistent(stripe, gf.STANDARD_ROWS) for stripe in STRIPES)

    arrived = set()
    checked = 0
    for event in engine.log:
        if event[0] == "read_data":
            arrived.add((event[2], event[3]))
        elif event[0] == "capsule" and event[1].header.opcode == WRITE_DATA:
            capsule = event[1]
            if engine.writes[capsule.serial].partial:
                assert (capsule.serial, capsule.header.strip) in arrived
                checked += 1
    assert checked > 20


def test_new_data_before_old_read_corrupts_parity():
    """A target that has the new data before it serves the read returns new data as old."""
    rng = random.Random(7)
    stripe = 0x0000_0107
    engine, system = initialised(rng, stripe)
    store = system.store
    new = strips_for(rng, 0x08)
    engine.write_packet(3, partial_write(2, stripe, 0, new))
    store.strips[(target_of(stripe, 3), stripe, 3)] = new[3]
    system.run()
    assert store.read(stripe, 3) == new[3]
    assert not store.consistent(stripe, gf.STANDARD_ROWS)


# Hazard table

def complete(engine, store, capsules, count=None):
    """Execute write capsules at the targets and return count completions (all if None)."""
    for capsule in capsules:
        store.deliver(capsule)
        if capsule.header.opcode != READ_REQUEST:
            store.execute(capsule)
    header = capsules[0].header
    total = sum(c.header.opcode != READ_REQUEST for c in capsules) if count is None else count
    while total:
        batch = min(total, 8)
        engine.return_packet(header.stripe & 3, completion(header.tag, header.stripe, batch))
        total -= batch
    store.finished = {}


@pytest.mark.parametrize("second_stripe", [0x0000_0406, 0x0001_0406])
def test_later_write_waits_for_every_completion(second_stripe):
    rng = random.Random(8)
    engine = enabled_engine()
    store = TargetStore()
    engine.write_packet(2, full_write(1, 0x0000_0406, 0, strips_for(rng, 0xFF)))
    engine.write_packet(2, partial_write(2, second_stripe, 0, strips_for(rng, 0x01)))
    engine.write_packet(2, full_write(3, 0x0000_000A, 0, strips_for(rng, 0x01)))
    engine.write_packet(1, full_write(4, 0x0000_0405, 0, strips_for(rng, 0x01)))
    first = engine.take_capsules()
    assert [c.header.tag for c in first] == [1] * 12 + [4] * 5

    # 11 of 12 completions leave the entry live, and the waiting write holds the slice queue
    complete(engine, store, first[:12], count=11)
    assert engine.take_capsules() == []
    assert read_register(engine, SLICE_BASE + 32 + 2) == 1 << 8
    engine.return_packet(2, completion(1, 0x0000_0406, 1))
    second = engine.take_capsules()
    assert kinds(second) == [(READ_REQUEST, 0)] + [(READ_REQUEST, 8 + r) for r in range(4)]
    assert read_register(engine, SLICE_BASE + 32) == 1
    assert read_register(engine, SLICE_BASE + 32 + 1) == 0


def test_two_parity_slots():
    rng = random.Random(9)
    engine = enabled_engine()
    store = TargetStore()
    for tag, stripe in ((1, 0x10), (2, 0x14), (3, 0x18)):
        engine.write_packet(0, partial_write(tag, stripe, 0, strips_for(rng, 0x01), pmask=0x1))
    assert [c.header.tag for c in engine.capsules] == [1, 1]

    # Old data alone releases the port, so the next write takes the second slot
    for capsule in engine.take_capsules():
        store.deliver(capsule)
    answer_reads(engine, store, [0], tag=1)
    second = engine.take_capsules()
    assert [(c.header.tag, c.header.opcode) for c in second] == [
        (1, WRITE_DATA), (2, READ_REQUEST), (2, READ_REQUEST)]
    for capsule in second[1:]:
        store.deliver(capsule)
    answer_reads(engine, store, [0], tag=2)
    assert [c.header.tag for c in engine.take_capsules()] == [2]
    assert read_register(engine, SLICE_BASE + 2) == 0x0203

    # Both slots wait for old parity, so the third write waits
    answer_reads(engine, store, [8], tag=1)
    assert [(c.header.tag, c.header.opcode) for c in engine.take_capsules()] == [
        (1, WRITE_PARITY), (3, READ_REQUEST), (3, READ_REQUEST)]
    assert read_register(engine, SLICE_BASE + 2) == 0x0303


# Drops on the write port

def test_write_port_drops():
    rng = random.Random(10)
    engine = Engine({0: gf.STANDARD_PROFILE})
    strips = strips_for(rng, 0x03)
    engine.write_packet(1, full_write(1, 0x11, 0, strips))
    assert engine.capsules == [] and engine.drops == 1
    engine.write_packet(3, config_write(2, REG_CTRL, 1))

    bad_opcode = full_write(3, 0x11, 0, strips)
    for opcode in (0, 5, 6, 7, 8, 11, 15):
        bad_opcode[0] = Header.decode(bad_opcode[0]).replace(opcode=opcode).encode()
        engine.write_packet(1, bad_opcode)
    engine.write_packet(2, full_write(4, 0x11, 0, strips))
    engine.write_packet(1, full_write(5, 0x11, 0, strips, pmask=0))
    empty = [Header(opcode=Opcode.PARTIAL_WRITE, tag=6, stripe=0x11, pmask=0xF).encode()]
    engine.write_packet(1, empty)
    assert engine.capsules == []
    assert read_register(engine, REG_DROPS) == 11

    engine.write_packet(1, full_write(7, 0x11, 0, strips))
    assert len(engine.capsules) == 6
    engine.drops = COUNTER_MAX - 1
    engine.write_packet(1, empty)
    engine.write_packet(1, empty)
    assert read_register(engine, REG_DROPS) == COUNTER_MAX


# Drops on the return port

def test_return_port_drops():
    rng = random.Random(11)
    stripe = 0x0000_0C01
    engine, system = initialised(rng, stripe)
    store = system.store
    engine.write_packet(1, full_write(9, 0x0000_0005, 0, strips_for(rng, 0x01)))
    engine.write_packet(1, partial_write(8, stripe, 0, strips_for(rng, 0x22), pmask=0x5))
    for capsule in engine.take_capsules():
        store.deliver(capsule)
    data = bytes(4096)

    def drops(n=1):
        return engine.slices[n].return_drops

    cases = [
        (1, read_data(8, stripe, 0, data)),           # strip not in dmask
        (1, read_data(8, stripe, 9, data)),           # parity row not in pmask
        (1, read_data(8, stripe, 12, data)),          # no such strip
        (1, read_data(7, stripe, 1, data)),           # other tag
        (1, read_data(8, stripe + 4, 1, data)),       # other stripe
        (1, read_data(9, 0x0000_0005, 0, data)),      # full-stripe write requests nothing
        (0, read_data(8, stripe, 1, data)),           # return destination is not the stripe's slice
        (1, completion(8, stripe + 1024, 1)),         # no live entry
        (1, [Header(opcode=Opcode.FULL_WRITE, stripe=stripe).encode()] + [0] * 64),
        (1, [Header(opcode=Opcode.READ_REQUEST, tag=8, stripe=stripe, strip=1).encode()]),
    ]
    for k, (dest, beats) in enumerate(cases):
        before = drops(dest)
        engine.return_packet(dest, beats)
        assert drops(dest) == before + 1, k
    assert engine.take_capsules() == []

    answer_reads(engine, store, [1])
    engine.return_packet(1, read_data(8, stripe, 1, data))
    assert drops() == 10
    answer_reads(engine, store, [5, 8, 10])
    for capsule in engine.take_capsules():
        store.deliver(capsule)
    while store.pending:
        store.execute(store.pending[0])
    for dest, beats in store.completions():
        engine.return_packet(dest, beats)
    engine.return_packet(1, completion(8, stripe, 1))
    assert drops() == 11
    assert drops(0) == 1
    assert read_register(engine, SLICE_BASE + 16 + 1) == 11

    engine.slices[1].return_drops = COUNTER_MAX
    engine.return_packet(1, completion(8, stripe, 1))
    assert read_register(engine, SLICE_BASE + 16 + 1) == COUNTER_MAX


def test_return_destination_other_than_stripe_slice():
    rng = random.Random(19)
    engine = enabled_engine()
    engine.write_packet(0, partial_write(8, 0xC00, 0, strips_for(rng, 0x02)))
    engine.write_packet(1, full_write(8, 0xC01, 0, strips_for(rng, 0x02)))
    engine.return_packet(0, read_data(8, 0xC01, 1, bytes(4096)))
    engine.return_packet(0, completion(8, 0xC01, 1))
    assert engine.slices[0].return_drops == 2
    assert engine.slices[1].return_drops == 0
    assert engine.slices[0].table[(0xC00 >> 2) & 0xFF].write.requested == {1, 8, 9, 10, 11}


def test_completion_count_beyond_expected_clears():
    rng = random.Random(12)
    engine = enabled_engine()
    engine.write_packet(0, full_write(1, 0x8, 0, strips_for(rng, 0x03), pmask=0x3))
    engine.return_packet(0, completion(1, 0x8, 1))
    assert read_register(engine, SLICE_BASE + 2) == 1 << 8
    engine.return_packet(0, completion(1, 0x8, 8))
    assert read_register(engine, SLICE_BASE + 2) == 0
    assert read_register(engine, SLICE_BASE) == 1
    assert engine.slices[0].return_drops == 0


def test_completion_count_zero():
    rng = random.Random(18)
    engine = enabled_engine()
    engine.write_packet(0, full_write(1, 0x8, 0, strips_for(rng, 0x01), pmask=0x1))
    engine.return_packet(0, completion(1, 0x8, 0))
    assert read_register(engine, SLICE_BASE + 2) == 1 << 8
    assert engine.slices[0].return_drops == 0
    engine.return_packet(0, completion(1, 0x8, 2))
    assert read_register(engine, SLICE_BASE + 2) == 0


def test_completion_count_zero_without_entry():
    rng = random.Random(28)
    engine = enabled_engine()
    engine.return_packet(0, completion(1, 0x8, 0))
    assert engine.slices[0].return_drops == 1

    engine.write_packet(0, full_write(1, 0x8, 0, strips_for(rng, 0x01), pmask=0x1))
    engine.return_packet(0, completion(1, 0x8, 2))
    engine.return_packet(0, completion(1, 0x8, 0))
    engine.return_packet(0, completion(2, 0x8, 0))
    assert engine.slices[0].return_drops == 3
    assert read_register(engine, SLICE_BASE) == 1


def test_live_entries_saturate():
    engine = enabled_engine()
    strip = {0: bytes(4096)}
    for index in range(256):
        engine.write_packet(0, full_write(index, 4 * index, 0, strip, pmask=0x1))
    assert len(engine.slices[0].table) == 256
    assert read_register(engine, SLICE_BASE + 2) == 255 << 8
    engine.return_packet(0, completion(0, 0, 2))
    assert read_register(engine, SLICE_BASE + 2) == 255 << 8
    engine.return_packet(0, completion(1, 4, 2))
    assert read_register(engine, SLICE_BASE + 2) == 254 << 8


def test_completion_for_capsules_not_sent():
    rng = random.Random(13)
    engine = enabled_engine()
    engine.write_packet(0, partial_write(1, 0x8, 0, strips_for(rng, 0x03)))
    engine.return_packet(0, completion(1, 0x8, 5))
    with pytest.raises(ModelError):
        engine.return_packet(0, completion(1, 0x8, 1))


def test_writes_done_wraps():
    rng = random.Random(14)
    engine = enabled_engine()
    engine.slices[0].writes_done = COUNTER_MAX
    engine.write_packet(0, full_write(1, 0x8, 0, strips_for(rng, 0x01), pmask=0x1))
    engine.return_packet(0, completion(1, 0x8, 2))
    assert read_register(engine, SLICE_BASE) == 0


# Configuration

def test_registers():
    engine = Engine()
    requests = [
        (config_read(1, REG_ID), ENGINE_ID, 0),
        (config_write(2, REG_ID, 5), 0, 0),
        (config_read(3, REG_ID), ENGINE_ID, 0),
        (config_read(4, REG_CTRL), 0, 0),
        (config_write(5, REG_CTRL, 0xFFFF_FFFF_FFFF_FFFF), 0, 0),
        (config_read(6, REG_CTRL), 1, 0),
        (config_read(7, REG_STATUS), 1, 0),
        (config_write(8, REG_DROPS, 7), 0, 0),
        (config_read(9, REG_DROPS), 0, 0),
        (config_write(10, REG_COEF_SELECT, 0xFFC5), 0, 0),
        (config_read(11, REG_COEF_SELECT), 0x05, 0),
        (config_read(12, REG_COEF_COMMIT), 0, 0),
        (config_read(13, REG_COEF_LOAD), 0, 0),
        (config_read(14, 0x0B), 0, 1),
        (config_write(15, 0x3F, 1), 0, 1),
        (config_read(16, 0x43), 0, 1),
        (config_read(17, 0x7F), 0, 1),
        (config_read(18, 0x80), 0, 1),
        (config_read(19, 0xFF), 0, 1),
        (config_write(20, SLICE_BASE + 48, 9), 0, 0),
        (config_read(21, SLICE_BASE + 48), 0, 0),
        (config_read(22, SLICE_BASE + 48 + 2), 0, 0),
    ]
    for dest, (beats, _, _) in enumerate(requests):
        engine.write_packet(dest % 4, beats)
    assert len(engine.responses) == len(requests)
    for response, (beats, data, status) in zip(engine.responses, requests):
        request = Header.decode(beats[0])
        assert response.header == Header(opcode=Opcode.CFG_RESPONSE, tag=request.tag, addr=request.addr,
                                          wdata=data, status=status)
        assert (response.stream, response.channel) == (0, 0)


def test_profile_staging():
    engine = Engine()
    words = [0x0123_4567_89AB_CDEF, 0x1111_2222_3333_4444, 0x5555_6666_7777_8888, 0x9999_AAAA_BBBB_CCCC]
    engine.write_packet(0, config_write(1, REG_COEF_SELECT, 17))
    for k, word in enumerate(words):
        engine.write_packet(0, config_write(2 + k, REG_COEF_DATA0 + k, word))
    engine.write_packet(0, config_write(6, REG_COEF_COMMIT, 0))
    assert engine.profiles[17] == sum(word << (64 * k) for k, word in enumerate(words))
    assert engine.profiles[16] is None

    for k in range(4):
        engine.write_packet(0, config_write(7, REG_COEF_DATA0 + k, 0))
    engine.write_packet(0, config_write(8, REG_COEF_LOAD, 0))
    assert [read_register(engine, REG_COEF_DATA0 + k) for k in range(4)] == words

    engine.write_packet(0, config_write(9, REG_COEF_SELECT, 16))
    engine.write_packet(0, config_write(10, REG_COEF_LOAD, 0))
    with pytest.raises(ModelError):
        read_register(engine, REG_COEF_DATA0)


def test_commit_and_header_order():
    rng = random.Random(15)
    rows = gf.unpack_profile(gf.pack_profile([[0x03, 0x07]]))
    engine = enabled_engine({0: gf.STANDARD_PROFILE, 1: gf.STANDARD_PROFILE})
    strips = strips_for(rng, 0x03)
    engine.write_packet(0, full_write(1, 0x0, 1, strips, pmask=0x1))
    engine.write_packet(1, config_write(2, REG_COEF_SELECT, 1))
    for k in range(4):
        engine.write_packet(1, config_write(3, REG_COEF_DATA0 + k, (gf.pack_profile(rows) >> (64 * k)) & (2**64 - 1)))
    engine.write_packet(0, full_write(4, 0x4, 1, strips, pmask=0x1))
    engine.write_packet(1, config_write(5, REG_COEF_COMMIT, 0))
    engine.write_packet(0, full_write(6, 0x8, 1, strips, pmask=0x1))

    parity = {c.header.tag: c.payload for c in engine.capsules if c.header.opcode == WRITE_PARITY}
    assert parity[1] == gf.encode(gf.STANDARD_ROWS, strips, 0x03, 0x1)[0]
    assert parity[4] == parity[1]
    assert parity[6] == gf.encode(rows, strips, 0x03, 0x1)[0]
    assert parity[6] != parity[1]


def test_profile_read_when_header_transfers():
    rng = random.Random(16)
    engine = enabled_engine({0: gf.STANDARD_PROFILE, 1: gf.STANDARD_PROFILE})
    strips = strips_for(rng, 0x03)
    engine.write_packet(0, full_write(1, 0x000, 1, strips, pmask=0x1))
    engine.write_packet(0, full_write(2, 0x400, 1, strips, pmask=0x1))
    engine.write_packet(1, config_write(3, REG_COEF_SELECT, 1))
    engine.write_packet(1, config_write(4, REG_COEF_DATA0, 0x0703))
    engine.write_packet(1, config_write(5, REG_COEF_COMMIT, 0))
    assert [c.header.tag for c in engine.capsules] == [1, 1, 1]

    # The waiting header carries the profile it was given before the commit
    engine.return_packet(0, completion(1, 0x000, 3))
    parity = [c.payload for c in engine.capsules if c.header.opcode == WRITE_PARITY]
    assert [c.header.tag for c in engine.capsules] == [1, 1, 1, 2, 2, 2]
    assert parity[1] == parity[0]


# Resets and aborted packets

def test_reset():
    rng = random.Random(16)
    engine = enabled_engine({0: gf.STANDARD_PROFILE})
    engine.write_packet(0, config_write(1, REG_COEF_SELECT, 3))
    engine.write_packet(0, partial_write(2, 0x4, 0, strips_for(rng, 0x01)))
    engine.write_packet(1, full_write(3, 0x5, 0, strips_for(rng, 0x01)))
    engine.write_packet(2, [Header(opcode=7).encode()])
    first = len(engine.capsules)
    beats = full_write(4, 0x6, 0, strips_for(rng, 0x01))
    engine.write_beat(2, True, False, beats[0])

    engine.reset()
    assert read_register(engine, REG_CTRL) == 0
    assert read_register(engine, REG_COEF_SELECT) == 0
    assert read_register(engine, REG_DROPS) == 0
    assert all(read_register(engine, SLICE_BASE + 16 * n + 2) == 0 for n in range(4))
    assert engine.profiles[0] == gf.STANDARD_PROFILE

    # Stale return packets are dropped, stale beats are discarded until a first beat
    engine.return_packet(0, read_data(2, 0x4, 0, bytes(4096)))
    engine.return_packet(1, completion(3, 0x5, 6))
    assert read_register(engine, SLICE_BASE + 1) == 1
    assert read_register(engine, SLICE_BASE + 16 + 1) == 1
    for beat in beats[1:]:
        engine.write_beat(2, False, beat is beats[-1], beat)
    engine.write_packet(2, full_write(5, 0x6, 0, strips_for(rng, 0x01)))
    assert read_register(engine, REG_DROPS) == 1
    engine.write_packet(3, config_write(6, REG_CTRL, 1))
    engine.write_packet(2, full_write(7, 0x6, 0, strips_for(rng, 0x01)))
    assert [c.header.tag for c in engine.capsules[first:]] == [7] * 5


def test_aborted_write():
    rng = random.Random(17)
    engine = enabled_engine()
    beats = full_write(1, 0x1, 0, strips_for(rng, 0x03))
    for k, beat in enumerate(beats[:100]):
        engine.write_beat(1, k == 0, False, beat)
    assert kinds(engine.capsules) == [(WRITE_DATA, 0)]
    engine.write_packet(1, full_write(2, 0x5, 0, strips_for(rng, 0x01)))
    assert engine.undefined_stripes == {0x1}
    assert engine.drops == 0

    # The strip in progress leaves as a cut capsule, and the next write takes the freed slot
    cut = engine.capsules[1]
    assert (cut.header.tag, cut.header.strip, cut.cut) == (1, 1, True)
    assert cut.payload == beats_to_strip(beats[65:100])
    assert len(cut.beats()) == 36
    assert [c.header.tag for c in engine.capsules] == [1, 1] + [2] * 5

    # The entry of the aborted write clears with the completions of both capsules, and only the other
    # write counts in WRITES_DONE
    assert read_register(engine, SLICE_BASE + 16 + 2) == 2 << 8
    engine.return_packet(1, completion(1, 0x1, 1))
    assert read_register(engine, SLICE_BASE + 16 + 2) == 2 << 8
    engine.return_packet(1, completion(1, 0x1, 1))
    engine.return_packet(1, completion(2, 0x5, 5))
    assert read_register(engine, SLICE_BASE + 16 + 2) == 0
    assert read_register(engine, SLICE_BASE + 16) == 1
    assert read_register(engine, SLICE_BASE + 16 + 1) == 0


def test_write_cut_one_beat_short():
    rng = random.Random(18)
    engine = enabled_engine()
    beats = full_write(1, 0x1, 0, strips_for(rng, 0x03))
    for k, beat in enumerate(beats[:-1]):
        engine.write_beat(1, k == 0, False, beat)

    # The configuration read aborts the write: its slot is free and its entry waits for two completions
    assert read_register(engine, SLICE_BASE + 16 + 2) == 1 << 8
    assert kinds(engine.capsules) == [(WRITE_DATA, 0), (WRITE_DATA, 1)]
    assert engine.capsules[1].cut and len(engine.capsules[1].beats()) == 64
    engine.write_packet(1, full_write(2, 0x1, 0, strips_for(rng, 0x01)))
    assert [c.header.tag for c in engine.capsules] == [1, 1]
    engine.return_packet(1, completion(1, 0x1, 2))
    assert [c.header.tag for c in engine.capsules] == [1, 1] + [2] * 5
    assert engine.undefined_stripes == {0x1}


def test_aborted_write_waiting_on_its_entry():
    rng = random.Random(19)
    engine = enabled_engine()
    engine.write_packet(1, full_write(1, 0x1, 0, strips_for(rng, 0x01), pmask=0x1))
    beats = full_write(2, 0x401, 0, strips_for(rng, 0x03))
    for k, beat in enumerate(beats[:10]):
        engine.write_beat(1, k == 0, False, beat)
    engine.write_packet(1, config_read(3, 0x0B))

    # The waiting write never started, so it is discarded and leaves no entry
    assert [c.header.tag for c in engine.capsules] == [1, 1]
    assert read_register(engine, SLICE_BASE + 16 + 2) == 1 << 8
    engine.return_packet(1, completion(1, 0x1, 2))
    assert read_register(engine, SLICE_BASE + 16 + 2) == 0
    assert read_register(engine, SLICE_BASE + 16) == 1


def test_aborted_partial_write_read_data():
    rng = random.Random(20)
    engine = enabled_engine()
    store = TargetStore()
    old = strips_for(rng, 0x03)
    engine.write_packet(2, full_write(1, 0x2, 0, old, pmask=0x3))
    for capsule in engine.take_capsules():
        store.deliver(capsule)
        store.execute(capsule)
    for dest, beats in store.completions():
        engine.return_packet(dest, beats)

    # A partial write released with its old parity still out, then aborted after 70 beats
    new = partial_write(2, 0x2, 0, strips_for(rng, 0x03), pmask=0x3)
    engine.write_beat(2, True, False, new[0])
    for capsule in engine.take_capsules():
        store.deliver(capsule)
    answer_reads(engine, store, [0, 1])
    for beat in new[1:71]:
        engine.write_beat(2, False, False, beat)
    other = strips_for(rng, 0x0F)
    engine.write_packet(2, full_write(3, 0x6, 0, other, pmask=0xF))
    assert kinds(engine.capsules_of(2, 0x2)) == [(READ_REQUEST, j) for j in (0, 1, 8, 9)] + [(WRITE_DATA, 0),
                                                                                            (WRITE_DATA, 1)]
    assert engine.capsules_of(2, 0x2)[-1].cut
    assert engine.slices[2].slots == [None, None]

    # A retry on the same stripe and tag waits for the old parity and both completions
    retry = strips_for(rng, 0xFF)
    engine.write_packet(2, full_write(2, 0x2, 0, retry, pmask=0x3))
    assert len(engine.capsules_of(2, 0x2)) == 6
    engine.return_packet(2, completion(2, 0x2, 2))
    answer_reads(engine, store, [8], tag=2)
    assert len(engine.capsules_of(2, 0x2)) == 6
    answer_reads(engine, store, [9], tag=2)
    retried = engine.capsules_of(2, 0x2)[6:]
    assert kinds(retried) == [(WRITE_DATA, j) for j in range(8)] + [(WRITE_PARITY, 8), (WRITE_PARITY, 9)]

    # The old parity was consumed without effect on either write
    assert engine.slices[2].return_drops == 0
    parity = gf.encode(gf.STANDARD_ROWS, other, 0x0F, 0xF)
    assert [c.payload for c in engine.capsules_of(3, 0x6)[4:]] == [parity[r] for r in range(4)]
    parity = gf.encode(gf.STANDARD_ROWS, retry, 0xFF, 0x3)
    assert [c.payload for c in retried[8:]] == [parity[0], parity[1]]
    assert read_register(engine, SLICE_BASE + 32) == 1


def test_aborted_write_end_to_end():
    rng = random.Random(21)
    engine = enabled_engine()
    system = System(engine, order="random", flush="random", seed=21)
    engine.write_packet(0, full_write(1, 0x0, 0, strips_for(rng, 0xFF)))
    system.run()
    beats = partial_write(2, 0x0, 0, strips_for(rng, 0x05))
    engine.write_beat(0, True, False, beats[0])
    system.run()
    for beat in beats[1:100]:
        engine.write_beat(0, False, False, beat)
    engine.write_packet(0, full_write(2, 0x0, 0, strips_for(rng, 0xFF)))
    system.run()
    assert engine.slices[0].table == {}
    assert engine.slices[0].return_drops == 0
    assert system.store.consistent(0x0, gf.STANDARD_ROWS)


@pytest.mark.parametrize("arrived,strip,length", [(0, 0, 0), (1, 0, 1), (62, 0, 62), (63, 0, 63), (64, 1, 0),
                                                   (100, 1, 36), (127, 1, 63)])
def test_cut_capsule_length(arrived, strip, length):
    rng = random.Random(23)
    engine = enabled_engine()
    beats = full_write(1, 0x1, 0, strips_for(rng, 0x03), pmask=0x1)
    for k, beat in enumerate(beats[:1 + arrived]):
        engine.write_beat(1, k == 0, False, beat)
    engine.write_packet(1, config_read(2, REG_ID))

    cut = engine.capsules[-1]
    assert kinds(engine.capsules) == [(WRITE_DATA, j) for j in range(strip + 1)]
    assert cut.cut and not any(c.cut for c in engine.capsules[:-1])
    assert cut.payload == beats_to_strip(beats[1 + 64 * strip:1 + arrived])
    assert cut.lengths == (2 + length,)
    assert len(cut.beats()) == 1 + length

    # A cut capsule is completed like any other, so a retry waits for it
    engine.write_packet(1, full_write(3, 0x1, 0, strips_for(rng, 0x01), pmask=0x1))
    if strip:
        engine.return_packet(1, completion(1, 0x1, strip))
    assert len(engine.capsules) == strip + 1
    engine.return_packet(1, completion(1, 0x1, 1))
    assert [c.header.tag for c in engine.capsules[strip + 1:]] == [3, 3]
    assert read_register(engine, SLICE_BASE + 16) == 0
    assert read_register(engine, SLICE_BASE + 16 + 1) == 0


def cut_read(engine, dest, header_beats, arrived, then):
    """Send the first arrived data beats of a read data packet, then the packet that cuts it."""
    for k, beat in enumerate(header_beats[:1 + arrived]):
        engine.return_beat(dest, k == 0, False, beat)
    engine.return_packet(dest, then)


def stored_read(store, tag, stripe, strip):
    return read_data(tag, stripe, strip, store.read(stripe, strip))


@pytest.mark.parametrize("arrived", [0, 1, 63])
def test_cut_old_data(arrived):
    rng = random.Random(24)
    stripe = 0x0000_0203
    engine, system = initialised(rng, stripe)
    store = system.store
    new = strips_for(rng, 0x05)
    engine.write_packet(3, partial_write(2, stripe, 0, new, pmask=0x3))
    assert kinds(engine.take_capsules()) == [(READ_REQUEST, j) for j in (0, 2, 8, 9)]

    # The cut strip has not arrived, so the port stays closed and nothing is dropped
    engine.return_packet(3, stored_read(store, 2, stripe, 0))
    cut_read(engine, 3, stored_read(store, 2, stripe, 2), arrived, stored_read(store, 2, stripe, 8))
    assert engine.take_capsules() == []
    assert engine.slices[3].table[(stripe >> 2) & 0xFF].write.requested == {2, 9}
    assert read_register(engine, SLICE_BASE + 48 + 1) == 0

    # The whole strip releases the new data, and the write ends without parity
    engine.return_packet(3, stored_read(store, 2, stripe, 2))
    sent = engine.take_capsules()
    assert kinds(sent) == [(WRITE_DATA, 0), (WRITE_DATA, 2)]
    assert [c.payload for c in sent] == [new[0], new[2]]
    assert all(c.lengths == (65,) and not c.cut for c in sent)
    assert engine.slices[3].slots == [None, None]
    assert stripe in engine.undefined_stripes

    # The entry waits for both data completions and the outstanding old parity, and a retry waits with it
    retry = strips_for(rng, 0xFF)
    engine.write_packet(3, full_write(2, stripe, 0, retry, pmask=0x3))
    engine.return_packet(3, completion(2, stripe, 2))
    assert engine.take_capsules() == []
    assert read_register(engine, SLICE_BASE + 48 + 2) == 1 << 8
    engine.return_packet(3, stored_read(store, 2, stripe, 9))
    retried = engine.take_capsules()
    assert kinds(retried) == [(WRITE_DATA, j) for j in range(8)] + [(WRITE_PARITY, 8), (WRITE_PARITY, 9)]
    parity = gf.encode(gf.STANDARD_ROWS, retry, 0xFF, 0x3)
    assert [c.payload for c in retried[8:]] == [parity[0], parity[1]]
    assert read_register(engine, SLICE_BASE + 48) == 1
    assert read_register(engine, SLICE_BASE + 48 + 1) == 0


def test_cut_old_parity_after_data():
    rng = random.Random(25)
    stripe = 0x0000_0107
    engine, system = initialised(rng, stripe)
    store = system.store
    engine.write_packet(3, partial_write(4, stripe, 0, strips_for(rng, 0x01), pmask=0x1))
    engine.take_capsules()
    engine.return_packet(3, stored_read(store, 4, stripe, 0))
    assert kinds(engine.take_capsules()) == [(WRITE_DATA, 0)]

    # The new data is all in, so the cut ends the write at once
    cut_read(engine, 3, stored_read(store, 4, stripe, 8), 10, completion(4, stripe, 1))
    assert engine.take_capsules() == []
    assert engine.slices[3].slots == [None, None]
    assert read_register(engine, SLICE_BASE + 48 + 2) == 1 << 8

    engine.return_packet(3, stored_read(store, 4, stripe, 8))
    assert read_register(engine, SLICE_BASE + 48 + 2) == 0
    assert read_register(engine, SLICE_BASE + 48) == 1
    assert read_register(engine, SLICE_BASE + 48 + 1) == 0


def test_cut_read_data_of_aborted_write():
    rng = random.Random(26)
    stripe = 0x0000_0002
    engine, system = initialised(rng, stripe)
    store = system.store
    beats = partial_write(5, stripe, 0, strips_for(rng, 0x01), pmask=0x3)
    engine.write_beat(2, True, False, beats[0])
    engine.take_capsules()
    engine.return_packet(2, stored_read(store, 5, stripe, 0))
    for beat in beats[1:30]:
        engine.write_beat(2, False, False, beat)
    engine.write_packet(2, config_read(6, REG_ID))
    assert engine.take_capsules()[0].cut

    # A cut strip has not arrived for an aborted write either, so the entry waits for it whole
    cut_read(engine, 2, stored_read(store, 5, stripe, 8), 5, stored_read(store, 5, stripe, 9))
    assert read_register(engine, SLICE_BASE + 32 + 2) == 1 << 8
    engine.return_packet(2, completion(5, stripe, 1))
    assert read_register(engine, SLICE_BASE + 32 + 2) == 1 << 8
    assert engine.slices[2].table[(stripe >> 2) & 0xFF].write.requested == {8}
    engine.return_packet(2, stored_read(store, 5, stripe, 8))
    assert read_register(engine, SLICE_BASE + 32 + 2) == 0
    assert read_register(engine, SLICE_BASE + 32 + 1) == 0
    assert read_register(engine, SLICE_BASE + 32) == 1


@pytest.mark.parametrize("arrived", [0, 1, 20, 63])
@pytest.mark.parametrize("by_resend", [False, True])
@pytest.mark.parametrize("early", [False, True])
def test_cut_read_data_of_aborted_write_sent_again(arrived, by_resend, early):
    rng = random.Random(28)
    stripe = 0xD8F6_16B4
    engine, system = initialised(rng, stripe)
    store = system.store

    # An 8+4 partial write of strip 0 and parity rows 1 and 2, cut after 16 new data beats
    beats = partial_write(2, stripe, 0, strips_for(rng, 0x01), pmask=0x6)
    engine.write_beat(0, True, False, beats[0])
    assert kinds(engine.take_capsules()) == [(READ_REQUEST, j) for j in (0, 9, 10)]
    engine.return_packet(0, stored_read(store, 2, stripe, 0))
    for beat in beats[1:17]:
        engine.write_beat(0, False, False, beat)
    engine.write_packet(0, config_read(3, REG_ID))
    sent = engine.take_capsules()
    assert kinds(sent) == [(WRITE_DATA, 0)] and sent[0].cut
    engine.return_packet(0, completion(2, stripe, 1))
    later = full_write(4, stripe, 0, strips_for(rng, 0x01), pmask=0x1)
    if early:
        engine.write_packet(0, later)

    # Row 1 is cut and then arrives whole. Only the whole copy counts, and neither copy is a drop.
    if by_resend:
        cut_read(engine, 0, stored_read(store, 2, stripe, 9), arrived, stored_read(store, 2, stripe, 9))
    else:
        cut_read(engine, 0, stored_read(store, 2, stripe, 9), arrived, completion(7, stripe, 1))
        engine.return_packet(0, stored_read(store, 2, stripe, 9))
    if not early:
        engine.write_packet(0, later)
    assert engine.take_capsules() == []
    assert engine.slices[0].table[(stripe >> 2) & 0xFF].write.requested == {10}
    assert read_register(engine, SLICE_BASE + 1) == (0 if by_resend else 1)

    # The later write runs once row 2 is back
    engine.return_packet(0, stored_read(store, 2, stripe, 10))
    assert kinds(engine.take_capsules()) == [(WRITE_DATA, 0), (WRITE_PARITY, 8)]
    assert read_register(engine, SLICE_BASE + 1) == (0 if by_resend else 1)
    assert read_register(engine, SLICE_BASE) == 1


def test_cut_read_data_dropped():
    rng = random.Random(27)
    stripe = 0x0000_0001
    engine, system = initialised(rng, stripe)
    store = system.store
    engine.write_packet(1, partial_write(7, stripe, 0, strips_for(rng, 0x01), pmask=0x1))
    engine.take_capsules()
    engine.return_packet(1, stored_read(store, 7, stripe, 0))

    # Unmatched and repeated strips are counted once each, whole or cut
    cut_read(engine, 1, stored_read(store, 8, stripe, 0), 20, stored_read(store, 7, stripe, 0))
    cut_read(engine, 1, stored_read(store, 7, stripe, 0), 63, completion(7, stripe, 1))
    assert read_register(engine, SLICE_BASE + 16 + 1) == 3
    engine.return_packet(1, stored_read(store, 7, stripe, 8))
    assert kinds(engine.take_capsules()) == [(WRITE_DATA, 0), (WRITE_PARITY, 8)]
    engine.return_packet(1, completion(7, stripe, 1))
    assert read_register(engine, SLICE_BASE + 16) == 2


def test_one_beat_write_dropped():
    rng = random.Random(22)
    engine = enabled_engine()
    engine.write_packet(1, [Header(opcode=Opcode.FULL_WRITE, tag=1, stripe=0x1, dmask=0x03, pmask=0x1).encode()])
    engine.write_packet(2, [Header(opcode=Opcode.PARTIAL_WRITE, tag=2, stripe=0x2, dmask=0x01, pmask=0xF).encode()])
    assert engine.capsules == []
    assert read_register(engine, REG_DROPS) == 2

    # A one-beat write that cuts a packet is dropped as well
    beats = full_write(3, 0x5, 0, strips_for(rng, 0x01))
    for k, beat in enumerate(beats[:20]):
        engine.write_beat(1, k == 0, False, beat)
    engine.write_packet(1, [Header(opcode=Opcode.FULL_WRITE, tag=4, stripe=0x9, dmask=0x01, pmask=0x1).encode()])
    engine.write_packet(1, full_write(5, 0xD, 0, strips_for(rng, 0x01), pmask=0x1))
    assert read_register(engine, REG_DROPS) == 3
    assert [c.header.tag for c in engine.capsules] == [3, 5, 5]
    assert engine.capsules[0].cut


# Stimulus outside the specification

def test_model_errors():
    engine = enabled_engine()
    with pytest.raises(ModelError):
        engine.write_packet(0, full_write(1, 0x0, 0, {0: bytes(4096)})[:-1])
    engine = enabled_engine()
    with pytest.raises(ModelError):
        engine.write_packet(0, full_write(1, 0x0, 7, {0: bytes(4096)}))
    engine = enabled_engine()
    with pytest.raises(ModelError):
        engine.write_packet(0, config_read(1, REG_ID) + [0])
    engine = enabled_engine()
    with pytest.raises(ModelError):
        engine.write_beat(0, False, True, 0)
    engine = enabled_engine()
    engine.write_packet(0, partial_write(1, 0x0, 0, {0: bytes(4096)}))
    with pytest.raises(ModelError):
        engine.return_packet(0, read_data(1, 0x0, 0, bytes(4096))[:-1])
