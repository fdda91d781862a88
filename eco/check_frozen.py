#!/usr/bin/env python3
"""B0 frozen macros and power grid"""

import argparse
import collections
import os
import re
import sys
import time

MACRO = re.compile(r"^fakeram")
CUT = re.compile(r"^V\d+$")
SECTION = re.compile(r"^(COMPONENTS|VIAS|SPECIALNETS)\s+(\d+)\s*;\s*$")
SECTIONS = ("COMPONENTS", "VIAS", "SPECIALNETS")
SUPPLIES = ("VDD", "VSS")
SUPPLY_USES = ("POWER", "GROUND")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")
WIRINGS = ("ROUTED", "FIXED", "COVER", "SHIELD")
NET_ATTRIBUTES = ("SOURCE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "VOLTAGE", "PROPERTY")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PATH_ENDS = ("NEW", "+", ";")
NOT_VIAS = ("(", ")", "*", "MASK", "RECT", "DO", "NEW", "+", ";") + ORIENTATIONS
SHOWN = 5


class DefError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


class Statement:
    """Tokens of one DEF statement, read in order"""

    def __init__(self, text):
        self.tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        self.index = 0
        if len(self.tokens) < 3 or self.tokens[0] != "-" or self.tokens[-1] != ";":
            raise DefError(f"unparsed statement: {' '.join(self.tokens)[:120]}")

    def peek(self, ahead=0):
        position = self.index + ahead
        return self.tokens[position] if position < len(self.tokens) else ""

    def take(self):
        token = self.peek()
        if not token:
            raise DefError("statement ends early")
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise DefError(f"'{wanted}' expected, found '{token}'")

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            raise DefError(f"number expected, found '{token}'") from None

    def point(self, previous=None):
        """( x y [ext] ), where * repeats the previous point's coordinate"""
        self.expect("(")
        coordinates = []
        for axis in (0, 1):
            if self.peek() == "*":
                if previous is None:
                    raise DefError("'*' without a previous point")
                self.take()
                coordinates.append(previous[axis])
            else:
                coordinates.append(self.number())
        extension = "" if self.peek() == ")" else str(self.number())
        self.expect(")")
        return (coordinates[0], coordinates[1], extension)


class Layout:
    def __init__(self, path):
        self.path = path
        self.components = 0
        self.macros = {}
        self.vias = {}
        self.supplies = {}
        self.other_nets = []


def read_component(layout, text, watched):
    tokens = text.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"unparsed component: {' '.join(tokens)[:120]}")
    layout.components += 1
    name, master = tokens[1], tokens[2]
    if not (MACRO.match(master) or name in watched):
        return

    # Placement status, place and orientation of a macro
    statement = Statement(text)
    statement.index = 3
    placement = ("none", None, None, None)
    found = 0
    while statement.peek() != ";":
        if statement.take() != "+" or statement.peek() not in PLACEMENTS:
            continue
        status = statement.take()
        found += 1
        if status == "UNPLACED":
            placement = (status, None, None, None)
            continue
        x, y, _ = statement.point()
        orientation = statement.take()
        if orientation not in ORIENTATIONS:
            raise DefError(f"component {name} has orientation '{orientation}'")
        placement = (status, x, y, orientation)
    if found > 1:
        raise DefError(f"component {name} has {found} placement statuses")
    layout.macros[name] = (master,) + placement


def read_via(layout, text, watched):
    statement = Statement(text)
    tokens = statement.tokens
    name = tokens[1]
    layers = []
    for index, token in enumerate(tokens[:-2]):
        if token != "+":
            continue
        if tokens[index + 1] == "LAYERS":
            layers = tokens[index + 2:index + 5]
            break
        if tokens[index + 1] in ("RECT", "POLYGON"):
            layers.append(tokens[index + 2])
    cuts = sorted({layer for layer in layers if CUT.match(layer)})
    metals = sorted({layer for layer in layers if not CUT.match(layer)})
    if len(cuts) != 1:
        raise DefError(f"via {name} has cut layers {cuts or 'none'}")
    if name in layout.vias:
        raise DefError(f"via {name} is defined twice")
    layout.vias[name] = (" ".join(tokens), cuts[0], metals)


