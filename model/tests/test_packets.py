# ============================================================
# test_packets.py   Header fields, capsule headers and beats
# ============================================================

import random

import pytest

from ec_model.packets import (FIELDS, Header, Opcode, beats_to_strip, capsule_header, completion,
                              full_write, response_header, strip_to_beats, target_of)


def test_opcodes():
    assert [int(op) for op in Opcode] == [1, 2, 3, 4, 5, 6, 8, 9, 10, 11]


def test_field_positions():
    single = {
        "opcode": 1 << 0, "tag": 1 << 8, "stripe": 1 << 24, "profile": 1 << 56, "dmask": 1 << 64,
        "pmask": 1 << 72, "strip": 1 << 76, "count": 1 << 80, "addr": 1 << 88, "wdata": 1 << 96,
        "status": 1 << 160, "target": 1 << 184, "coef": 1 << 256,
    }
    for name, beat in single.items():
        assert Header(**{name: 1}).encode() == beat, name
    top = {"opcode": 3, "tag": 23, "stripe": 55, "profile": 61, "dmask": 71, "pmask": 75, "strip": 79,
           "count": 83, "addr": 95, "wdata": 159, "status": 160, "target": 191, "coef": 511}
    for name, bit in top.items():
        low, width = FIELDS[name]
        assert low + width - 1 == bit, name


def test_known_header():
    header = Header(opcode=Opcode.PARTIAL_WRITE, tag=0xBEEF, stripe=0x12345678, profile=0x2A,
                    dmask=0x0F, pmask=0xC)
    assert header.encode() == 0xC0F_2A_12345678_BEEF_02


def test_round_trip():
    rng = random.Random(2)
    for _ in range(200):
        values = {name: rng.getrandbits(width) for name, (low, width) in FIELDS.items()}
        assert Header.decode(Header(**values).encode()) == Header(**values)


def test_reserved_bits_ignored():
    beat = Header(opcode=1, tag=5).encode() | 0xF0 | 1 << 86 | 1 << 170 | 1 << 200
    assert Header.decode(beat) == Header(opcode=1, tag=5)


def test_field_overflow():
    with pytest.raises(ValueError):
        Header(profile=64).encode()
    with pytest.raises(ValueError):
        Header(pmask=16).encode()


def test_target_wraps():
    assert target_of(0x0000_01F8, 11) == 0x03
    assert target_of(0xFFFF_FF00, 0) == 0x00
    assert target_of(0x1234_56FF, 1) == 0x00
    assert target_of(0x10, 8) == 0x18


def test_capsule_header_fields():
    write = Header(opcode=Opcode.FULL_WRITE, tag=0x1234, stripe=0xABCDEF05, profile=9, dmask=0x81,
                   pmask=0x5, count=3, addr=0x44, wdata=0x99, status=1, strip=2, coef=(1 << 256) - 1)
    capsule = capsule_header(Opcode.WRITE_PARITY, write, 10)
    assert capsule == Header(opcode=Opcode.WRITE_PARITY, tag=0x1234, stripe=0xABCDEF05, profile=9,
                             dmask=0x81, pmask=0x5, strip=10, target=0x0F)


def test_response_header():
    request = Header(opcode=Opcode.CFG_READ, tag=0x77, addr=0x41, stripe=5, dmask=3)
    response = response_header(request, 0x1234_5678_9ABC, 0)
    assert response == Header(opcode=Opcode.CFG_RESPONSE, tag=0x77, addr=0x41, wdata=0x1234_5678_9ABC)


def test_strip_byte_order():
    data = bytes(range(256)) * 16
    beats = strip_to_beats(data)
    assert len(beats) == 64
    assert beats[0] & 0xFF == 0x00 and (beats[0] >> 8) & 0xFF == 0x01
    assert (beats[0] >> 504) & 0xFF == 0x3F
    assert beats[1] & 0xFF == 0x40
    assert beats_to_strip(beats) == data


def test_packet_builders():
    strips = {5: bytes([5]) * 4096, 2: bytes([2]) * 4096}
    beats = full_write(1, 0x10, 0, strips)
    header = Header.decode(beats[0])
    assert header.dmask == 0x24 and header.pmask == 0xF
    assert len(beats) == 1 + 128
    assert beats[1] & 0xFF == 2 and beats[65] & 0xFF == 5
    assert Header.decode(completion(3, 7, 8)[0]) == Header(opcode=Opcode.COMPLETION, tag=3, stripe=7, count=8)
