#!/usr/bin/env python3
"""B0 changed-instance count"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(message):
    print(f"count_changes: FAIL, {message}")
    sys.exit(1)


def read_cells(path):
    """Instances of a DEF by name, with master, place and orientation, taps and fillers left out"""
    print(f"count_changes: reading {path}", flush=True)
    cells = {}
    declared = None
    listed = 0
    try:
        with open(path) as layout:
            inside = False
            pending = ""
            for line in layout:
                if not inside:
                    found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                    if found:
                        declared = int(found.group(1))
                        inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                pending += line
                if not pending.rstrip().endswith(";"):
                    continue
                entry = " ".join(pending.split())
                pending = ""
                listed += 1
                found = COMPONENT.match(entry)
                if not found:
                    fail(f"unparsed component in {path}: {entry[:120]}")
                name, master, _, x, y, orient = found.groups()
                if PHYSICAL.match(master):
                    continue
                cells[name] = (master, int(x), int(y), orient)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if declared is None:
        fail(f"no COMPONENTS section in {path}")
    if listed != declared:
        fail(f"{path} declares {declared} components and lists {listed}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="A0's final DEF")
    parser.add_argument("final", help="B0's final DEF")
    parser.add_argument("--share", type=float, default=0.03, help="most instances changed, as a share of A0's")
    parser.add_argument("--list", help="file that gets every changed instance")
    args = parser.parse_args()

    start = read_cells(args.start)
    final = read_cells(args.final)
    if not start:
        fail(f"{args.start} has no instances")

    # Sort every instance into added, removed, resized and moved
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = []
    moved = []
    for name in sorted(set(start) & set(final)):
        before = start[name]
        after = final[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1:] != after[1:]:
            moved.append(name)
    changed = len(added) + len(removed) + len(resized) + len(moved)
    limit = int(args.share * len(start))

    # Figures and the changed instances
    print(f"FIGURE a0_instances {len(start)}")
    print(f"FIGURE b0_instances {len(final)}")
    print(f"FIGURE cells_added {len(added)}")
    print(f"FIGURE cells_removed {len(removed)}")
    print(f"FIGURE cells_resized {len(resized)}")
    print(f"FIGURE cells_moved {len(moved)}")
    print(f"FIGURE changed_instances {changed}")
    print(f"FIGURE changed_instances_max {limit}")
    if args.list:
        with open(args.list, "w") as listing:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    was = start.get(name, ("-",))[0]
                    now = final.get(name, ("-",))[0]
                    listing.write(f"{kind} {name} {was} {now}\n")
        print(f"count_changes: wrote {args.list}")

    verdict = "PASS" if changed <= limit else "FAIL"
    print(f"{verdict} changed instances: {changed} of {len(start)} "
          f"({100.0 * changed / len(start):.3f}%), limit {limit} ({100 * args.share:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