def read_path(statement, status, shapes, vias):
    """One path of special wiring: layer, width, shape, then points and vias"""
    if read_simple_path(statement, status, shapes):
        return
    layer = statement.take()
    width = statement.number()
    shape = style = ""
    while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE"):
        statement.take()
        if statement.take() == "SHAPE":
            shape = statement.take()
        else:
            style = str(statement.number())

    # Each pair of neighbouring points is a segment, and a via sits on the last point
    current = None
    mask = ""
    drawn = 0
    while statement.peek() not in PATH_ENDS:
        token = statement.peek()
        if token == "(":
            point = statement.point(current)
            if current is not None:
                start, end = sorted((current, point))
                shapes[("wire", layer, status, width, shape, style, mask, start, end)] += 1
                drawn += 1
            current = point
            mask = ""
        elif token == "MASK":
            statement.take()
            mask = statement.take()
        elif token == "RECT":
            statement.take()
            if current is None:
                raise DefError(f"RECT on {layer} without a point")
            statement.expect("(")
            offsets = [statement.number() for _ in range(4)]
            statement.expect(")")
            box = (current[0] + min(offsets[0], offsets[2]), current[1] + min(offsets[1], offsets[3]),
                   current[0] + max(offsets[0], offsets[2]), current[1] + max(offsets[1], offsets[3]))
            shapes[("rect", layer, status, shape, mask, box)] += 1
            drawn += 1
            mask = ""
        else:
            via = statement.take()
            if via in ("(", ")", "*") or via.lstrip("-").isdigit():
                raise DefError(f"unexpected '{via}' in a path on {layer}")
            if current is None:
                raise DefError(f"via {via} on {layer} without a point")
            orientation = statement.take() if statement.peek() in ORIENTATIONS else "N"
            array = ""
            if statement.peek() == "DO":
                statement.take()
                columns = statement.number()
                statement.expect("BY")
                rows = statement.number()
                statement.expect("STEP")
                array = f"DO {columns} BY {rows} STEP {statement.number()} {statement.number()}"
            shapes[("via", via, status, shape, mask, orientation, array, current)] += 1
            drawn += 1
            mask = ""

            # Carry on from the via on its other metal layer
            metals = vias.get(via, (None, None, []))[2]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
            else:
                layer = f"{layer}>{via}"
    if current is None:
        raise DefError(f"path on {layer} without a point")
    if drawn == 0:
        shapes[("wire", layer, status, width, shape, style, mask, current, current)] += 1


def read_simple_path(statement, status, shapes):
    """A two-point wire or a via on one point, read without the general parser. Nearly all of the grid is
    written in these two forms, and the general parser took most of the run time on them."""
    tokens = statement.tokens
    index = statement.index
    remaining = len(tokens) - index
    if remaining < 10 or tokens[index + 2] != "+" or tokens[index + 3] != "SHAPE" or tokens[index + 5] != "(" \
            or tokens[index + 8] != ")" or not (tokens[index + 1] + tokens[index + 6] + tokens[index + 7]).isdigit():
        return False
    layer, width, shape = tokens[index], int(tokens[index + 1]), tokens[index + 4]
    start = (int(tokens[index + 6]), int(tokens[index + 7]), "")
    following = tokens[index + 9]

    # Wire: ( x y ) ( x y ), where * repeats a coordinate
    if following == "(" and remaining >= 14 and tokens[index + 12] == ")" and tokens[index + 13] in PATH_ENDS:
        x, y = tokens[index + 10], tokens[index + 11]
        if not ((x == "*" or x.isdigit()) and (y == "*" or y.isdigit())):
            return False
        end = (start[0] if x == "*" else int(x), start[1] if y == "*" else int(y), "")
        shapes[("wire", layer, status, width, shape, "", "", min(start, end), max(start, end))] += 1
        statement.index = index + 13
        return True

    # Via: ( x y ) name
    if following not in NOT_VIAS and not following.isdigit() and tokens[index + 10] in PATH_ENDS:
        shapes[("via", following, status, shape, "", "N", "", start)] += 1
        statement.index = index + 10
        return True
    return False


