#!/usr/bin/env python3
"""Cell area of two layouts by kind of cell and by unit."""

import argparse
import collections
import os
import re
import sys

from vt_share import FLAVOUR, PHYSICAL_CLASSES, read_components, read_lef

# Kinds by the name that each step gives the cells it adds
KINDS = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|sram_clock_buffer|divider_clock|axil_aclk_delay|skew_capture)")),
    ("timing repair buffers", re.compile(r"^(rebuffer|split|buffer)\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d*")),
    ("spares", re.compile(r"^spare")),
)
UNIT = re.compile(r"^(g_lane\[\d+\]|u_[A-Za-z0-9_]+)")


def fail(message):
    print(f"area_compare: FAIL, {message}")
    sys.exit(1)


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return "logic from synthesis"


def unit_of(name):
    found = UNIT.match(name)
    if not found:
        return "(flat logic)"
    if found.group(1).startswith("g_lane"):
        return "lanes"
    return found.group(1)


def logic_cells(path, masters):
    cells = {}
    for name, master in read_components(path):
        if master not in masters or masters[master]["area"] is None:
            fail(f"no LEF size for master {master} of {name} in {path}")
        if masters[master]["class"].startswith("BLOCK") or masters[master]["class"] in PHYSICAL_CLASSES:
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells[name] = master
    return cells


def table(title, rows, before, after):
    print(f"\n{title}")
    print(f"  {'':<26} {'cells':>8} {'um2':>10} {'cells':>8} {'um2':>10} {'change um2':>11}")
    for key in sorted(set(before) | set(after), key=lambda k: -(after.get(k, [0, 0])[1] - before.get(k, [0, 0])[1])):
        first = before.get(key, [0, 0.0])
        second = after.get(key, [0, 0.0])
        print(f"  {key:<26} {first[0]:8d} {first[1]:10.1f} {second[0]:8d} {second[1]:10.1f} {second[1] - first[1]:+11.1f}")
    print(f"  {'total':<26} {sum(v[0] for v in before.values()):8d} {sum(v[1] for v in before.values()):10.1f} "
          f"{sum(v[0] for v in after.values()):8d} {sum(v[1] for v in after.values()):10.1f} "
          f"{sum(v[1] for v in after.values()) - sum(v[1] for v in before.values()):+11.1f}")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF of the first layout")
    parser.add_argument("after", help="DEF of the second layout")
    parser.add_argument("--lef", nargs="*", default=[
        os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")
    ] + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram7_256x32", "fakeram_256x64")])
    args = parser.parse_args()

    # Read both layouts
    for path in [args.before, args.after] + args.lef:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    print(f"area_compare: {args.before} against {args.after}")
    layouts = [logic_cells(path, masters) for path in (args.before, args.after)]

    # Area by kind, by unit and by threshold flavour
    for title, key in (("By kind", kind_of), ("By unit (named cells)", unit_of)):
        sums = []
        for cells in layouts:
            groups = collections.defaultdict(lambda: [0, 0.0])
            for name, master in cells.items():
                groups[key(name)][0] += 1
                groups[key(name)][1] += masters[master]["area"]
            sums.append(groups)
        table(title, None, *sums)
    sums = []
    for cells in layouts:
        groups = collections.defaultdict(lambda: [0, 0.0])
        for name, master in cells.items():
            flavour = FLAVOUR.search(master)
            groups[flavour.group(1) if flavour else "other"][0] += 1
            groups[flavour.group(1) if flavour else "other"][1] += masters[master]["area"]
        sums.append(groups)
    table("By threshold flavour (L, R, SL)", None, *sums)

    # Cells in both layouts that changed master
    before, after = layouts
    common = set(before) & set(after)
    changes = collections.Counter()
    change_area = collections.defaultdict(float)
    for name in common:
        if before[name] == after[name]:
            continue
        delta = masters[after[name]]["area"] - masters[before[name]]["area"]
        flavour_before = FLAVOUR.search(before[name])
        flavour_after = FLAVOUR.search(after[name])
        if delta > 0:
            change = "larger"
        elif delta < 0:
            change = "smaller"
        else:
            change = "same size"
        if flavour_before and flavour_after and flavour_before.group(1) != flavour_after.group(1):
            change += ", other flavour"
        changes[change] += 1
        change_area[change] += delta
    print(f"\nCells in both layouts: {len(common)}, only in the first {len(before) - len(common)}, "
          f"only in the second {len(after) - len(common)}")
    for change, count in changes.most_common():
        print(f"  {change:<26} {count:8d} cells {change_area[change]:+10.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
