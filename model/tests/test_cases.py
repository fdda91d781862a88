# Committed case files against the model

import os
import shutil

import pytest

from model import gen_cases
from model.gen_cases import CASES, read_lines, read_tables
from model.matcher import dematch, forward
from model.stream import histogram, pack, rx_counters, unpack
from model.tables import check_structure
from model.tests.conftest import progress

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
NAMES = [case[0] for case in CASES]


def reference_forward(tables, payload):
    # Written straight from the word format, apart from model.matcher.
    kt = tables.top_width
    entry = lambda base, index: tables.fwd_entries[(base + index) % 1024]
    field = lambda start, width: (payload >> start) & ((1 << width) - 1)
    top = tables.top_fwd[field(0, kt)]
    amplitudes = []
    pos = kt
    for g in range(4):
        c = (top >> (2 * g)) & 3
        mid = entry(tables.mid_base[c], field(pos, tables.mid_width[c]))
        bit = pos + tables.mid_width[c]
        for j in range(4):
            b = (mid >> (2 * j)) & 3
            pattern = entry(tables.bot_base[b], field(bit, tables.bot_width[b]))
            bit += tables.bot_width[b]
            amplitudes += [(pattern >> (2 * k)) & 3 for k in range(4)]
        pos += tables.mid_span[c]
    return sum(level << (2 * a) for a, level in enumerate(amplitudes))


def check_case(path):
    """Return the faults of one case folder"""
    faults = []
    tables = read_tables(path)
    faults += check_structure(tables)
    meta = read_lines(os.path.join(path, "meta.hex"))
    count, tx_beats, rx_beats, P, kt, _, entries, errors = meta
    tx_pay = read_lines(os.path.join(path, "tx_pay.hex"))
    tx_amp = read_lines(os.path.join(path, "tx_amp.hex"))
    rx_amp = read_lines(os.path.join(path, "rx_amp.hex"))
    rx_pay = read_lines(os.path.join(path, "rx_pay.hex"))
    counts = read_lines(os.path.join(path, "counts.hex"))
    damages = read_lines(os.path.join(path, "damage.hex"))
    bounds = read_lines(os.path.join(path, "bound.hex"))

    # check sizes
    if (P, kt) != (tables.payload_bits, tables.top_width) or entries != tables.entries_used():
        faults.append("meta disagrees with the tables")
    if len(tx_pay) != tx_beats or len(rx_pay) != rx_beats or count * P != 128 * tx_beats:
        faults.append("beat counts disagree")
    if not len(tx_amp) == len(rx_amp) == len(damages) == len(bounds) == count:
        faults.append("word counts disagree")

    # check the matcher
    words = unpack(tx_pay, P)
    for n, payload in enumerate(words[:count]):
        if tx_amp[n] != reference_forward(tables, payload) or tx_amp[n] != forward(tables, payload):
            faults.append(f"tx_amp word {n} differs")
            break

    # check the dematcher and counters
    results = [dematch(tables, word) for word in rx_amp]
    if pack([r.payload for r in results], P) != rx_pay:
        faults.append("rx_pay differs from the dematched words")
    hurt = [bin(a ^ r.payload).count("1") for a, r in zip(words, results)]
    if hurt != damages:
        faults.append("damage differs")
    if sum(1 for a, b in zip(tx_amp, rx_amp) if a != b) != errors:
        faults.append("error word count differs")
    if any(d > b for d, b in zip(damages, bounds) if b < P):
        faults.append("a bounded error exceeds its bound")
    if histogram(tx_amp) + rx_counters(results) != counts:
        faults.append("counters differ")
    return faults


@pytest.mark.parametrize("name", NAMES)
def test_case_files(name):
    faults = check_case(os.path.join(CASE_DIR, name))
    progress(f"{name}: {len(faults)} faults {faults[:3]}")
    assert not faults


@pytest.mark.parametrize("target, line", [("rx_pay.hex", 3), ("tx_amp.hex", 1), ("inv_ram.hex", 40),
                                          ("counts.hex", 5), ("fwd_ram.hex", 2)])
def test_case_check_finds_tampering(tmp_path, target, line):
    copy = tmp_path / "ps64_p112_err"
    shutil.copytree(os.path.join(CASE_DIR, "ps64_p112_err"), copy)
    lines = (copy / target).read_text().splitlines()
    value = int(lines[line], 16) ^ 1
    lines[line] = f"{value:0{len(lines[line])}x}"
    (copy / target).write_text("\n".join(lines) + "\n")
    faults = check_case(str(copy))
    progress(f"tampered {target} line {line}: {faults[:2]}")
    assert faults


def test_generator_line_required(tmp_path):
    copy = tmp_path / "ps16_p43"
    shutil.copytree(os.path.join(CASE_DIR, "ps16_p43"), copy)
    text = (copy / "meta.hex").read_text().splitlines()
    (copy / "meta.hex").write_text("\n".join(text[1:]) + "\n")
    with pytest.raises(ValueError, match="generator"):
        check_case(str(copy))


def test_regeneration_matches(capsys):
    status = gen_cases.main(["--check", CASE_DIR])
    output = capsys.readouterr().out.splitlines()
    progress(output[-1])
    assert status == 0


def test_regeneration_finds_changed_file(tmp_path, capsys):
    copy = tmp_path / "cases"
    shutil.copytree(CASE_DIR, copy)
    with open(copy / "ps16_p63" / "damage.hex", "a") as handle:
        handle.write("00\n")
    shutil.rmtree(copy / "ps64_wide")
    status = gen_cases.main(["--check", str(copy)])
    output = capsys.readouterr().out.splitlines()
    progress(f"changed copy: {output[-1]}")
    assert status == 1
    assert any("ps16_p63" in line for line in output)
    assert any("missing case ps64_wide" in line for line in output)
