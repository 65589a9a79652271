# ============================================================
# test_figures.py   Return-port ceiling and queue depth rule
# ============================================================

import pytest

from ec_model import figures


def test_bench_mix_counts():
    mix = figures.Mix()
    assert figures.ingest_bytes(mix) == 32 * 4096
    assert figures.return_beats(mix) == 16 * 65 + 4
    assert figures.return_beats(figures.Mix(completions_per_beat=1)) == 16 * 65 + 28
    assert figures.write_beats(mix) == 513 + 2 * 257
    assert figures.capsule_beats(mix) == 12 * 65 + 2 * (8 + 8 * 65)


def test_return_port_ceiling_clears_target():
    ceilings = figures.ceilings(figures.Mix())
    assert ceilings["return port"] == pytest.approx(125.55, abs=0.01)
    assert min(ceilings.values()) == ceilings["return port"] > 120
    unbatched = figures.ceilings(figures.Mix(completions_per_beat=1))
    assert unbatched["return port"] == pytest.approx(122.73, abs=0.01)


def test_rate_of_short_queue():
    assert figures.credit_loop_rate(4, 10) == pytest.approx(0.4, abs=0.002)
    assert figures.credit_loop_rate(4, 12) == pytest.approx(1 / 3, abs=0.002)
    assert figures.credit_loop_rate(8, 12) == 0.5


@pytest.mark.parametrize("round_trip", range(4, 21))
def test_depth_rule_covers_round_trip(round_trip):
    minimum = figures.minimum_depth(round_trip)
    assert minimum == (round_trip + 1) // 2
    assert figures.rule_depth(round_trip) >= minimum
    assert figures.credit_loop_rate(figures.rule_depth(round_trip), round_trip) == 0.5
    assert figures.credit_loop_rate(minimum - 1, round_trip) < 0.5


def test_planned_depth_limit():
    assert max(n for n in range(4, 40) if figures.rule_depth(n) <= 8) == 15
