# Matcher, stream and monitor tests

import random

import pytest

from model.matcher import (KINDS, KIND_OTHER_SPAN, KIND_SAME_CLASS, damage_limits, dematch,
                           error_statistics, forward, classify)
from model.stream import COUNTER_MAX, histogram, pack, rx_counters, unpack
from model.tests.conftest import progress

SETS = ["ps64_p112", "ps64_p112_alt", "ps64_p64", "ps16_p63", "ps16_p43", "ps64_wide"]
WORDS_PER_SET = 150


def test_dense_packing():
    rng = random.Random(5)
    for P in (43, 63, 64, 111, 112):
        words = [rng.getrandbits(P) for _ in range(128)]
        beats = pack(words, P)
        assert len(beats) == P
        assert unpack(beats, P) == words
        n, k = 37, P - 1
        s = n * P + k
        assert (beats[s // 128] >> (s % 128)) & 1 == (words[n] >> k) & 1
    progress("packing: 128 words at P 43, 63, 64, 111, 112 in and out")


def test_packing_detects_wrong_width():
    words = [random.Random(6).getrandbits(63) for _ in range(128)]
    assert unpack(pack(words, 63), 64)[:126] != words[:126]


def test_histogram():
    word = sum(level << (2 * a) for a, level in enumerate([0] * 10 + [1] * 20 + [2] * 30 + [3] * 4))
    assert histogram([word, word]) == [20, 40, 60, 8]
    assert histogram([]) == [0, 0, 0, 0]
    progress("histogram: known word counted")


def test_counters_saturate():
    class Result:
        invalid_bottom = COUNTER_MAX
        invalid_middle = 3
        invalid_top = 1
        length_error = 1
    assert rx_counters([Result(), Result()]) == [COUNTER_MAX, 6, 2, 2]
    progress("counters saturate at 2**48 - 1")


def _invalid_bottom_pattern(tables):
    return next(p for p in range(256) if not tables.bot_inv(p)[0])


def test_invalid_bottom_counts(case_tables):
    tables = case_tables["ps64_p112"]
    payload = random.Random(7).getrandbits(tables.payload_bits)
    word = forward(tables, payload)
    bad = _invalid_bottom_pattern(tables)
    received = (word & ~(0xFF << 40)) | (bad << 40)
    result = dematch(tables, received)
    progress(f"invalid bottom pattern {bad:02x} in group 5: flagged {result.flagged}, "
             f"counts {result.invalid_bottom} {result.invalid_middle} {result.invalid_top} {result.length_error}")
    assert result.invalid_bottom == 1
    assert result.flagged == [False, True, False, False]
    assert result.length_error == 0
    assert damage_bits(tables, payload, result.payload, exclude_group=1) == 0


def damage_bits(tables, sent, received, exclude_group):
    kt = tables.top_width
    classes = pattern_levels_of_top(tables, sent)
    start = kt + sum(tables.mid_span[c] for c in classes[:exclude_group])
    mask = ((1 << tables.mid_span[classes[exclude_group]]) - 1) << start
    mask |= (1 << kt) - 1
    return bin((sent ^ received) & ~mask & ((1 << tables.payload_bits) - 1)).count("1")


def pattern_levels_of_top(tables, payload):
    top = tables.top_fwd[payload & ((1 << tables.top_width) - 1)]
    return [(top >> (2 * g)) & 3 for g in range(4)]


def test_two_flagged_groups(case_tables):
    tables = case_tables["ps64_p112"]
    word = forward(tables, random.Random(8).getrandbits(tables.payload_bits))
    bad = _invalid_bottom_pattern(tables)
    received = (word & ~(0xFF << 8) & ~(0xFF << 72)) | (bad << 8) | (bad << 72)
    result = dematch(tables, received)
    progress(f"two flagged groups: flagged {result.flagged}, invalid bottom {result.invalid_bottom}")
    assert result.flagged == [True, False, True, False]
    assert result.invalid_bottom == 2


def test_classify_rejects_two_groups(case_tables):
    tables = case_tables["ps64_p112"]
    word = forward(tables, 0)
    with pytest.raises(ValueError):
        classify(tables, word, word ^ 1 ^ (1 << 40))


@pytest.mark.parametrize("name", SETS)
def test_single_error_bound(name, case_tables):
    tables = case_tables[name]
    rng = random.Random(name)
    words = [rng.getrandbits(tables.payload_bits) for _ in range(WORDS_PER_SET)]
    statistics = error_statistics(tables, words)
    limits = damage_limits(tables)
    for kind in KINDS:
        entry = statistics.get(kind)
        if entry:
            progress(f"{name}: {kind:15s} {entry.count:6d} errors, most damaged {entry.most_damaged:3d}, "
                     f"bound {entry.bound}, set limit {limits[kind]}")
    assert KIND_SAME_CLASS in statistics
    for kind, entry in statistics.items():
        assert entry.over_bound == 0, kind
        assert entry.most_damaged <= limits[kind], kind
        if kind != KIND_OTHER_SPAN:
            assert entry.most_damaged <= 48


def test_bound_fails_without_single_flag_rule(case_tables):
    tables = case_tables["ps64_p112"]
    rng = random.Random(9)
    words = [rng.getrandbits(tables.payload_bits) for _ in range(40)]
    statistics = error_statistics(tables, words,
                                  dematcher=lambda t, w: dematch(t, w, single_flag_rule=False))
    over = sum(entry.over_bound for entry in statistics.values())
    progress(f"without the single-flagged-group rule: {over} errors over their bound")
    assert over > 0
