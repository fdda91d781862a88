#!/usr/bin/env python3
"""Netlist copy with the buffer that drives one output port turned into an inverter"""

import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()

# Find the buffer whose Y pin is the port
pattern = re.compile(r"(\n\s*)BUFx\d+f?_ASAP7_75t_(\w+)(\s+[^\s(]+\s*\((?:[^;]*?)\.Y\(%s\)\);)" % re.escape(port))
damaged, count = pattern.subn(r"\1INVx2_ASAP7_75t_\2\3", text, count=1)
if count != 1:
    sys.exit(f"damage_netlist: FAIL, no buffer drives {port} in {source}")

open(target, "w").write(damaged)
print(f"damage_netlist: the buffer on {port} is now an inverter in {target}")
