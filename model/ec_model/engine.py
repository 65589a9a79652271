# ============================================================
# engine.py   Transaction model of the spine and slices
# ============================================================

from collections import deque
from dataclasses import dataclass

from . import gf
from .packets import (BEAT_BYTES, CONFIG_OPCODES, STRIP_BEATS, WRITE_OPCODES, Header, Opcode, beats_to_strip,
                      capsule_header, mask_bits, response_header, slice_of, strip_to_beats)

ENGINE_ID = 0x4543_0100
COUNTER_MAX = 0xFFFF_FFFF
SLOTS = 2
SLICES = 4

# Spine registers
REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_DROPS = 0x03
REG_COEF_SELECT = 0x04
REG_COEF_DATA0 = 0x05
REG_COEF_COMMIT = 0x09
REG_COEF_LOAD = 0x0A

# Slice registers, at SLICE_BASE + SLICE_STRIDE * n + offset
SLICE_BASE = 0x40
SLICE_STRIDE = 16
REG_WRITES_DONE = 0x0
REG_RETURN_DROPS = 0x1
REG_SLICE_STATUS = 0x2


class ModelError(Exception):
    """Stimulus for which the specification gives no outcome."""


@dataclass
class Capsule:
    slice: int
    header: Header
    payload: bytes = None
    serial: int = None
    cut: bool = False
    extra_beat: bool = False

    @property
    def stream(self):
        return self.slice >> 1

    @property
    def channel(self):
        """Bit 0 names the slice of the stream, bit 1 the read-request and parity channel."""
        return (self.slice & 1) | (0 if self.header.opcode == Opcode.WRITE_DATA else 2)

    def beats(self):
        beats = [self.header.encode()]
        if self.cut:
            beats += [int.from_bytes(self.payload[k:k + BEAT_BYTES], "little")
                      for k in range(0, len(self.payload), BEAT_BYTES)]
        elif self.payload is not None:
            beats += strip_to_beats(self.payload)
        return beats

    @property
    def lengths(self):
        """Legal beat counts. A cut capsule closes with one beat of undefined content."""
        if self.payload is None:
            return (1,)
        length = 1 + len(self.payload) // BEAT_BYTES
        if not self.extra_beat:
            return (length,)
        return (length + 1,)


@dataclass
class Response:
    header: Header
    stream = 0
    channel = 0

    def beats(self):
        return [self.header.encode()]


class Write:
    """A stripe write from its header transfer until its parity has left."""

    def __init__(self, serial, header, coef):
        self.serial = serial
        self.header = header
        self.rows = gf.unpack_profile(coef)
        self.partial = header.opcode == Opcode.PARTIAL_WRITE
        self.strips = mask_bits(header.dmask)
        self.parity_rows = mask_bits(header.pmask)
        self.new = {}
        self.incoming = []
        self.old = {}
        self.requested = set()
        self.released = not self.partial
        self.sent = []
        self.slot = None
        self.finished = False
        self.aborted = False
        self.read_cut = False

    @property
    def index(self):
        return (self.header.stripe >> 2) & 0xFF

    @property
    def capsule_count(self):
        return len(self.strips) + len(self.parity_rows)

    @property
    def complete(self):
        return len(self.new) == len(self.strips)

    def add_beat(self, beat):
        if self.complete:
            raise ModelError(f"write {self.serial}: more data beats than dmask names")
        self.incoming.append(beat)
        if len(self.incoming) == STRIP_BEATS:
            self.new[self.strips[len(self.new)]] = beats_to_strip(self.incoming)
            self.incoming = []
            return True
        return False

    def parity(self):
        if not self.partial:
            return gf.encode(self.rows, self.new, self.header.dmask, self.header.pmask)
        old_parity = {r: self.old[8 + r] for r in self.parity_rows}
        old_data = {j: self.old[j] for j in self.strips}
        return gf.update(self.rows, old_parity, old_data, self.new, self.header.pmask)


@dataclass
class Entry:
    write: Write
    expected: int

    @property
    def settled(self):
        """An aborted write also waits for the read data it requested."""
        return self.expected <= 0 and not (self.write.aborted and self.write.requested)


class ReadStrip:
    """Old data or old parity being received on the return port."""

    def __init__(self, write, strip):
        self.write = write
        self.strip = strip
        self.beats = []


class PortState:
    def __init__(self):
        self.packet = None
        self.discarding = True


