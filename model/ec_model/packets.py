# ============================================================
# packets.py   Header fields, opcodes and packet builders
# ============================================================

from dataclasses import dataclass, fields
from enum import IntEnum

BEAT_BYTES = 64
STRIP_BEATS = 64
STRIP_BYTES = BEAT_BYTES * STRIP_BEATS
BEAT_MASK = (1 << 512) - 1


class Opcode(IntEnum):
    FULL_WRITE = 1
    PARTIAL_WRITE = 2
    CFG_WRITE = 3
    CFG_READ = 4
    READ_DATA = 5
    COMPLETION = 6
    WRITE_DATA = 8
    WRITE_PARITY = 9
    READ_REQUEST = 10
    CFG_RESPONSE = 11


WRITE_OPCODES = (Opcode.FULL_WRITE, Opcode.PARTIAL_WRITE)
CONFIG_OPCODES = (Opcode.CFG_WRITE, Opcode.CFG_READ)

# Field positions as (low bit, width)
FIELDS = {
    "opcode":  (0, 4),
    "tag":     (8, 16),
    "stripe":  (24, 32),
    "profile": (56, 6),
    "dmask":   (64, 8),
    "pmask":   (72, 4),
    "strip":   (76, 4),
    "count":   (80, 4),
    "addr":    (88, 8),
    "wdata":   (96, 64),
    "status":  (160, 1),
    "target":  (184, 8),
    "coef":    (256, 256),
}


@dataclass
class Header:
    opcode: int = 0
    tag: int = 0
    stripe: int = 0
    profile: int = 0
    dmask: int = 0
    pmask: int = 0
    strip: int = 0
    count: int = 0
    addr: int = 0
    wdata: int = 0
    status: int = 0
    target: int = 0
    coef: int = 0

    def encode(self):
        beat = 0
        for name, (low, width) in FIELDS.items():
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
            beat |= value << low
        return beat

    @classmethod
    def decode(cls, beat):
        return cls(**{name: (beat >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()})

    def replace(self, **changes):
        values = {item.name: getattr(self, item.name) for item in fields(self)}
        values.update(changes)
        return Header(**values)


def target_of(stripe, strip):
    return ((stripe & 0xFF) + strip) % 256


def slice_of(stripe):
    return stripe & 3


def mask_bits(mask):
    return [bit for bit in range(8) if mask >> bit & 1]


# Capsule and response headers

def capsule_header(opcode, write, strip):
    """Header of a capsule of a write: every field not listed here is zero."""
    return Header(opcode=opcode, tag=write.tag, stripe=write.stripe, profile=write.profile,
                  dmask=write.dmask, pmask=write.pmask, strip=strip,
                  target=target_of(write.stripe, strip))


def response_header(request, data, status):
    return Header(opcode=Opcode.CFG_RESPONSE, tag=request.tag, addr=request.addr, wdata=data, status=status)


# Strips and beats

def strip_to_beats(data):
    if len(data) != STRIP_BYTES:
        raise ValueError("a strip holds 4096 bytes")
    return [int.from_bytes(data[k * BEAT_BYTES:(k + 1) * BEAT_BYTES], "little") for k in range(STRIP_BEATS)]


def beats_to_strip(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


# Packet builders, each a list of 512-bit beats

def full_write(tag, stripe, profile, strips, pmask=0xF):
    """strips maps data strip index to 4096 bytes; dmask follows from its keys."""
    dmask = sum(1 << j for j in strips)
    header = Header(opcode=Opcode.FULL_WRITE, tag=tag, stripe=stripe, profile=profile, dmask=dmask, pmask=pmask)
    beats = [header.encode()]
    for j in sorted(strips):
        beats += strip_to_beats(strips[j])
    return beats


def partial_write(tag, stripe, profile, strips, pmask=0xF):
    beats = full_write(tag, stripe, profile, strips, pmask)
    beats[0] = Header.decode(beats[0]).replace(opcode=Opcode.PARTIAL_WRITE).encode()
    return beats


def config_write(tag, addr, value):
    return [Header(opcode=Opcode.CFG_WRITE, tag=tag, addr=addr, wdata=value).encode()]


def config_read(tag, addr):
    return [Header(opcode=Opcode.CFG_READ, tag=tag, addr=addr).encode()]


def read_data(tag, stripe, strip, data):
    header = Header(opcode=Opcode.READ_DATA, tag=tag, stripe=stripe, strip=strip)
    return [header.encode()] + strip_to_beats(data)


def completion(tag, stripe, count):
    return [Header(opcode=Opcode.COMPLETION, tag=tag, stripe=stripe, count=count).encode()]
