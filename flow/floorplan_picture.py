#!/usr/bin/env python3
"""Arete-DM floorplan picture"""

import argparse
import re
import struct
import zlib

# Unit colours, by the first match on the instance name
UNIT_COLOURS = [
    (r"^u_top_fwd\.", (40, 110, 220)),
    (r"^u_top_inv\.", (150, 60, 200)),
    (r"^u_(tx_gearbox|tx_dispatch|tx_collector|tx_histogram)\.", (230, 120, 30)),
    (r"^u_(rx_gearbox|rx_dispatch|rx_collector|rx_counters)\.", (30, 170, 90)),
    (r"^u_(axil_slave|regs|loader|clock_reset)\.", (220, 50, 60)),
]
LANE_COLOURS = [
    (90, 150, 240), (120, 200, 120), (240, 180, 80), (200, 110, 200),
    (100, 200, 210), (230, 130, 120), (160, 160, 240), (190, 210, 90),
    (240, 150, 190), (110, 180, 160), (210, 170, 130), (150, 130, 210),
]
CLOCK = (255, 235, 0)
ADDED = (150, 150, 150)
TAP = (90, 90, 90)
MACRO_FILL = (60, 60, 70)
MACRO_EDGE = (250, 250, 250)
PIN = (255, 40, 40)
BACKGROUND = (20, 20, 24)
CORE = (45, 45, 52)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LANE = re.compile(r"^g_lane\\?\[(\d+)\\?\]")


def read_def(path):
    """Return die box, core rows box, components and pins of a DEF."""
    units = 1000
    die = None
    components = []
    pins = []
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section:
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                record, pending = pending, ""
                if section == "components":
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record)
                    if match:
                        components.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
                else:
                    match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                    if match:
                        pins.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if die is None:
        raise SystemExit("floorplan_picture: no DIEAREA in " + path)
    return units, die, components, pins


def read_sizes(lefs):
    """Return the size of every macro in the LEF files, in microns."""
    sizes = {}
    name = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def colour_of(name, master):
    """Return the colour of an instance."""
    if PHYSICAL.match(master):
        return TAP if master.startswith("TAPCELL") else None
    if name.startswith("clkbuf") or "clock" in name and not name.startswith("g_lane"):
        return CLOCK
    lane = LANE.match(name)
    if lane:
        return LANE_COLOURS[int(lane.group(1)) % len(LANE_COLOURS)]
    for pattern, colour in UNIT_COLOURS:
        if re.match(pattern, name):
            return colour
    return ADDED


def write_png(path, width, height, pixels):
    """Write an RGB picture as PNG."""
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw macros, placed cells by unit, and pins of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cell and macro sizes")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    args = parser.parse_args()

    print(f"floorplan_picture: reading {args.def_file}")
    units, die, components, pins = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width = args.width
    height = int(round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        """Paint a box given in database units."""
        a = max(0, int((left - x0) * scale))
        b = min(width - 1, int((right - x0) * scale))
        c = max(0, int((y1 - top) * scale))
        d = min(height - 1, int((y1 - bottom) * scale))
        row_bytes = bytes(colour) * (b - a + 1)
        for y in range(c, d + 1):
            start = (y * width + a) * 3
            pixels[start:start + len(row_bytes)] = row_bytes

    # Paint the core, then cells, then macros on top
    fill(x0 + 2.16 * units, y0 + 2.16 * units, x1 - 2.16 * units, y1 - 2.16 * units, CORE)
    macros = []
    unknown = set()
    counts = {}
    for name, master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        right, top = x + size_x * units, y + size_y * units
        if size_y > 5:
            macros.append((x, y, right, top))
            continue
        colour = colour_of(name, master)
        if colour is None:
            continue
        counts[colour] = counts.get(colour, 0) + 1
        fill(x, y, right, top, colour)
    if unknown:
        raise SystemExit("floorplan_picture: no LEF size for " + ", ".join(sorted(unknown)[:5]))
    edge = max(1, int(round(1 / scale)))
    for left, bottom, right, top in macros:
        fill(left, bottom, right, top, MACRO_EDGE)
        fill(left + 2 * edge, bottom + 2 * edge, right - 2 * edge, top - 2 * edge, MACRO_FILL)

    # Mark each pin with a small square at its place on the edge
    mark = 5 / scale
    for name, x, y in pins:
        fill(x - mark / 2, y - mark / 2, x + mark / 2, y + mark / 2, PIN)

    write_png(args.png_file, width, height, pixels)
    print(f"floorplan_picture: {len(components)} components, {len(macros)} macros, {len(pins)} pins, "
          f"{width} x {height} pixels, wrote {args.png_file}")


if __name__ == "__main__":
    main()
