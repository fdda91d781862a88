#!/usr/bin/env python3
"""Netlist copy with the cell that drives one output port inverted"""

import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()

# Find the buffer or inverter whose Y pin is the port, and swap its kind
pattern = re.compile(r"(\n\s*)(BUF|INV)x\d+f?_ASAP7_75t_(\w+)(\s+[^\s(]+\s*\((?:[^;]*?)\.Y\(%s\)\);)" % re.escape(port))
match = pattern.search(text)
if not match:
    sys.exit(f"damage_netlist: FAIL, no buffer or inverter drives {port} in {source}")
kind, other = ("buffer", "INVx2") if match.group(2) == "BUF" else ("inverter", "BUFx2")
damaged = text[:match.start()] + f"{match.group(1)}{other}_ASAP7_75t_{match.group(3)}{match.group(4)}" + text[match.end():]

open(target, "w").write(damaged)
print(f"damage_netlist: the {kind} on {port} is now {other} in {target}")