class Slice:
    def __init__(self, engine, number):
        self.engine = engine
        self.number = number
        self.reset()

    def reset(self):
        self.queue = deque()
        self.active = []
        self.table = {}
        self.slots = [None] * SLOTS
        self.writes_done = 0
        self.return_drops = 0

    # Registers

    @property
    def status(self):
        busy = sum(1 << slot for slot, write in enumerate(self.slots) if write is not None)
        return busy | min(len(self.table), 255) << 8

    def count_return_drop(self, reason):
        self.return_drops = min(self.return_drops + 1, COUNTER_MAX)
        self.engine.log.append(("return_drop", self.number, reason))

    # Sequencing

    def emit(self, opcode, write, strip, payload=None, cut=False, extra_beat=False):
        capsule = Capsule(self.number, capsule_header(opcode, write.header, strip), payload, write.serial, cut,
                          extra_beat)
        self.engine.capsules.append(capsule)
        self.engine.log.append(("capsule", capsule))

    def advance(self):
        progress = True
        while progress:
            progress = False
            for write in list(self.active):
                if write in self.active:
                    progress |= self.progress(write)
            progress |= self.take()

    def take(self):
        if not self.queue:
            return False
        write = self.queue[0]

        # The write port stays closed after a partial-write header until its release
        if any(w.partial and not w.released for w in self.active):
            return False
        if write.index in self.table or None not in self.slots:
            return False

        self.queue.popleft()
        write.slot = self.slots.index(None)
        self.slots[write.slot] = write
        self.active.append(write)
        self.table[write.index] = Entry(write, write.capsule_count)
        self.engine.log.append(("take", self.number, write.serial))

        if write.partial:
            for strip in write.strips + [8 + r for r in write.parity_rows]:
                write.requested.add(strip)
                self.emit(Opcode.READ_REQUEST, write, strip)
        return True

    def progress(self, write):
        progress = False
        if not write.released:
            if any(j not in write.old for j in write.strips):
                return False
            write.released = True
            self.engine.log.append(("release", self.number, write.serial))
            progress = True

        # Data capsules in arrival order, which is ascending strip order
        for j in write.strips[len(write.sent):]:
            if j not in write.new:
                break
            write.sent.append(j)
            self.emit(Opcode.WRITE_DATA, write, j, write.new[j])
            progress = True

        # Cut read data has reached the parity slot, so the write ends as an aborted one
        if write.read_cut and write.complete:
            self.end_without_parity(write)
            return True

        old_parity_missing = write.partial and any(8 + r not in write.old for r in write.parity_rows)
        if not write.complete or old_parity_missing:
            return progress

        parity = write.parity()
        for r in write.parity_rows:
            self.emit(Opcode.WRITE_PARITY, write, 8 + r, parity[r])
        write.finished = True
        self.slots[write.slot] = None
        self.active.remove(write)
        return True

    def abort(self, write):
        """Frees the slot at once. The entry waits for every capsule started, the cut one included,
        and for the read data still requested. A write still queued is discarded."""
        if write in self.queue:
            self.queue.remove(write)
            return
        if write not in self.active:
            return
        if not write.released:
            raise ModelError(f"write {write.serial}: aborted before its release, while its port is closed")

        # The strip in progress, or the next one on a strip boundary, leaves cut
        if not write.complete:
            strip = write.strips[len(write.new)]
            write.sent.append(strip)
            self.emit(Opcode.WRITE_DATA, write, strip, beats_to_strip(write.incoming), cut=True,
                      extra_beat=True)
            write.incoming = []
        self.end_without_parity(write)
        self.advance()

    def end_without_parity(self, write):
        write.aborted = True
        self.active.remove(write)
        self.slots[write.slot] = None
        entry = self.table[write.index]
        entry.expected -= write.capsule_count - len(write.sent)
        self.settle(entry)

    def settle(self, entry):
        if not entry.settled:
            return
        del self.table[entry.write.index]
        if not entry.write.aborted:
            self.writes_done = (self.writes_done + 1) & COUNTER_MAX
        self.engine.log.append(("cleared", self.number, entry.write.serial))
        self.advance()

    # Return packets

    def lookup(self, header):
        entry = self.table.get((header.stripe >> 2) & 0xFF)
        if entry and entry.write.header.tag == header.tag and entry.write.header.stripe == header.stripe:
            return entry
        return None

    def read_header(self, header):
        entry = self.lookup(header)
        if entry is None or header.strip not in entry.write.requested:
            self.count_return_drop("read data matches no request")
            return None
        return ReadStrip(entry.write, header.strip)

    def discard_read(self, read):
        """Read data of an aborted write counts against its entry once it has arrived whole."""
        write = read.write
        if read.strip in write.requested:
            write.requested.discard(read.strip)
            self.engine.log.append(("read_discarded", self.number, write.serial, read.strip))
            self.settle(self.table[write.index])

    def read_done(self, read):
        if read.write.aborted:
            self.discard_read(read)
            return
        read.write.requested.discard(read.strip)
        read.write.old[read.strip] = beats_to_strip(read.beats)
        self.engine.log.append(("read_data", self.number, read.write.serial, read.strip))
        self.advance()

    def read_aborted(self, read):
        """A cut strip has not arrived, so it stays requested and the target must send it again.
        That holds for an aborted write too, whose entry waits for the strip whole."""
        write = read.write
        if write.aborted:
            self.engine.log.append(("read_cut", self.number, write.serial, read.strip, len(read.beats)))
            return
        write.read_cut = True
        self.engine.undefined_stripes.add(write.header.stripe)
        self.engine.log.append(("read_cut", self.number, write.serial, read.strip, len(read.beats)))
        self.advance()

    def completion(self, header):
        entry = self.lookup(header)
        if entry is None:
            self.count_return_drop("completion matches no entry")
            return
        write = entry.write
        if header.count >= entry.expected and not write.finished and not write.aborted:
            raise ModelError(f"write {write.serial}: completions for capsules not yet sent")
        entry.expected -= header.count
        self.engine.log.append(("completion", self.number, write.serial, header.count))
        if header.count:
            self.settle(entry)


