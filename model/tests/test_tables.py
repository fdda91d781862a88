# Table builder tests

import copy

import pytest

from model.gen_cases import CASES, validate
from model.tables import (Plan, build, check_structure, mean_energy, reachable,
                          pattern_levels)
from model.tests.conftest import progress

PLANS = {plan.name: plan for _, plan, *_ in CASES}


@pytest.mark.parametrize("name", sorted(PLANS))
def test_round_trip(name, case_tables):
    tables = case_tables[name]
    count = validate(tables, seed=99)
    progress(f"{name}: P {tables.payload_bits}, kt {tables.top_width}, "
             f"{tables.entries_used()} entries, {count} words round trip, "
             f"energy {mean_energy(tables):.2f} per amplitude")


def wide_faults(tables):
    bases = [tables.bot_base[c] for c in tables.used_bot_classes()]
    bases += [tables.mid_base[c] for c in tables.used_mid_classes()]
    faults = []
    if tables.entries_used() <= 256:
        faults.append(f"{tables.entries_used()} entries")
    if max(bases) <= 255:
        faults.append("no base above 255")
    if not any(tables.bot_base[c] + (1 << tables.bot_width[c]) > 1024 for c in tables.used_bot_classes()):
        faults.append("no table wraps past entry 1023")
    return faults


def alternate_faults(first, second):
    used = 1 << first.top_width
    faults = []
    if any(first.top_fwd[i] == second.top_fwd[i] for i in range(used)):
        faults.append("equal top entries")
    if sum(a == b for a, b in zip(first.inv_words, second.inv_words)) >= 8:
        faults.append("equal inverse words")
    if sum(a == b for a, b in zip(first.format_registers()[2:], second.format_registers()[2:])) > 1:
        faults.append("equal class registers")
    return faults


def test_wide_set_uses_upper_entries(case_tables):
    faults = wide_faults(case_tables["ps64_wide"])
    progress(f"ps64_wide: {case_tables['ps64_wide'].entries_used()} entries, faults {faults}")
    assert not faults
    assert wide_faults(case_tables["ps64_p112"])


def test_alternate_set_differs(case_tables):
    faults = alternate_faults(case_tables["ps64_p112"], case_tables["ps64_p112_alt"])
    progress(f"ps64_p112_alt against ps64_p112: faults {faults}")
    assert not faults
    assert alternate_faults(case_tables["ps64_p112"], case_tables["ps64_p112"])


@pytest.mark.parametrize("levels, payload_bits", [(4, 112), (4, 111), (4, 64), (2, 63), (2, 43)])
def test_case_payloads_reachable(levels, payload_bits):
    plan = reachable(levels, payload_bits)
    progress(f"levels {levels}, P {payload_bits}: {plan and (plan.bottom, plan.middle, plan.top_width)}")
    assert plan is not None
    assert not check_structure(build(plan))


def test_payload_beyond_levels_unreachable():
    plan = reachable(2, 65)
    progress(f"PS-16QAM, P 65: {plan}")
    assert plan is None


def test_builder_refuses_short_top():
    plan = copy.deepcopy(PLANS["ps16_p63"])
    plan.top_width = 8
    with pytest.raises(ValueError, match="top patterns"):
        build(plan)
    progress("builder refuses 256 top entries for PS-16QAM at P 63")


# Each fault below must be found by the checks that pass the real sets.
def _bad_span(tables):
    used = tables.used_mid_classes()[0]
    tables.mid_span[used] += 1


def _bad_inverse(tables):
    pattern = tables.bot_entry(tables.used_bot_classes()[0], 1)
    valid, cls, index = tables.bot_inv(pattern)
    tables.set_bot_inv(pattern, valid, cls, index ^ 1)


def _bad_middle_entry(tables):
    used = tables.used_mid_classes()[0]
    slot = tables.mid_base[used] % 1024
    classes = pattern_levels(tables.fwd_entries[slot])
    other = [c for c in tables.used_bot_classes() if tables.bot_width[c] != tables.bot_width[classes[0]]]
    classes[0] = other[0] if other else classes[0] ^ 1
    tables.fwd_entries[slot] = sum(c << (2 * k) for k, c in enumerate(classes))


def _overlap(tables):
    first, second = tables.used_bot_classes()[:2]
    tables.bot_base[second] = tables.bot_base[first]


def _valid_substitute(tables):
    for pattern in range(256):
        valid, cls, index = tables.mid_inv(pattern)
        if not valid:
            tables.set_mid_inv(pattern, 1, cls, index)
            return


def _top_duplicate(tables):
    tables.top_fwd[1] = tables.top_fwd[0]


FAULTS = {"span": _bad_span, "inverse": _bad_inverse, "middle_entry": _bad_middle_entry,
          "overlap": _overlap, "valid_substitute": _valid_substitute, "top_duplicate": _top_duplicate}


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_checks_find_bad_tables(fault, case_tables):
    tables = copy.deepcopy(case_tables["ps64_p112"])
    FAULTS[fault](tables)
    faults = check_structure(tables)
    progress(f"bad tables ({fault}): {len(faults)} faults, first: {faults[:1]}")
    assert faults
    with pytest.raises(ValueError):
        validate(tables)

