#!/usr/bin/env python3
"""Threshold-voltage mix and hold buffer area of a layout."""

import argparse
import collections
import os
import re
import sys

SLVT_SHARE_MAX = 0.35
HOLD_AREA_SHARE_MAX = 0.07
# repair_timing -hold names each buffer it inserts hold<N>.
HOLD_PREFIX = "hold"
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP", "CORE ANTENNACELL"}


def fail(message):
    print(f"vt_share: FAIL, {message}")
    sys.exit(1)


def figure(name, value):
    print(f"FIGURE {name} {value}")


def read_lef(path, masters):
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None


def read_components(path):
    components = []
    with open(path) as def_file:
        text = def_file.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    declared = int(text[start:].split()[1])
    for statement in text[text.index(";", start) + 1:end].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"unparsed component in {path}: {statement.strip()[:80]}")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != declared:
        fail(f"{path} declares {declared} components and holds {len(components)}")
    return components


def read_netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = pattern.match(line)
            if found and (FLAVOUR.search(found.group(1)) or found.group(1).startswith("fakeram")):
                names.add(found.group(2).lstrip("\\").replace("\\", ""))
    if not names:
        fail(f"no cell instances found in {path}")
    return names


def prefix(name):
    found = re.match(r"[A-Za-z]+", name)
    return found.group(0) if found else "(digits)"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--synthesized", help="netlist after synthesis, to find the buffers added since")
    parser.add_argument("--lef", nargs="*", default=[
        os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")
    ] + [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram7_256x32", "fakeram_256x64")])
    args = parser.parse_args()

    # Read the cell views and the layout
    for path in [args.def_file] + args.lef + ([args.synthesized] if args.synthesized else []):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    print(f"vt_share: reading {args.def_file}")
    components = read_components(args.def_file)

    # Sort instances into logic cells, physical cells and macros
    logic = []
    physical = 0
    macros = 0
    for name, master in components:
        if master not in masters or masters[master]["area"] is None:
            fail(f"no LEF size for master {master} of {name}")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            macros += 1
        elif kind in PHYSICAL_CLASSES or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            physical += 1
        else:
            logic.append((name, master, masters[master]["area"]))
    print(f"vt_share: {len(logic)} logic cells, {physical} taps, end caps and fillers, {macros} macros")

    # SLVT share of logic cells
    flavours = collections.Counter()
    for name, master, _ in logic:
        found = FLAVOUR.search(master)
        if not found:
            fail(f"cell {name} has a master {master} without a threshold flavour")
        flavours[found.group(1)] += 1
    slvt_share = flavours["SL"] / len(logic)
    print(f"vt_share: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    figure("slvt_cells", flavours["SL"])
    figure("logic_cells", len(logic))
    figure("slvt_share_percent", f"{100 * slvt_share:.2f}")

    # Hold buffers by the repair's name prefix, as a share of the logic cell area
    cell_area = sum(area for _, _, area in logic)
    hold = [(name, master, area) for name, master, area in logic if re.fullmatch(HOLD_PREFIX + r"\d+", name)]
    not_buffers = [name for name, master, _ in hold if not BUFFER_MASTER.match(master)]
    if not_buffers:
        fail(f"{len(not_buffers)} cells named as hold buffers are no buffers, such as {not_buffers[0]}")
    hold_area = sum(area for _, _, area in hold)
    hold_share = hold_area / cell_area
    hold_masters = collections.Counter(master for _, master, _ in hold)
    print("vt_share: hold buffers by master: " + (", ".join(f"{m} {n}" for m, n in hold_masters.most_common()) or "none"))
    figure("hold_buffers", len(hold))
    figure("hold_buffer_area_um2", f"{hold_area:.2f}")
    figure("cell_area_um2", f"{cell_area:.2f}")
    figure("hold_buffer_area_percent", f"{100 * hold_share:.3f}")

    # Buffers and inverters that are not in the synthesized netlist
    if args.synthesized:
        synthesized = read_netlist_instances(args.synthesized)
        added = [(name, master, area) for name, master, area in logic if name not in synthesized]
        added_buffers = [entry for entry in added if BUFFER_MASTER.match(entry[1])]
        groups = collections.defaultdict(lambda: [0, 0.0])
        for name, master, area in added_buffers:
            groups[prefix(name)][0] += 1
            groups[prefix(name)][1] += area
        print(f"vt_share: {len(added)} cells added after synthesis, {len(added_buffers)} of them buffers or inverters")
        for name, (count, area) in sorted(groups.items(), key=lambda item: -item[1][1]):
            print(f"vt_share:   {name:<12} {count:6d} cells {area:10.2f} um2")
        figure("added_cells", len(added))
        figure("added_buffers", len(added_buffers))
        figure("added_buffer_area_um2", f"{sum(area for _, _, area in added_buffers):.2f}")

    # Limits
    failed = 0
    for ok, text in (
        (slvt_share <= SLVT_SHARE_MAX, f"SLVT share {100 * slvt_share:.1f}% (at most {100 * SLVT_SHARE_MAX:.0f}%)"),
        (hold_share < HOLD_AREA_SHARE_MAX,
         f"hold buffer area {100 * hold_share:.2f}% of {cell_area:.0f} um2 (under {100 * HOLD_AREA_SHARE_MAX:.0f}%)"),
    ):
        print(("PASS " if ok else "FAIL ") + text)
        failed += not ok
    print("vt_share: " + ("PASS" if not failed else f"FAIL, {failed} limits missed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
