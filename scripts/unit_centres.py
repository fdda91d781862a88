#!/usr/bin/env python3
"""Unit centres of a placed layout."""

import argparse
import fnmatch
import glob
import os
import re
import sys

LANE = re.compile(r"^g_lane\[(\d+)\]")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP", "CORE ANTENNACELL"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"unit_centres: FAIL, {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        try:
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        name = words[1]
                        masters[name] = {"class": "", "size": None}
                    elif name and words[0] == "CLASS":
                        masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                    elif name and words[0] == "SIZE" and len(words) >= 4:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                        name = None
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
    if not masters:
        fail("the LEF files hold no MACRO")
    return masters


def read_guides(path):
    """Return the unit patterns of the region guides, in the order of the settings."""
    try:
        with open(path) as settings:
            text = settings.read()
    except OSError as error:
        fail(f"cannot read settings {path}: {error.strerror}")
    match = re.search(r"^set region_guides \{(.*?)^\}", text, re.M | re.S)
    if not match:
        fail(f"{path} sets no region_guides")
    guides = []
    for region, patterns in re.findall(r"(\w+)\s+\{([^}]*)\}", match.group(1)):
        for pattern in patterns.split():
            guides.append((pattern, region))
    if not guides:
        fail(f"region_guides in {path} holds no pattern")
    return guides


def read_components(path):
    """Yield name, master, x and y in database units, orientation of each placed component."""
    units = None
    declared = None
    records = 0
    ended = False
    section = False
    pending = ""
    count = 0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    if units is None:
                        fail(f"{path} has no UNITS DISTANCE MICRONS line ahead of its COMPONENTS")
                    declared = int(line.split()[1])
                    section = True
                elif line.startswith("END COMPONENTS"):
                    ended = True
                    break
                elif section:
                    pending += " " + line.strip()
                    if not pending.rstrip().endswith(";"):
                        continue
                    record, pending = pending.strip(), ""
                    records += 1
                    match = COMPONENT.match(record)
                    if match:
                        count += 1
                        name, master, x, y, orient = match.groups()
                        yield name.replace("\\", ""), master, int(x), int(y), orient, units
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path} is not a text DEF")
    if declared is not None and not ended:
        fail(f"{path} ends inside its COMPONENTS section")
    if declared is not None and records != declared:
        fail(f"{path} declares {declared} components and holds {records}")
    if count == 0:
        fail(f"{path} has no placed component")


def weighted_quantile(values, weights, share):
    pairs = sorted(zip(values, weights))
    total = sum(weights)
    running = 0.0
    for value, weight in pairs:
        running += weight
        if running >= share * total:
            return value
    return pairs[-1][0]


def summary(cells):
    area = sum(cell[2] for cell in cells)
    xs = [cell[0] for cell in cells]
    ys = [cell[1] for cell in cells]
    weights = [cell[2] for cell in cells]
    centre_x = sum(x * w for x, w in zip(xs, weights)) / area
    centre_y = sum(y * w for y, w in zip(ys, weights)) / area
    box = (weighted_quantile(xs, weights, 0.1), weighted_quantile(ys, weights, 0.1),
           weighted_quantile(xs, weights, 0.9), weighted_quantile(ys, weights, 0.9))
    return len(cells), area, centre_x, centre_y, box


def main():
    parser = argparse.ArgumentParser(description="Cell count, area, centre and central box of each unit in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes (default: the platform's)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="flow settings with the region guides")
    parser.add_argument("--unit", action="append", default=[],
                        help="one more unit, as an instance name pattern; its cells also count in their lane or unit")
    args = parser.parse_args()

    # Cell sizes
    lefs = args.lef
    if not lefs:
        home = os.environ.get("FLOW_HOME")
        if not home:
            fail("no --lef given and FLOW_HOME is not set")
        lefs = sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lef", "*.lef")))
    print(f"unit_centres: reading {len(lefs)} LEF files")
    masters = read_lefs(lefs)

    # Units
    guides = read_guides(args.settings)
    patterns = [pattern for pattern, _ in guides] + args.unit
    cells_of = {pattern: [] for pattern in patterns}
    lanes = {}

    # Standard cells of each unit
    print(f"unit_centres: reading {args.def_file}")
    placed = 0
    missing = set()
    for name, master, x, y, orient, units in read_components(args.def_file):
        shape = masters.get(master)
        if shape is None or shape["size"] is None:
            missing.add(master)
            continue
        if shape["class"] in PHYSICAL_CLASSES or shape["class"].startswith("BLOCK"):
            continue
        placed += 1
        width, height = shape["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = (x / units + width / 2, y / units + height / 2, width * height)
        lane = LANE.match(name)
        if lane:
            lanes.setdefault(int(lane.group(1)), []).append(cell)
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern):
                cells_of[pattern].append(cell)
    if missing:
        fail(f"no LEF size for {', '.join(sorted(missing)[:5])}")
    print(f"unit_centres: {placed} standard cells placed")
    empty = [pattern for pattern in patterns if not cells_of[pattern]]
    if empty:
        fail(f"unit pattern {', '.join(empty)} matches no placed standard cell")
    if not lanes:
        fail("no lane cell (g_lane[N]) is placed")

    # Table
    rows = [(pattern.removesuffix(".*"), region, cells_of[pattern]) for pattern, region in guides]
    rows += [(f"g_lane[{lane}]", f"tile {lane}", lanes[lane]) for lane in sorted(lanes)]
    rows += [(pattern, "-", cells_of[pattern]) for pattern in args.unit]
    column = max(len(row[0]) for row in rows)
    print(f"{'unit':{column}} {'start region':12} {'cells':>7} {'area um2':>9} {'centre x':>9} {'centre y':>9}  central 80% box (um)")
    for unit, region, cells in rows:
        count, area, centre_x, centre_y, box = summary(cells)
        print(f"{unit:{column}} {region:12} {count:7d} {area:9.1f} {centre_x:9.1f} {centre_y:9.1f}  "
              f"x {box[0]:6.1f} to {box[2]:6.1f}, y {box[1]:6.1f} to {box[3]:6.1f}")


if __name__ == "__main__":
    main()
