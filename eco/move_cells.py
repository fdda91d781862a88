#!/usr/bin/env python3
"""Layout copy with every Nth logic cell one site to the east"""

import re
import sys

source, target, step = sys.argv[1], sys.argv[2], int(sys.argv[3])
placed = re.compile(r"^(\s*-\s+\S+\s+(?!TAPCELL|FILLER|DECAP)\S+\s.*?\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
site = 54

# Shift the cells in the COMPONENTS section only
count = 0
index = 0
inside = False
with open(source) as layout, open(target, "w") as copy:
    for line in layout:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        found = placed.match(line) if inside else None
        if found:
            index += 1
            if index % step == 0:
                line = f"{found.group(1)}{int(found.group(2)) + site}{found.group(3)}\n"
                count += 1
        copy.write(line)
if count == 0:
    sys.exit(f"move_cells: FAIL, no placed cell in {source}")
print(f"move_cells: moved {count} of {index} placed cells by one site in {target}")
