#!/usr/bin/env python3
"""List the spare gate groups of a DEF as a reStructuredText table of their centres, by grid row."""

import re
import sys
from collections import defaultdict

if len(sys.argv) not in (2, 3):
    sys.exit("usage: spare_groups.py FINAL.def [COLUMNS]")
try:
    text = open(sys.argv[1], errors="replace").read()
except OSError as error:
    sys.exit(f"spare_groups: FAIL, cannot read {sys.argv[1]}: {error.strerror}")

# Collect the placed spare cells by group
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
if not units or not components:
    sys.exit(f"spare_groups: FAIL, {sys.argv[1]} has no UNITS or COMPONENTS section")
dbu = int(units.group(1))
groups = defaultdict(list)
pattern = re.compile(r"^\s*- (spare_(\d+)_\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.MULTILINE)
for name, group, master, x, y in pattern.findall(components.group(1)):
    groups[int(group)].append((name, master, int(x) / dbu, int(y) / dbu))
if not groups:
    sys.exit(f"spare_groups: FAIL, {sys.argv[1]} has no placed spare cell")

# Write the groups by grid row from the south, six to a row, with their centres in um
columns = int(sys.argv[2]) if len(sys.argv) > 2 else 6
print(".. list-table::")
print("   :header-rows: 0")
print()
ordered = sorted(groups)
for start in range(0, len(ordered), columns):
    for index, group in enumerate(ordered[start:start + columns]):
        cells = groups[group]
        x = sum(cell[2] for cell in cells) / len(cells)
        y = sum(cell[3] for cell in cells) / len(cells)
        gate = ", gate" if any(cell[0].endswith("_clock_gate") for cell in cells) else ""
        print(f"   {'* -' if index == 0 else '  -'} {group}: {x:.0f}, {y:.0f}{gate}")
print(f"spare_groups: {len(groups)} groups, {sum(len(c) for c in groups.values())} cells", file=sys.stderr)
