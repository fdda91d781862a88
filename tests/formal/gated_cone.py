#!/usr/bin/env python3
# Gated flops in the property cone

import json
import sys

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre", "$ff"}
PROPERTY_TYPES = {"$assert", "$assume", "$cover", "$check", "$live", "$fair"}


def bits(cell, directions):
    for port, direction in cell.get("port_directions", {}).items():
        if direction in directions:
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    yield bit


def width(cell):
    return len(cell["connections"]["Q"])


def main():
    design = json.load(open(sys.argv[1]))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    cells = top["cells"]

    # Map every net bit to the cell that drives it
    driver = {}
    for name, cell in cells.items():
        for bit in bits(cell, ("output", "inout")):
            driver[bit] = name

    # Find the flops clocked by a black-boxed gate
    gate_clocks = set()
    for cell in cells.values():
        if cell["type"] == "dm_clock_gate":
            gate_clocks.update(bit for bit in cell["connections"]["gclk"] if isinstance(bit, int))
    flops = {name for name, cell in cells.items() if cell["type"] in FLOP_TYPES}
    gated = {name for name in flops if set(cells[name]["connections"]["CLK"]) & gate_clocks}

    # Walk back from every property through all cells, flops included
    properties = [name for name, cell in cells.items() if cell["type"] in PROPERTY_TYPES]
    cone = set()
    seen = set()
    work = [bit for name in properties for bit in bits(cells[name], ("input", "inout"))]
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        name = driver.get(bit)
        if name is not None and name not in cone:
            cone.add(name)
            work.extend(bits(cells[name], ("input", "inout")))

    rams = {name for name, cell in cells.items() if cell["type"].startswith("fakeram")}
    gates = sum(1 for cell in cells.values() if cell["type"] == "dm_clock_gate")
    print("%d properties, %d clock gates, %d SRAMs (%d in the cone)"
          % (len(properties), gates, len(rams), len(rams & cone)))
    print("flops: %d (%d bits), %d in the cone (%d bits)"
          % (len(flops), sum(width(cells[n]) for n in flops),
             len(flops & cone), sum(width(cells[n]) for n in flops & cone)))
    print("gated flops: %d (%d bits), %d in the cone (%d bits)"
          % (len(gated), sum(width(cells[n]) for n in gated),
             len(gated & cone), sum(width(cells[n]) for n in gated & cone)))
    for name in sorted(gated & cone):
        print("gated flop in the cone: %s" % name)
    sys.exit(1 if gated & cone or rams & cone else 0)


main()
