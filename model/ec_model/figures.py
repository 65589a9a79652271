# ============================================================
# figures.py   Return-port ceiling and queue depth figures
# ============================================================

import math
from collections import deque
from dataclasses import dataclass

from .packets import BEAT_BYTES, STRIP_BEATS, STRIP_BYTES

PORT_BYTES_PER_CYCLE = BEAT_BYTES
DATAPATH_BYTES_PER_CYCLE = 128
PACKET_BEATS = 1 + STRIP_BEATS


@dataclass
class Mix:
    """One repeat of the workload: partial writes and full-stripe writes on a k+m profile."""
    partial_writes: int = 2
    partial_strips: int = 4
    full_writes: int = 1
    data_strips: int = 8
    parity_rows: int = 4
    completions_per_beat: int = 8


def ingest_bytes(mix):
    """Strip payload entering the slice datapaths: new data, old data and old parity."""
    partial = 2 * mix.partial_strips + mix.parity_rows
    return (mix.full_writes * mix.data_strips + mix.partial_writes * partial) * STRIP_BYTES


def return_beats(mix):
    batch = mix.completions_per_beat
    reads = mix.partial_writes * (mix.partial_strips + mix.parity_rows) * PACKET_BEATS
    partial_completions = mix.partial_writes * math.ceil((mix.partial_strips + mix.parity_rows) / batch)
    full_completions = mix.full_writes * math.ceil((mix.data_strips + mix.parity_rows) / batch)
    return reads + partial_completions + full_completions


def write_beats(mix):
    return (mix.full_writes * (1 + mix.data_strips * STRIP_BEATS)
            + mix.partial_writes * (1 + mix.partial_strips * STRIP_BEATS))


def capsule_beats(mix):
    """Beats on both capsule streams together."""
    full = mix.data_strips + mix.parity_rows
    partial = mix.partial_strips + mix.parity_rows
    return (mix.full_writes * full * PACKET_BEATS
            + mix.partial_writes * (partial + partial * PACKET_BEATS))


def ceilings(mix):
    """Ingest ceiling in bytes a cycle set by each shared resource."""
    payload = ingest_bytes(mix)
    return {
        "return port": payload / return_beats(mix),
        "write port": payload / write_beats(mix),
        "capsule streams": payload / (capsule_beats(mix) / 2),
        "slice datapaths": DATAPATH_BYTES_PER_CYCLE,
    }


# Credit loop between the spine and one slice queue

def credit_loop_rate(depth, round_trip, cycles=4000, warmup=200):
    """Beats a cycle that a slice queue of depth entries takes.

    A credit spent in cycle t can be spent again in cycle t + round_trip when its beat is
    taken on arrival. The datapath takes a beat only in even cycles, at most one every
    two cycles, and the entry is freed when the beat is taken.
    """
    forward = round_trip // 2
    backward = round_trip - forward
    credits = depth
    arrivals = deque()
    returns = deque()
    queued = 0
    taken = 0
    for cycle in range(cycles):
        while returns and returns[0] == cycle:
            returns.popleft()
            credits += 1
        while arrivals and arrivals[0] == cycle:
            arrivals.popleft()
            queued += 1

        if cycle % 2 == 0 and queued:
            queued -= 1
            returns.append(cycle + backward)
            if cycle >= warmup:
                taken += 1

        if credits:
            credits -= 1
            arrivals.append(cycle + forward)
    return taken / (cycles - warmup)


def minimum_depth(round_trip):
    depth = 1
    while credit_loop_rate(depth, round_trip) < 0.5:
        depth += 1
    return depth


def rule_depth(round_trip):
    """Half the round trip plus one entry."""
    return round_trip // 2 + 1


def main():
    for batch in (8, 1):
        mix = Mix(completions_per_beat=batch)
        print(f"completions a beat, up to      {batch}")
        print(f"ingest bytes a repeat          {ingest_bytes(mix)}")
        print(f"return beats                   {return_beats(mix)}")
        print(f"write beats                    {write_beats(mix)}")
        print(f"capsule beats, both streams    {capsule_beats(mix)}")
        for name, value in ceilings(mix).items():
            print(f"ceiling, {name:21s} {value:7.2f} B/cycle")
    print("round trip  minimum  rule  rate(4)  rate(8)")
    for round_trip in range(6, 19):
        print(f"{round_trip:10d}  {minimum_depth(round_trip):7d}  {rule_depth(round_trip):4d}"
              f"  {credit_loop_rate(4, round_trip):7.3f}  {credit_loop_rate(8, round_trip):7.3f}")


if __name__ == "__main__":
    main()