class Engine:
    def __init__(self, profiles=None):
        self.profiles = [None] * 64
        for index, value in (profiles or {}).items():
            self.profiles[index] = value
        self.pll_locked = 1
        self.slices = [Slice(self, n) for n in range(SLICES)]
        self.capsules = []
        self.responses = []
        self.log = []
        self.writes = {}
        self.undefined_stripes = set()
        self.serial = 0
        self.taken = 0
        self.reset()

    def reset(self):
        """Core reset: the profile table keeps its contents."""
        for part in self.slices:
            part.reset()
        self.ctrl = 0
        self.coef_select = 0
        self.staging = [0] * 4
        self.drops = 0
        self.write_ports = [PortState() for _ in range(SLICES)]
        self.return_ports = [PortState() for _ in range(SLICES)]
        self.log.append(("reset",))

    # Output

    def take_capsules(self):
        fresh = self.capsules[self.taken:]
        self.taken = len(self.capsules)
        return fresh

    def capsules_of(self, tag, stripe):
        return [c for c in self.capsules if c.header.tag == tag and c.header.stripe == stripe]

    # Write port

    def write_packet(self, dest, beats):
        for k, beat in enumerate(beats):
            self.write_beat(dest, k == 0, k == len(beats) - 1, beat)

    def write_beat(self, dest, first, last, beat):
        port = self.write_ports[dest]
        if first:
            if port.packet is not None:
                self.abort(dest, port.packet)
            port.packet = None
            port.discarding = False
            self.write_header(dest, port, Header.decode(beat), last)
            return
        if port.discarding:
            port.discarding = not last
            return
        if port.packet is None:
            raise ModelError(f"write port {dest}: beat outside a packet")

        write = port.packet
        if write.add_beat(beat):
            self.slices[dest].advance()
        if last:
            port.packet = None
            if not write.complete:
                raise ModelError(f"write {write.serial}: packet ends before its data")

    def write_header(self, dest, port, header, last):
        if header.opcode in CONFIG_OPCODES:
            if not last:
                raise ModelError("configuration packets are one beat")
            self.configure(header)
            return

        if header.opcode not in WRITE_OPCODES:
            self.count_drop(port, last, "opcode")
        elif dest != slice_of(header.stripe):
            self.count_drop(port, last, "destination")
        elif header.dmask == 0 or header.pmask == 0:
            self.count_drop(port, last, "empty mask")
        elif not self.ctrl & 1:
            self.count_drop(port, last, "not enabled")
        elif last:
            self.count_drop(port, last, "one beat")
        else:
            coef = self.profiles[header.profile]
            if coef is None:
                raise ModelError(f"profile {header.profile} used before it was written")
            self.serial += 1
            write = Write(self.serial, header.replace(coef=coef), coef)
            self.writes[write.serial] = write
            self.log.append(("header", dest, write.serial))
            port.packet = write
            self.slices[dest].queue.append(write)
            self.slices[dest].advance()

    def count_drop(self, port, last, reason):
        self.drops = min(self.drops + 1, COUNTER_MAX)
        port.discarding = not last
        self.log.append(("drop", reason))

    def abort(self, dest, packet):
        """An aborted write leaves its stripe undefined."""
        if isinstance(packet, Write):
            self.undefined_stripes.add(packet.header.stripe)
            self.log.append(("abort", dest, packet.serial))
            self.slices[dest].abort(packet)

    # Return port

    def return_packet(self, dest, beats):
        for k, beat in enumerate(beats):
            self.return_beat(dest, k == 0, k == len(beats) - 1, beat)

    def return_beat(self, dest, first, last, beat):
        port = self.return_ports[dest]
        part = self.slices[dest]
        if first:
            if port.packet is not None:
                part.read_aborted(port.packet)
                port.packet = None
            port.discarding = False
            header = Header.decode(beat)
            if header.opcode == Opcode.READ_DATA:
                if last:
                    raise ModelError("read data without data beats")
                port.packet = part.read_header(header)
                port.discarding = port.packet is None
            elif header.opcode == Opcode.COMPLETION:
                if not last:
                    raise ModelError("completions are one beat")
                part.completion(header)
            else:
                part.count_return_drop("opcode")
                port.discarding = not last
            return
        if port.discarding:
            port.discarding = not last
            return
        if port.packet is None:
            raise ModelError(f"return port {dest}: beat outside a packet")

        read = port.packet
        read.beats.append(beat)
        if len(read.beats) > STRIP_BEATS or (last and len(read.beats) != STRIP_BEATS):
            raise ModelError("read data is not one strip long")
        if last:
            port.packet = None
            part.read_done(read)

    # Configuration

    def configure(self, request):
        status = 0
        data = 0
        if request.opcode == Opcode.CFG_WRITE:
            status = self.write_register(request.addr, request.wdata)
        else:
            data, status = self.read_register(request.addr)
        self.responses.append(Response(response_header(request, data, status)))
        self.log.append(("response", request.tag))

    def slice_register(self, addr):
        if addr < SLICE_BASE or addr >= SLICE_BASE + SLICES * SLICE_STRIDE:
            return None, None
        offset = (addr - SLICE_BASE) % SLICE_STRIDE
        if offset > REG_SLICE_STATUS:
            return None, None
        return self.slices[(addr - SLICE_BASE) // SLICE_STRIDE], offset

    def read_register(self, addr):
        """Value and status of a configuration read."""
        if REG_COEF_DATA0 <= addr < REG_COEF_DATA0 + 4:
            value = self.staging[addr - REG_COEF_DATA0]
            if value is None:
                raise ModelError("staging registers hold a profile that was never written")
            return value, 0
        spine = {REG_ID: ENGINE_ID, REG_CTRL: self.ctrl, REG_STATUS: self.pll_locked, REG_DROPS: self.drops,
                 REG_COEF_SELECT: self.coef_select, REG_COEF_COMMIT: 0, REG_COEF_LOAD: 0}
        if addr in spine:
            return spine[addr], 0
        part, offset = self.slice_register(addr)
        if part is None:
            return 0, 1
        values = {REG_WRITES_DONE: part.writes_done, REG_RETURN_DROPS: part.return_drops,
                  REG_SLICE_STATUS: part.status}
        return values[offset], 0

    def write_register(self, addr, value):
        if addr == REG_CTRL:
            self.ctrl = value & 1
        elif addr == REG_COEF_SELECT:
            self.coef_select = value & 0x3F
        elif REG_COEF_DATA0 <= addr < REG_COEF_DATA0 + 4:
            self.staging[addr - REG_COEF_DATA0] = value
        elif addr == REG_COEF_COMMIT:
            if None in self.staging:
                self.profiles[self.coef_select] = None
            else:
                self.profiles[self.coef_select] = sum(word << (64 * k) for k, word in enumerate(self.staging))
        elif addr == REG_COEF_LOAD:
            entry = self.profiles[self.coef_select]
            if entry is None:
                self.staging = [None] * 4
            else:
                self.staging = [(entry >> (64 * k)) & ((1 << 64) - 1) for k in range(4)]
        elif addr not in (REG_ID, REG_STATUS, REG_DROPS) and self.slice_register(addr)[0] is None:
            return 1
        return 0