def read_special_net(layout, text, watched):
    statement = Statement(text)
    statement.take()
    name = statement.take()

    # Connections are not compared, because the ECO adds cells to the supplies
    while statement.peek() == "(":
        while statement.take() != ")":
            pass

    shapes = collections.Counter()
    use = ""
    while statement.peek() != ";":
        statement.expect("+")
        keyword = statement.take()
        if keyword in WIRINGS:
            status = keyword
            if keyword == "SHIELD":
                status = f"SHIELD {statement.take()}"
            read_path(statement, status, shapes, layout.vias)
            while statement.peek() == "NEW":
                statement.take()
                read_path(statement, status, shapes, layout.vias)
        elif keyword in ("RECT", "POLYGON"):
            layer = statement.take()
            mask = ""
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.index += 2
                mask = statement.take()
            points = [statement.point()]
            while statement.peek() == "(":
                points.append(statement.point(points[-1]))
            if keyword == "RECT":
                if len(points) != 2:
                    raise DefError(f"RECT on {layer} of {name} has {len(points)} points")
                xs = sorted(point[0] for point in points)
                ys = sorted(point[1] for point in points)
                shapes[("rect", layer, "RECT", "", mask, (xs[0], ys[0], xs[1], ys[1]))] += 1
            else:
                shapes[("polygon", layer, mask, tuple(points))] += 1
        elif keyword == "VIA":
            via = statement.take()
            mask = ""
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.index += 2
                mask = statement.take()
            orientation = statement.take() if statement.peek() in ORIENTATIONS else "N"
            if statement.peek() != "(":
                raise DefError(f"VIA {via} of {name} without a point")
            while statement.peek() == "(":
                shapes[("via", via, "VIA", "", mask, orientation, "", statement.point())] += 1
        elif keyword == "USE":
            use = statement.take()
        elif keyword in NET_ATTRIBUTES:
            while statement.peek() not in ("+", ";"):
                statement.take()
        else:
            raise DefError(f"special net {name} has unknown attribute '+ {keyword}'")

    if name in layout.supplies or name in layout.other_nets:
        raise DefError(f"special net {name} is listed twice")
    if name in SUPPLIES or use in SUPPLY_USES:
        layout.supplies[name] = shapes
    else:
        layout.other_nets.append(name)


READERS = {"COMPONENTS": read_component, "VIAS": read_via, "SPECIALNETS": read_special_net}


def read_layout(path, watched=frozenset()):
    """Macros, via definitions and supply wiring of a DEF, read in one pass"""
    print(f"check_frozen: reading {path}", flush=True)
    started = time.monotonic()
    layout = Layout(path)
    declared = {}
    listed = collections.Counter()
    section = None
    pending = []
    first = 0
    ended = False
    number = 0
    try:
        with open(path, encoding="utf-8") as stream:
            for number, line in enumerate(stream, 1):
                if section is None:
                    if line.startswith(SECTIONS):
                        found = SECTION.match(line)
                        if not found:
                            raise DefError(f"unparsed section header: {line.strip()[:120]}")
                        section = found.group(1)
                        if section in declared:
                            raise DefError(f"second {section} section")
                        declared[section] = int(found.group(2))
                    elif line.startswith("NETS "):
                        for number, line in enumerate(stream, number + 1):
                            if line.startswith("END NETS"):
                                break
                    elif line.startswith("END DESIGN"):
                        ended = True
                        break
                    continue
                if not pending:
                    if line.startswith("END "):
                        if line.split()[1:2] != [section]:
                            raise DefError(f"{section} section ends with '{line.strip()}'")
                        section = None
                        continue
                    if not line.strip() or line.lstrip().startswith("#"):
                        continue
                    first = number
                pending.append(line)
                if line.rstrip().endswith(";"):
                    try:
                        READERS[section](layout, "".join(pending), watched)
                    except DefError as error:
                        raise DefError(f"{error} (statement from line {first})") from None
                    listed[section] += 1
                    pending = []
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except UnicodeDecodeError as error:
        fail(f"cannot read {path} as text: {error}")
    except DefError as error:
        fail(f"{path} line {number}: {error}")

    # Every section whole, and the file to its end
    if section is not None:
        fail(f"{path} ends inside its {section} section")
    if not ended:
        fail(f"{path} has no END DESIGN, so it is cut short or no DEF")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in declared:
            fail(f"{path} has no {name} section")
    for name, count in declared.items():
        if listed[name] != count:
            fail(f"{path} declares {count} {name} and lists {listed[name]}")

    wires, vias = 0, 0
    for shapes in layout.supplies.values():
        for shape, count in shapes.items():
            if shape[0] == "via":
                vias += count
            else:
                wires += count
    print(f"check_frozen: {layout.components} components, {len(layout.macros)} macros, "
          f"{len(layout.vias)} via definitions, supply nets {' '.join(sorted(layout.supplies)) or 'none'} with "
          f"{wires} special wire segments and {vias} vias, read in {time.monotonic() - started:.1f} s", flush=True)
    return layout


