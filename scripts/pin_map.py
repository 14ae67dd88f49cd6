#!/usr/bin/env python3
"""Pin map of a level from its LEF or DEF"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

BUS = re.compile(r"^(.*)\[(\d+)\]$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
EDGES = ("north", "east", "south", "west")
SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "inout"}

# A bus whose bits fall into more runs than this is listed as one row
MAX_RUNS = 8

# A step along the edge this many times the bus's usual step starts a new run
GAP_STEPS = 5


class InputError(Exception):
    pass


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction
        self.use = use
        self.shapes = []


def number(token, where):
    if not NUMBER.match(token):
        raise InputError(f"{where}: expected a number, found {token!r}")
    return float(token)


def orient(x, y, orientation, where):
    turns = {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }
    if orientation not in turns:
        raise InputError(f"{where}: unknown orientation {orientation!r}")
    return turns[orientation]


# DEF reading

def def_statements(path):
    """Yield (section, line number, tokens) for every statement up to the nets"""
    section = None
    seen = set()
    tokens = []
    start = None
    with path.open() as stream:
        for number_, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None and words[0] == "END" and not tokens:
                continue
            if section is None and words[0] in ("SPECIALNETS", "NETS") and seen:
                break
            if section is None and words[0] in SECTIONS:
                if tokens:
                    raise InputError(f"{path}:{start}: statement without ';' before {words[0]}")
                yield None, number_, [word for word in words if word != ";"]
                section = words[0]
                seen.add(section)
                continue
            if section and words[:2] == ["END", section]:
                if tokens:
                    raise InputError(f"{path}:{start}: statement without ';' before END {section}")
                yield section, number_, ["END"]
                section = None
                continue
            if start is None:
                start = number_
            tokens.extend(words)
            if tokens[-1] == ";":
                yield section, start, tokens[:-1]
                tokens = []
                start = None
            if words[:2] == ["END", "DESIGN"]:
                break
    if section:
        raise InputError(f"{path}: file ends inside the {section} section")


def read_def(path, masters=()):
    design = None
    units = None
    die = None
    declared = None
    pins = []
    blockages = []
    tracks = {}
    instances = []
    for section, line, tokens in def_statements(path):
        where = f"{path}:{line}"
        if section is None:
            if tokens[:1] == ["DESIGN"]:
                design = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(tokens[3], where)
            elif tokens[:1] == ["DIEAREA"]:
                points = [number(token, where) for token in tokens[1:] if token not in "()"]
                if len(points) < 4 or len(points) % 2:
                    raise InputError(f"{where}: unparsed DIEAREA")
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif tokens[:1] == ["TRACKS"] and len(tokens) >= 9:
                tracks[(tokens[8], tokens[1])] = (number(tokens[2], where), int(number(tokens[4], where)),
                                                  number(tokens[6], where))
            elif tokens[:1] == ["PINS"]:
                declared = int(number(tokens[1], where))
            continue
        if tokens == ["END"]:
            continue
        if section == "COMPONENTS":
            if len(tokens) > 2 and tokens[2] in masters:
                instances.append(def_instance(tokens, where))
        elif section == "PINS":
            pins.append(def_pin(tokens, where))
        else:
            blockages.append(def_blockage(tokens, where))
    if design is None or units is None or die is None:
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    if not pins:
        raise InputError(f"{path}: no PINS section")
    if declared is not None and declared != len(pins):
        raise InputError(f"{path}: PINS declares {declared} pins, {len(pins)} were read")
    scale = 1.0 / units
    for pin in pins:
        pin.shapes = [(layer, tuple(value * scale for value in box)) for layer, box in pin.shapes]
    blockages = [(layer, tuple(value * scale for value in box)) for layer, box in blockages]
    die = tuple(value * scale for value in die)
    tracks = {key: (first * scale, count, step * scale) for key, (first, count, step) in tracks.items()}
    instances = [(name, master, x * scale, y * scale, orientation) for name, master, x, y, orientation in instances]
    return design, die, pins, blockages, tracks, instances


def def_instance(tokens, where):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            index = tokens.index(keyword)
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                break
            return (tokens[1], tokens[2], number(tokens[index + 2], where), number(tokens[index + 3], where),
                    tokens[index + 5])
    raise InputError(f"{where}: instance {tokens[1]} is not placed")


def def_pin(tokens, where):
    if tokens[0] != "-" or len(tokens) < 2:
        raise InputError(f"{where}: a pin statement must begin with '- NAME'")
    pin = Pin(tokens[1], "inout", "SIGNAL")
    ports = []
    shapes = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise InputError(f"{where}: pin {pin.name}: unexpected {tokens[index]!r}")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if shapes:
                raise InputError(f"{where}: pin {pin.name}: shapes without a placement")
            continue
        if keyword in ("NET", "SPECIAL"):
            index += 1 if keyword == "NET" else 0
        elif keyword == "DIRECTION":
            pin.direction = DIRECTIONS.get(tokens[index], tokens[index].lower())
            index += 1
        elif keyword == "USE":
            pin.use = tokens[index]
            index += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            shape = tokens[index:index + 8]
            if [shape[i] if i < len(shape) else "" for i in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                raise InputError(f"{where}: pin {pin.name}: unparsed LAYER {layer} shape")
            shapes.append((layer, tuple(number(value, where) for value in (shape[1], shape[2], shape[5], shape[6]))))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise InputError(f"{where}: pin {pin.name}: unparsed {keyword} point")
            x, y = number(tokens[index + 1], where), number(tokens[index + 2], where)
            orientation = tokens[index + 4]
            index += 5
            for layer, (x1, y1, x2, y2) in shapes:
                a = orient(x1, y1, orientation, where)
                b = orient(x2, y2, orientation, where)
                ports.append((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))))
            shapes = []
        else:
            raise InputError(f"{where}: pin {pin.name}: unsupported keyword {keyword!r}")
    if shapes or not ports:
        raise InputError(f"{where}: pin {pin.name} has no placed shape")
    pin.shapes = ports
    return pin


def def_blockage(tokens, where):
    if tokens[:3] == ["-", "PLACEMENT", "SOFT"] or tokens[:2] == ["-", "PLACEMENT"]:
        return ("placement", ())
    if tokens[:2] != ["-", "LAYER"]:
        raise InputError(f"{where}: unparsed blockage")
    layer = tokens[2]
    rest = tokens[3:]
    if "RECT" not in rest:
        raise InputError(f"{where}: blockage on {layer} without RECT")
    corners = [token for token in rest[rest.index("RECT") + 1:] if token not in "()"]
    if len(corners) != 4:
        raise InputError(f"{where}: blockage on {layer} holds more than one RECT")
    return (layer, tuple(number(value, where) for value in corners))


# LEF reading

def read_lef(path, macro=None):
    name = None
    size = None
    pins = []
    pin = None
    layer = None
    in_port = False
    depth = None
    with path.open() as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if name is not None and (macro is None or name == macro):
                    break
                name = words[1]
                continue
            if name is None or (macro is not None and name != macro):
                continue
            if keyword == "SIZE":
                size = (number(words[1], where), number(words[3], where))
            elif keyword == "PIN":
                pin = Pin(words[1], "inout", "SIGNAL")
            elif keyword == "OBS":
                depth = "obs"
            elif pin is not None and keyword == "DIRECTION":
                pin.direction = DIRECTIONS.get(words[1], words[1].lower())
            elif pin is not None and keyword == "USE":
                pin.use = words[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif in_port and keyword == "LAYER":
                layer = words[1]
            elif in_port and keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise InputError(f"{where}: pin {pin.name}: unparsed RECT")
                pin.shapes.append((layer, tuple(number(value, where) for value in values)))
            elif in_port and keyword in ("POLYGON", "VIA"):
                raise InputError(f"{where}: pin {pin.name}: {keyword} shapes are not read")
            elif keyword == "END":
                if in_port and len(words) == 1:
                    in_port = False
                    layer = None
                elif pin is not None and words[1:2] == [pin.name]:
                    if not pin.shapes:
                        raise InputError(f"{where}: pin {pin.name} has no shape")
                    pins.append(pin)
                    pin = None
                elif depth == "obs" and len(words) == 1:
                    depth = None
                elif words[1:2] == [name]:
                    break
    if name is None:
        raise InputError(f"{path}: no MACRO{' ' + macro if macro else ''}")
    if size is None or not pins:
        raise InputError(f"{path}: macro {name} has no SIZE or no pin")
    if pin is not None or in_port:
        raise InputError(f"{path}: file ends inside pin {pin.name if pin else '?'}")
    return name, (0.0, 0.0) + size, pins


# Tables

def edge_of(box, die):
    x1, y1, x2, y2 = box
    gaps = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] < 1.0 else "inside"


def along(box, edge):
    x1, y1, x2, y2 = box
    return (x1 + x2) / 2 if edge in ("north", "south", "inside") else (y1 + y2) / 2


def signal_rows(pins, die):
    groups = defaultdict(list)
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        layer, box = pin.shapes[0]
        edge = edge_of(box, die)
        match = BUS.match(pin.name)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        groups[(edge, base, layer, pin.direction)].append((bit, along(box, edge)))
    rows = []
    for (edge, base, layer, direction), members in groups.items():
        if members[0][0] is None:
            rows.append((edge, members[0][1], base, direction, layer, 1, members[0][1], members[0][1], ""))
            continue
        members.sort()
        runs = [[members[0]]]
        for bit, place in members[1:]:
            run = runs[-1]
            step = place - run[-1][1]
            trend = run[-1][1] - run[-2][1] if len(run) > 1 else step
            if bit == run[-1][0] + 1 and step != 0 and (step > 0) == (trend > 0):
                run.append((bit, place))
            else:
                runs.append([(bit, place)])
        runs = [piece for run in runs for piece in split_at_gaps(run)]
        if len(runs) > MAX_RUNS:
            places = [place for _, place in members]
            bits = [bit for bit, _ in members]
            name = f"{base}[{max(bits)}:{min(bits)}]"
            rows.append((edge, min(places), name, direction, layer, len(members), min(places), max(places),
                         "not in bit order"))
            continue
        for run in runs:
            name = f"{base}[{run[-1][0]}:{run[0][0]}]" if len(run) > 1 else f"{base}[{run[0][0]}]"
            first, last = run[0][1], run[-1][1]
            note = "bit order" if len(run) > 1 else ""
            rows.append((edge, min(first, last), name, direction, layer, len(run), first, last, note))
    order = {edge: index for index, edge in enumerate(EDGES + ("inside",))}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    return rows


def split_at_gaps(run):
    steps = sorted(abs(b[1] - a[1]) for a, b in zip(run, run[1:]))
    if not steps:
        return [run]
    usual = steps[len(steps) // 2]
    pieces = [[run[0]]]
    for previous, member in zip(run, run[1:]):
        if abs(member[1] - previous[1]) > GAP_STEPS * usual:
            pieces.append([])
        pieces[-1].append(member)
    return pieces


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin.use not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, box in pin.shapes:
            by_layer[layer].append(box)
        for layer, boxes in sorted(by_layer.items()):
            widths = Counter(round(min(b[2] - b[0], b[3] - b[1]), 4) for b in boxes)
            vertical = sum(b[3] - b[1] > b[2] - b[0] for b in boxes) * 2 > len(boxes)
            centres = sorted(round((b[0] + b[2]) / 2 if vertical else (b[1] + b[3]) / 2, 4) for b in boxes)
            steps = Counter(round(b - a, 4) for a, b in zip(centres, centres[1:]))
            span = (min(b[1] if vertical else b[0] for b in boxes), max(b[3] if vertical else b[2] for b in boxes))
            rows.append((pin.name, layer, len(boxes), widths.most_common(1)[0][0],
                         steps.most_common(1)[0][0] if steps else 0.0, vertical, centres[0], centres[-1], span))
    return rows


def reserved_rows(blockages, tracks, die):
    by_layer = defaultdict(list)
    for layer, box in blockages:
        if layer != "placement":
            by_layer[layer].append(box)
    rows = []
    for layer, boxes in sorted(by_layer.items()):
        full = [b for b in boxes if b[1] <= die[1] and b[3] >= die[3]]
        if not full:
            continue
        centres = sorted(round((b[0] + b[2]) / 2, 4) for b in full)
        steps = Counter(round(b - a, 4) for a, b in zip(centres, centres[1:]))
        width = Counter(round(b[2] - b[0], 4) for b in full).most_common(1)[0][0]
        track = tracks.get((layer, "X"))
        rows.append((layer, len(full), width, centres[0], steps.most_common(1)[0][0] if steps else 0.0,
                     track[1] if track else None, track[2] if track else None))
    return rows


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


def um(value):
    return f"{value:.3f}"


def level_section(title, source, design, die, pins, blockages, tracks, instances):
    lines = [title, "~" * len(title), ""]
    lines.append(f"``{design}`` is {um(die[2] - die[0])} by {um(die[3] - die[1])} um, "
                 f"with {len(pins):,} pins, read from ``{source}``.")
    lines.append("")
    if instances:
        rows = [(name, master, um(x), um(y), orientation) for name, master, x, y, orientation in sorted(instances)]
        lines += table(["Instance", "Block", "Origin x (um)", "Origin y (um)", "Orientation"], rows)
        lines.append("")
    rows = [(edge, name, direction, layer, count, um(first), um(last), note)
            for edge, _, name, direction, layer, count, first, last, note in signal_rows(pins, die)]
    lines += table(["Edge", "Port", "Dir", "Layer", "Pins", "First (um)", "Last (um)", "Order"], rows)
    lines.append("")
    supplies = supply_rows(pins)
    if supplies:
        rows = [(net, layer, count, um(width), um(step), "vertical" if vertical else "horizontal",
                 f"{um(first)} to {um(last)}", f"{um(span[0])} to {um(span[1])}")
                for net, layer, count, width, step, vertical, first, last, span in supplies]
        lines += table(["Supply", "Layer", "Straps", "Width (um)", "Pitch (um)", "Direction", "Centres (um)",
                        "Length (um)"], rows)
        lines.append("")
    reserved = reserved_rows(blockages, tracks, die)
    if reserved:
        rows = [(layer, f"{count:,}", "" if total is None else f"{total:,}", um(width), um(first), um(step))
                for layer, count, width, first, step, total, _ in reserved]
        lines += table(["Layer", "Blocked tracks", "Tracks", "Width (um)", "First centre (um)", "Pitch (um)"], rows)
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin map of each level, read from a DEF or an abstract LEF.")
    parser.add_argument("--level", nargs=3, action="append", metavar=("TITLE", "KIND", "FILE"), required=True,
                        help="section title, 'def' or 'lef', and the file; give once for each level")
    parser.add_argument("--source-name", action="append", default=[],
                        help="the name to print for each file, in the order of --level")
    parser.add_argument("--instances-of", action="append", default=[], metavar="BLOCK",
                        help="list a DEF's instances of this block with their origins")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = [
        ".. Generated by scripts/pin_map.py (make pin-map) from the files named in each section.",
        "   Edit the generator, not this file.",
        "",
    ]
    for index, (title, kind, name) in enumerate(args.level):
        path = Path(name)
        shown = args.source_name[index] if index < len(args.source_name) else name
        print(f"pin_map: reading {path} as {kind.upper()}", flush=True)
        try:
            if not path.is_file():
                raise InputError(f"{path}: no such file")
            if kind == "def":
                design, die, pins, blockages, tracks, instances = read_def(path, set(args.instances_of))
            elif kind == "lef":
                design, die, pins = read_lef(path)
                blockages, tracks, instances = [], {}, []
            else:
                raise InputError(f"{kind}: give 'def' or 'lef'")
        except (InputError, OSError, UnicodeDecodeError, IndexError, ValueError) as error:
            print(f"pin_map: FAILED: {error}")
            return 1
        edges = Counter(edge_of(pin.shapes[0][1], die) for pin in pins if pin.use not in ("POWER", "GROUND"))
        print(f"pin_map: {design}: {len(pins)} pins, " + ", ".join(f"{edges[edge]} {edge}" for edge in sorted(edges)),
              flush=True)
        lines += level_section(title, shown, design, die, pins, blockages, tracks, instances)
    args.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"pin_map: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
