#!/usr/bin/env python3
"""Layout copy with one macro or one supply wire changed"""

import re
import sys

source, target, damage = sys.argv[1], sys.argv[2], sys.argv[3]
kinds = {
    "macro": "the first macro one site to the east",
    "strap": "the first M5 or M6 strap segment cut to half its length",
    "rail": "one M1 or M2 follow-pin segment taken out",
}
if damage not in kinds:
    sys.exit(f"damage_frozen: FAIL, damage '{damage}' is none of {', '.join(kinds)}")
macro = re.compile(r"^(\s*-\s+(\S+)\s+fakeram\S*\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
strap = re.compile(r"^(\s*(?:NEW|\+\s+ROUTED)\s+(M5|M6)\s+[1-9]\d*\s+\+\s+SHAPE\s+STRIPE\s+)"
                   r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)(\s*;?)\s*$")
rail = re.compile(r"^\s*NEW\s+(M1|M2)\s+[1-9]\d*\s+\+\s+SHAPE\s+FOLLOWPIN\s+(\(\s*\S+\s+\S+\s*\)\s+\(\s*\S+\s+\S+\s*\))\s*$")
site = 54

# Change the first match in its section only, and take a rail out only where the next line starts a new path
section = None
done = ""
held = None
with open(source) as layout, open(target, "w") as copy:
    for line in layout:
        if held is not None:
            if re.match(r"^\s*(NEW|\+|;)", line):
                done = f"took out the {held.group(1)} follow-pin segment {' '.join(held.group(2).split())}"
            else:
                copy.write(held.string)
            held = None
        if line.startswith(("COMPONENTS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif not done and damage == "macro" and section == "COMPONENTS":
            found = macro.match(line)
            if found:
                line = f"{found.group(1)}{int(found.group(3)) + site}{found.group(4)}\n"
                done = f"moved macro {found.group(2)} by one site to the east"
        elif not done and damage == "strap" and section == "SPECIALNETS":
            found = strap.match(line.rstrip("\n"))
            if found:
                x, y = int(found.group(3)), int(found.group(4))
                end_x = x if found.group(5) == "*" else int(found.group(5))
                end_y = y if found.group(6) == "*" else int(found.group(6))
                if (end_x, end_y) != (x, y):
                    line = f"{found.group(1)}( {x} {y} ) ( {(x + end_x) // 2} {(y + end_y) // 2} ){found.group(7)}\n"
                    done = f"cut {found.group(2)} strap from ( {x} {y} ) ( {end_x} {end_y} ) to half its length"
        elif not done and damage == "rail" and section == "SPECIALNETS":
            held = rail.match(line)
            if held:
                continue
        copy.write(line)
    if held is not None:
        copy.write(held.string)
if not done:
    sys.exit(f"damage_frozen: FAIL, found no place for {kinds[damage]} in {source}")
print(f"damage_frozen: {done} in {target}")