def describe_macro(entry):
    if entry is None:
        return "none"
    master, status, x, y, orientation = entry
    if x is None:
        return f"{master} {status}"
    return f"{master} {status} ( {x} {y} ) {orientation}"


def compare_macros(start, final):
    if not start.macros:
        return 1, f"FAIL macros: {start.path} has no macro (no component of a fakeram master)"
    masters = collections.Counter(entry[0] for entry in start.macros.values())
    print("check_frozen: A0 macros " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

    # Every macro of either layout, by name
    differing = missing = added = 0
    for name in sorted(set(start.macros) | set(final.macros)):
        before = start.macros.get(name)
        after = final.macros.get(name)
        if before == after:
            continue
        if before is None:
            added += 1
            kind = "added in B0"
        elif after is None:
            missing += 1
            kind = "missing in B0"
        else:
            differing += 1
            kind = "differs"
        print(f"check_frozen: macro {name} {kind}: A0 {describe_macro(before)}, B0 {describe_macro(after)}")
    changed = differing + missing + added
    if changed:
        return changed, (f"FAIL macros: {differing} of {len(start.macros)} differ in master, status, place or "
                         f"orientation, {missing} missing in B0, {added} added")
    return 0, f"PASS macros: {len(start.macros)} of {len(start.macros)} keep master, status, place and orientation"


def shape_layer(shape, start, final):
    """Layer of a shape, the cut layer for a via"""
    if shape[0] != "via":
        return shape[1]
    definition = start.vias.get(shape[1]) or final.vias.get(shape[1])
    return definition[1] if definition else f"via {shape[1]}"


def describe_shape(shape):
    kind = shape[0]
    if kind == "wire":
        _, layer, status, width, form, style, mask, begin, end = shape
        points = " ".join(f"( {x} {y}{' ' + extension if extension else ''} )" for x, y, extension in (begin, end))
        extras = "".join(f" {label} {value}" for label, value in (("STYLE", style), ("MASK", mask)) if value)
        return f"{status} {layer} {width} + SHAPE {form or '-'}{extras} {points}"
    if kind == "rect":
        _, layer, status, form, mask, box = shape
        return f"{status} {layer} + SHAPE {form or '-'} RECT {' '.join(map(str, box))}{' MASK ' + mask if mask else ''}"
    if kind == "polygon":
        _, layer, mask, points = shape
        return f"POLYGON {layer} " + " ".join(f"( {x} {y} )" for x, y, _ in points)
    _, via, status, form, mask, orientation, array, (x, y, _) = shape
    return f"{status} + SHAPE {form or '-'} ( {x} {y} ) {via} {orientation}{' ' + array if array else ''}"


def layer_order(layer):
    found = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    return (0, int(found.group(2)), found.group(1)) if found else (1, 0, layer)


def compare_grid(start, final):
    problems = 0
    for name in SUPPLIES:
        if name not in start.supplies:
            print(f"check_frozen: {start.path} has no special net {name}")
            problems += 1
    for name in sorted(set(start.supplies) ^ set(final.supplies)):
        where = "B0" if name in start.supplies else "A0"
        print(f"check_frozen: supply net {name} is missing in {where}")
        problems += 1
    for name in sorted(start.supplies):
        if not start.supplies[name]:
            print(f"check_frozen: supply net {name} has no special wiring in A0")
            problems += 1
    if start.other_nets or final.other_nets:
        print(f"check_frozen: special nets left out, as they are not supplies: A0 {len(start.other_nets)}, "
              f"B0 {len(final.other_nets)}")

    # Count, per layer, the shapes of each layout and those found in one only
    counts = collections.defaultdict(collections.Counter)
    examples = collections.defaultdict(list)
    for name in sorted(set(start.supplies) | set(final.supplies)):
        before = start.supplies.get(name, collections.Counter())
        after = final.supplies.get(name, collections.Counter())
        for shapes, column in ((before, "A0"), (after, "B0")):
            for shape, count in shapes.items():
                counts[(shape_layer(shape, start, final), shape[0] == "via")][column] += count
        for shapes, column in ((before - after, "missing in B0"), (after - before, "added in B0")):
            for shape, count in sorted(shapes.items()):
                group = (shape_layer(shape, start, final), shape[0] == "via")
                counts[group][column] += count
                if len(examples[group]) < SHOWN:
                    examples[group].append(f"{column}: {name} {describe_shape(shape)}" + (f" (x{count})" if count > 1 else ""))

    # Definitions of the vias that the supplies use
    used = {shape[1] for layout in (start, final) for shapes in layout.supplies.values()
            for shape in shapes if shape[0] == "via"}
    defined = sorted(via for via in used if via in start.vias or via in final.vias)
    for via in defined:
        if start.vias.get(via, (None,))[0] != final.vias.get(via, (None,))[0]:
            print(f"check_frozen: via {via} is defined differently: A0 {start.vias.get(via, ('none',))[0]}, "
                  f"B0 {final.vias.get(via, ('none',))[0]}")
            problems += 1
    print(f"check_frozen: {len(defined)} via definitions of the supplies compared, "
          f"{len(used) - len(defined)} vias from the technology")

    wires = vias = missing = added = 0
    differing = []
    for group in sorted(counts, key=lambda group: (layer_order(group[0]), group[1])):
        layer, is_via = group
        count = counts[group]
        print(f"check_frozen: {layer} {'vias' if is_via else 'wire segments'}: A0 {count['A0']}, B0 {count['B0']}, "
              f"{count['missing in B0']} missing in B0, {count['added in B0']} added")
        for line in examples[group]:
            print(f"check_frozen:   {line}")
        if is_via:
            vias += count["A0"]
        else:
            wires += count["A0"]
        missing += count["missing in B0"]
        added += count["added in B0"]
        if count["missing in B0"] or count["added in B0"]:
            differing.append(layer)

    if wires == 0:
        print(f"check_frozen: {start.path} has no special wire segment of a supply net")
        problems += 1
    nets = ", ".join(sorted(start.supplies))
    changed = missing + added + problems
    if changed:
        return changed, (f"FAIL power grid: {missing} missing in B0 and {added} added "
                         f"(on {' '.join(differing) or 'no layer'}) against A0's {wires} special wire segments and "
                         f"{vias} vias, {problems} other faults")
    layers = len({group[0] for group in counts})
    return 0, f"PASS power grid: {wires} special wire segments and {vias} vias of {nets} on {layers} layers as in A0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="A0's final DEF")
    parser.add_argument("final", help="B0's final DEF")
    args = parser.parse_args()
    started = time.monotonic()

    # Two names of one file would pass on nothing
    try:
        if os.path.samefile(args.start, args.final):
            fail(f"{args.final} is A0's DEF itself")
    except OSError:
        pass

    start = read_layout(args.start)
    final = read_layout(args.final, frozenset(start.macros))
    print(f"check_frozen: comparing {args.final} with {args.start}", flush=True)

    macros_changed, macros_verdict = compare_macros(start, final)
    grid_changed, grid_verdict = compare_grid(start, final)
    print(f"check_frozen: done in {time.monotonic() - started:.1f} s")

    # Figures and verdicts
    print(f"FIGURE frozen_macros_changed {macros_changed}")
    print(f"FIGURE frozen_grid_changed {grid_changed}")
    print(macros_verdict)
    print(grid_verdict)
    return 1 if macros_changed or grid_changed else 0


if __name__ == "__main__":
    sys.exit(main())
