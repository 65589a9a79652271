# ============================================================
# targets.py   Simulated storage targets for end-to-end checks
# ============================================================

import random

from . import gf
from .packets import STRIP_BYTES, Opcode, completion, read_data, slice_of, target_of

ZERO_STRIP = bytes(STRIP_BYTES)
COMPLETIONS_PER_BEAT = 8


class TargetStore:
    """Strips held by the targets, keyed by (target, stripe, strip).

    Commands are kept in arrival order and executed when the caller picks them,
    because NVMe targets order no commands.
    """

    def __init__(self):
        self.strips = {}
        self.pending = []
        self.finished = {}

    def deliver(self, capsule):
        if capsule.header.opcode in (Opcode.WRITE_DATA, Opcode.WRITE_PARITY, Opcode.READ_REQUEST):
            self.pending.append(capsule)

    def read(self, stripe, strip):
        return self.strips.get((target_of(stripe, strip), stripe, strip), ZERO_STRIP)

    def execute(self, capsule):
        """Run one command. Returns read data as (dest, beats), or None for a write."""
        self.pending.remove(capsule)
        header = capsule.header
        key = (header.target, header.stripe, header.strip)
        if header.opcode == Opcode.READ_REQUEST:
            data = self.strips.get(key, ZERO_STRIP)
            return slice_of(header.stripe), read_data(header.tag, header.stripe, header.strip, data)
        self.strips[key] = capsule.payload
        write = (header.tag, header.stripe)
        self.finished[write] = self.finished.get(write, 0) + 1
        return None

    def completions(self):
        """Finished writes as completion packets, up to eight to a beat."""
        packets = []
        for (tag, stripe), count in self.finished.items():
            while count:
                batch = min(count, COMPLETIONS_PER_BEAT)
                packets.append((slice_of(stripe), completion(tag, stripe, batch)))
                count -= batch
        self.finished = {}
        return packets

    def consistent(self, stripe, rows):
        """True when every stored parity strip equals the parity of the stored data."""
        data = {j: self.read(stripe, j) for j in range(gf.STRIPS)}
        parity = gf.encode(rows, data)
        return all(parity[r] == self.read(stripe, 8 + r) for r in range(gf.ROWS))


class System:
    """An engine connected to a target store, run until both are idle.

    order picks the next command: "arrival", "newest", "writes_first" (a target that
    executes a write before an earlier read) or "random". flush decides when finished
    writes are reported: "each" after every command, "idle" only when no command is left,
    "random" now and then.
    """

    def __init__(self, engine, store=None, order="arrival", flush="each", seed=1):
        self.engine = engine
        self.store = store if store is not None else TargetStore()
        self.order = order
        self.flush = flush
        self.random = random.Random(seed)

    def pick(self):
        pending = self.store.pending
        if self.order == "arrival":
            return pending[0]
        if self.order == "newest":
            return pending[-1]
        if self.order == "writes_first":
            writes = [c for c in pending if c.header.opcode != Opcode.READ_REQUEST]
            return writes[0] if writes else pending[0]
        if self.order == "random":
            return self.random.choice(pending)
        raise ValueError(f"unknown order {self.order}")

    def run(self, limit=100_000):
        for _ in range(limit):
            for capsule in self.engine.take_capsules():
                self.store.deliver(capsule)

            if not self.store.pending:
                packets = self.store.completions()
                if not packets:
                    return
                for dest, beats in packets:
                    self.engine.return_packet(dest, beats)
                continue

            answer = self.store.execute(self.pick())
            if answer is not None:
                self.engine.return_packet(*answer)
            if self.flush == "each" or (self.flush == "random" and self.random.random() < 0.3):
                for dest, beats in self.store.completions():
                    self.engine.return_packet(dest, beats)
        raise RuntimeError("system did not settle")
