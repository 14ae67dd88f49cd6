#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import json
import math
import os
import re
import sys
from bisect import bisect_left
from pathlib import Path

# Targets of each level
TARGETS = {
    "bin_lane": {
        "height_per_width": 2.0,
        "utilization": 0.62,
        "utilization_tolerance": 0.015,
        "placed_utilization_max": 0.80,
        "srams": 8,
        "sram_reach_um": 40.0,
        "top_layer": "M5",
        "chains": 10,
        "pipeline_stages": 0,
        "first_bit": 0,
        "sides": {
            "north": [r"slot_.*"],
            "south": [r"prim_.*", r"core_clk", r"core_rst_n", r"scan_.*"],
        },
    },
    "caribou_bin": {
        "height_per_width": 0.6,
        "placed_utilization_max": 0.85,
        "lanes": 4,
        "lane_master": "bin_lane",
        "lane_channel_max_um": 12.0,
        "lane_north_gap_max_um": 5.0,
        "channel_density_max": 0.25,
        "slot_bits": 272,
        "srams": 24,
        "top_layer": "M7",
        "reserved_layer": "M7",
        "reserved_every": 3,
        "chains": 12,
        "pipeline_stages": 80,
        "first_bit": 40,
        "sides": {
            "north": [r"export_.*"],
            "south": [r"refetch_.*"],
            "west": [r"core_clk", r"raster_clk", r"core_rst_n", r"raster_rst_n", r"scan_.*"],
        },
    },
}

ASPECT_TOLERANCE = 0.03
TAP_REACH_UM = 30.0
MAX_CHAIN = 1500
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
SCAN_FLOP = re.compile(r"^SDFH")
FILLER = re.compile(r"^FILLER")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, good, detail):
        print(f"{'ok  ' if good else 'FAIL'} {name}: {detail}", flush=True)
        if not good:
            self.failures += 1
        return good


def fail_input(text):
    print(f"FAIL input: {text}", flush=True)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail_input(f"{path} is missing")
    return path.read_text(encoding="latin-1")


def read_lefs(paths):
    """Size, class and pin sides and directions of every macro in the LEF files."""
    masters = {}
    for name in paths:
        path = Path(os.path.expandvars(name))
        text = read_text(path)
        for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = found.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[found.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_def(path):
    text = read_text(path)
    design = {"path": str(path)}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        fail_input(f"{path} has no DIEAREA")
    design["die"] = tuple(int(v) / scale for v in die.groups())

    design["rows"] = []
    for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y = int(row.group(3)) / scale, int(row.group(4)) / scale
        count, step = int(row.group(6)), int(row.group(8)) / scale
        design["rows"].append({"x": x, "y": y, "width": count * step})

    design["tracks"] = {}
    for track in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        key = (track.group(5), track.group(1))
        design["tracks"].setdefault(key, []).append(
            (int(track.group(2)), int(track.group(3)), int(track.group(4))))

    design["components"] = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for comp in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", comp.group(3))
        design["components"][comp.group(1)] = {
            "master": comp.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    design["pins"] = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for pin in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        body = pin.group(3)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        entry = {"net": pin.group(2), "special": "+ SPECIAL" in body, "layer": None, "box": None,
                 "direction": direction.group(1) if direction else "INPUT"}
        if layer and placed:
            x, y = int(placed.group(2)), int(placed.group(3))
            entry["layer"] = layer.group(1)
            entry["box"] = ((x + int(layer.group(2))) / scale, (y + int(layer.group(3))) / scale,
                            (x + int(layer.group(4))) / scale, (y + int(layer.group(5))) / scale)
        design["pins"][pin.group(1)] = entry

    design["blockages"] = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for block in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1) if section else ""):
        design["blockages"].append((block.group(1),) + tuple(int(v) for v in block.groups()[1:]))

    design["nets"] = {}
    design["routed_layers"] = set()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for net in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        body = net.group(2)
        design["nets"][net.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", body))

    design["special_wires"] = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for wire in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                            section.group(1) if section else ""):
        layer, width, x1, y1, x2, y2 = wire.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        design["special_wires"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return design


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def box_of(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """Edge of the placed macro that holds most of its signal pins."""
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            distances = {"west": x1, "east": master["width"] - x2, "south": y1, "north": master["height"] - y2}
            votes[min(distances, key=distances.get)] += 1
    side = max(votes, key=votes.get)
    flips = {
        "N": {}, "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FS": {"south": "north", "north": "south"},
    }
    return flips.get(orient, {}).get(side, side)


def utilization(design, masters, core):
    area = 0.0
    for comp in design["components"].values():
        master = masters.get(comp["master"])
        if master is None:
            fail_input(f"no LEF for {comp['master']}")
        # Fill cells of a routed layout only close the rows
        if FILLER.match(comp["master"]):
            continue
        area += master["width"] * master["height"]
    x1, y1, x2, y2 = core
    return area / ((x2 - x1) * (y2 - y1))


def row_height(design):
    ys = sorted({r["y"] for r in design["rows"]})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b > a]
    return min(steps) if steps else 0.27


def check_outline(report, design, targets):
    x1, y1, x2, y2 = design["die"]
    ratio = (y2 - y1) / (x2 - x1)
    want = targets["height_per_width"]
    report.check("outline", abs(ratio / want - 1) <= ASPECT_TOLERANCE,
                 f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, height/width {ratio:.3f} (target {want:.3f})")


def check_utilization(report, planned, placed, masters, targets, core):
    if "utilization" in targets:
        value = utilization(planned, masters, core)
        report.check("planned utilization", abs(value - targets["utilization"]) <= targets["utilization_tolerance"],
                     f"{100 * value:.1f}% after the scan swap (target {100 * targets['utilization']:.0f}%)")
    value = utilization(placed, masters, core)
    report.check("placed utilization", value <= targets["placed_utilization_max"],
                 f"{100 * value:.1f}% (limit {100 * targets['placed_utilization_max']:.0f}%)")


def macros_of(design, masters):
    found = []
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master and master["class"] == "BLOCK":
            found.append((name, comp, master))
    return sorted(found)


def check_keepouts(report, design, masters, halo):
    macros = [box_of(c, m) for _, c, m in macros_of(design, masters)]
    height = row_height(design)
    bad_rows = 0
    for row in design["rows"]:
        for mx1, my1, mx2, my2 in macros:
            if (row["x"] < mx2 + halo - 1e-3 and row["x"] + row["width"] > mx1 - halo + 1e-3
                    and row["y"] < my2 + halo - 1e-3 and row["y"] + height > my1 - halo + 1e-3):
                bad_rows += 1
    report.check("macro keep-outs", bad_rows == 0,
                 f"{bad_rows} row pieces within the {halo} um halo of {len(macros)} macros")

    bad_cells = 0
    for comp in design["components"].values():
        master = masters[comp["master"]]
        if master["class"] == "BLOCK" or comp["x"] is None:
            continue
        cx1, cy1, cx2, cy2 = box_of(comp, master)
        for mx1, my1, mx2, my2 in macros:
            if cx1 < mx2 + halo - 1e-3 and cx2 > mx1 - halo + 1e-3 and cy1 < my2 + halo - 1e-3 and cy2 > my1 - halo + 1e-3:
                bad_cells += 1
    report.check("cells outside keep-outs", bad_cells == 0, f"{bad_cells} cells inside a macro's halo")


def check_taps(report, design, masters, tap_cell):
    rows = {}
    height = row_height(design)
    for comp in design["components"].values():
        master = masters[comp["master"]]
        if master["class"] == "BLOCK" or comp["x"] is None:
            continue
        key = round(comp["y"] / height)
        centre = comp["x"] + master["width"] / 2
        bucket = rows.setdefault(key, {"taps": [], "cells": []})
        bucket["taps" if comp["master"] == tap_cell else "cells"].append(centre)
    for bucket in rows.values():
        bucket["taps"].sort()

    def nearest(key, x):
        taps = rows.get(key, {}).get("taps", [])
        if not taps:
            return math.inf
        index = bisect_left(taps, x)
        return min(abs(taps[i] - x) for i in (index - 1, index) if 0 <= i < len(taps))

    far = 0
    worst = 0.0
    for key, bucket in rows.items():
        for x in bucket["cells"]:
            upper = min(nearest(key, x), nearest(key + 1, x))
            lower = min(nearest(key, x), nearest(key - 1, x))
            reach = max(upper, lower)
            worst = max(worst, reach)
            if reach > TAP_REACH_UM:
                far += 1
    report.check("taps", far == 0 and any(b["taps"] for b in rows.values()),
                 f"{far} cells farther than {TAP_REACH_UM} um from a tap on a well, worst {worst:.1f} um")


def pin_edge(design, box):
    x1, y1, x2, y2 = design["die"]
    distances = {"west": box[0] - x1, "east": x2 - box[2], "south": box[1] - y1, "north": y2 - box[3]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= 0.5 else "inside"


def check_pins(report, design, targets):
    wrong = []
    unplaced = []
    high = []
    top = layer_index(targets["top_layer"])
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["box"] is None:
            unplaced.append(name)
            continue
        if layer_index(pin["layer"]) > top:
            high.append(name)
        side = pin_edge(design, pin["box"])
        base = name.split("[")[0]
        for want, patterns in targets["sides"].items():
            if any(re.fullmatch(p, base) for p in patterns) and side != want:
                wrong.append(f"{name} on {side}, not {want}")
    report.check("pins placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))
    report.check("pin sides", not wrong, f"{len(wrong)} pins on the wrong edge" + (f", such as {wrong[0]}" if wrong else ""))
    report.check("pin layers", not high, f"{len(high)} pins above {targets['top_layer']}")


def check_routing(report, design, settings, targets):
    top = layer_index(targets["top_layer"])
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        highest = value.split("-")[-1] if value else ""
        report.check(f"{key.replace('_', ' ')}", highest in LAYERS and layer_index(highest) <= top,
                     f"{value or 'not recorded'} (highest allowed {targets['top_layer']})")
    above = sorted(l for l in design["routed_layers"] if layer_index(l) > top)
    report.check("signal wires", not above, f"signal wires on {', '.join(above) if above else 'no layer'} above {targets['top_layer']}")


def check_lane_srams(report, design, masters, targets):
    srams = [(n, c, m) for n, c, m in macros_of(design, masters)]
    report.check("sram count", len(srams) == targets["srams"], f"{len(srams)} SRAMs (target {targets['srams']})")
    if not srams:
        return
    facing_east = [(n, c, m) for n, c, m in srams if pin_side(m, c["orient"]) == "east"]
    facing_west = [(n, c, m) for n, c, m in srams if pin_side(m, c["orient"]) == "west"]
    boxes = {n: box_of(c, m) for n, c, m in srams}
    others = [n for n, c, m in srams if pin_side(m, c["orient"]) not in ("east", "west")]
    if not facing_east or not facing_west:
        report.check("sram orientation", False, "the SRAMs do not face each other across a channel")
        return
    east_edge = max(boxes[n][2] for n, _, _ in facing_east)
    west_edge = min(boxes[n][0] for n, _, _ in facing_west)
    centre_x = (east_edge + west_edge) / 2
    centre_y = (min(b[1] for b in boxes.values()) + max(b[3] for b in boxes.values())) / 2
    turned = others + [n for n, _, _ in facing_east if boxes[n][2] > centre_x + 1e-3] \
        + [n for n, _, _ in facing_west if boxes[n][0] < centre_x - 1e-3]
    report.check("sram orientation", not turned,
                 f"{len(turned)} SRAMs with their pins away from the channel at x {centre_x:.2f}"
                 + (f", such as {turned[0]}" if turned else ""))
    worst = 0.0
    for name, comp, master in srams:
        box = boxes[name]
        side = pin_side(master, comp["orient"])
        x = box[2] if side == "east" else box[0]
        y = (box[1] + box[3]) / 2
        worst = max(worst, abs(x - centre_x) + abs(y - centre_y))
    report.check("sram reach", worst <= targets["sram_reach_um"],
                 f"farthest pin edge {worst:.1f} um from the triangle register at ({centre_x:.1f}, {centre_y:.1f}), "
                 f"limit {targets['sram_reach_um']} um")


def check_top_macros(report, design, masters, targets):
    lanes = [(n, c, m) for n, c, m in macros_of(design, masters) if c["master"] == targets["lane_master"]]
    srams = [(n, c, m) for n, c, m in macros_of(design, masters) if c["master"] != targets["lane_master"]]
    report.check("lane count", len(lanes) == targets["lanes"], f"{len(lanes)} lanes (target {targets['lanes']})")
    if not lanes:
        return
    lanes.sort(key=lambda item: item[1]["x"])
    boxes = [box_of(c, m) for _, c, m in lanes]
    report.check("lane orientation", all(c["orient"] == "N" for _, c, _ in lanes),
                 ", ".join(f"{n} {c['orient']}" for n, c, _ in lanes))
    report.check("lane row", len({round(b[1], 3) for b in boxes}) == 1,
                 f"lane bottoms at {sorted({round(b[1], 3) for b in boxes})}")
    gaps = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    report.check("lane channels", all(0 <= g <= targets["lane_channel_max_um"] for g in gaps),
                 f"{', '.join(f'{g:.2f}' for g in gaps)} um (limit {targets['lane_channel_max_um']} um)")
    north = design["die"][3] - max(b[3] for b in boxes)
    report.check("lanes on the north edge", north <= targets["lane_north_gap_max_um"], f"{north:.2f} um below the die's top")
    # Channels beside the lanes carry wires and buffers, not the strip's logic
    edges = [design["die"][0]] + [v for b in boxes for v in (b[0], b[2])] + [design["die"][2]]
    channels = [(a, b) for a, b in zip(edges[0::2], edges[1::2]) if b - a > 0.1]
    low, high = boxes[0][1], max(b[3] for b in boxes)
    area = 0.0
    for comp in design["components"].values():
        master = masters[comp["master"]]
        if master["class"] == "BLOCK" or comp["x"] is None or FILLER.match(comp["master"]):
            continue
        x = comp["x"] + master["width"] / 2
        y = comp["y"] + master["height"] / 2
        if low <= y <= high and any(a <= x <= b for a, b in channels):
            area += master["width"] * master["height"]
    space = sum(b - a for a, b in channels) * (high - low)
    density = area / space if space else 0.0
    report.check("lane channels kept plain", density <= targets["channel_density_max"],
                 f"cells fill {100 * density:.1f}% of the channels beside the lanes "
                 f"(limit {100 * targets['channel_density_max']:.0f}%)")

    report.check("sram count", len(srams) == targets["srams"], f"{len(srams)} SRAMs (target {targets['srams']})")
    strip_top = min(b[1] for b in boxes)
    high = [n for n, c, m in srams if box_of(c, m)[3] > strip_top]
    report.check("srams in the south strip", not high, f"{len(high)} SRAMs reach above the lanes' bottom at {strip_top:.2f} um")
    bad = []
    for name, comp, master in srams:
        box = box_of(comp, master)
        side = pin_side(master, comp["orient"])
        if side not in ("east", "west"):
            bad.append(name)
            continue
        face = box[2] if side == "east" else box[0]
        for other, oc, om in srams:
            if other == name:
                continue
            ob = box_of(oc, om)
            overlap = min(box[3], ob[3]) - max(box[1], ob[1])
            gap = ob[0] - face if side == "east" else face - ob[2]
            if overlap > 0 and -1e-3 <= gap < 3.0:
                bad.append(name)
    report.check("sram pin channels", not bad, f"{len(bad)} SRAMs whose pins face a neighbour closer than 3 um"
                 + (f", such as {bad[0]}" if bad else ""))

    # Each export slot's pins above its lane
    lane_of_net = {}
    for lane_index, (name, _, _) in enumerate(lanes):
        lane_of_net[name] = lane_index
    wrong = []
    for pin_name, pin in design["pins"].items():
        found = re.fullmatch(r"export_data\[(\d+)\]", pin_name)
        if not found or pin["box"] is None:
            continue
        lane = int(found.group(1)) // targets["slot_bits"]
        if lane >= len(boxes):
            wrong.append(pin_name)
            continue
        centre = (pin["box"][0] + pin["box"][2]) / 2
        if not boxes[lane][0] <= centre <= boxes[lane][2]:
            wrong.append(pin_name)
    report.check("export slots above their lanes", not wrong,
                 f"{len(wrong)} export_data pins outside their lane's width" + (f", such as {wrong[0]}" if wrong else ""))


def check_reservation(report, design, targets):
    layer = targets["reserved_layer"]
    every = targets["reserved_every"]
    tracks = design["tracks"].get((layer, "X"), [])
    if not tracks:
        report.check("track reservation", False, f"no {layer} tracks")
        return
    start, count, step = tracks[0]
    die = [int(round(v * design["scale"])) for v in design["die"]]
    blocked = set()
    for name, x1, y1, x2, y2 in design["blockages"]:
        if name != layer or y1 > die[1] or y2 < die[3]:
            continue
        centre = (x1 + x2) / 2
        index = (centre - start) / step
        if abs(index - round(index)) < 1e-6:
            blocked.add(int(round(index)))
    windows = 0
    bad = 0
    for first in range(0, count - every + 1, every):
        windows += 1
        if len([i for i in range(first, first + every) if i in blocked]) != 1:
            bad += 1
    report.check("track reservation", bad == 0 and windows > 0,
                 f"{len(blocked)} of {count} {layer} tracks blocked over the whole height, "
                 f"{bad} of {windows} groups of {every} without exactly one")
    clash = 0
    half = {}
    for name, x1, y1, x2, y2 in design["blockages"]:
        if name == layer:
            half[(x1 + x2) // 2] = (x2 - x1) // 2
    centres = sorted(half)
    for wire_layer, width, x1, y1, x2, y2 in design["special_wires"]:
        if wire_layer != layer or x1 != x2:
            continue
        index = bisect_left(centres, x1)
        for i in (index - 1, index):
            if 0 <= i < len(centres) and abs(centres[i] - x1) < width // 2 + half[centres[i]] + 32:
                clash += 1
    report.check("supply straps off reserved tracks", clash == 0, f"{clash} {layer} straps within a spacing of a reserved track")
    upper = [p for p, pin in design["pins"].items() if not pin["special"] and pin["layer"] in ("M8", "M9", "Pad")]
    report.check("power-only layers", not upper, f"{len(upper)} signal pins on M8 or M9")


def buffered_source(design, net, drivers):
    """Follow a net back through buffers alone, keeping its polarity."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = drivers.get(net)
        if source is None or source[0] == "PIN":
            return source
        master = design["components"][source[0]]["master"]
        if not re.match(r"(BUF|HB)", master):
            return source
        inputs = [n for n, (direction, _) in design["conn"].get(source[0], {}).items() if direction == "in"]
        net = inputs[0] if inputs else None
    return None


def trace_driver(design, net, drivers):
    """Follow a net back through buffers and inverters to a flop output or a port."""
    seen = set()
    while net not in seen:
        seen.add(net)
        source = drivers.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return ("PIN", pin)
        master = design["components"][inst]["master"]
        if PASS_THROUGH.match(master):
            inputs = [n for n, (direction, _) in design["conn"].get(inst, {}).items() if direction == "in"]
            if not inputs:
                return None
            net = inputs[0]
            continue
        return (inst, pin)
    return None


def build_connectivity(design, masters):
    """Map each net to its driver and each instance pin to its net."""
    drivers = {}
    design["conn"] = {}
    design["inst_pin_net"] = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers.setdefault(net, ("PIN", pin))
                continue
            comp = design["components"].get(inst)
            if comp is None:
                continue
            design["inst_pin_net"][(inst, pin)] = net
            direction = masters.get(comp["master"], {"pins": {}})["pins"].get(pin, {}).get("direction", "INPUT")
            design["conn"].setdefault(inst, {})[net] = ("out" if direction == "OUTPUT" else "in", pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
    return drivers


def clock_root(design, drivers, inst):
    net = design["inst_pin_net"].get((inst, "CLK"))
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        source = drivers.get(net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        master = design["components"][source[0]]["master"]
        if PASS_THROUGH.match(master) or master.startswith("ICG"):
            pin = "CLK" if master.startswith("ICG") else "A"
            net = design["inst_pin_net"].get((source[0], pin))
            continue
        return None
    return None


def check_chains(report, design, masters, chains, targets):
    drivers = build_connectivity(design, masters)
    entries = chains.get("chains", [])
    report.check("chain count", len(entries) == targets["chains"], f"{len(entries)} chains (target {targets['chains']})")
    bits = sorted(entry["bit"] for entry in entries)
    want = list(range(targets["first_bit"], targets["first_bit"] + targets["chains"]))
    report.check("chain ports", bits == want, f"scan bits {bits[:1]}..{bits[-1:]} (target {want[0]}..{want[-1]})")
    longest = max((entry["length"] for entry in entries), default=0)
    report.check("chain length", longest <= MAX_CHAIN, f"longest {longest} flops (limit {MAX_CHAIN})")

    first_stages = set(chains.get("sync_first_stages", []))
    bad_ends = [entry["bit"] for entry in entries if entry["flops"] and entry["flops"][-1] in first_stages]
    report.check("chain ends", not bad_ends, f"{len(bad_ends)} chains end on a synchronizer's first stage")

    scan_flops = {n for n, c in design["components"].items() if SCAN_FLOP.match(c["master"])}
    plain = [n for n, c in design["components"].items() if PLAIN_FLOP.match(c["master"])]
    report.check("scan flops only", not plain, f"{len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))
    stages = chains.get("pipeline_stages", [])
    loose = [n for n in stages if n not in scan_flops
             or buffered_source(design, design["inst_pin_net"].get((n, "SI")), drivers) is None
             or buffered_source(design, design["inst_pin_net"].get((n, "SI")), drivers)
             != buffered_source(design, design["inst_pin_net"].get((n, "D")), drivers)]
    report.check("pipeline stages", len(stages) == targets["pipeline_stages"] and not loose,
                 f"{len(stages)} stages on the partitions' chains (target {targets['pipeline_stages']}), "
                 f"{len(loose)} without SI on their own D" + (f", such as {loose[0]}" if loose else ""))
    listed = [f for entry in entries for f in entry["flops"]]
    missing = scan_flops - set(listed) - set(stages)
    report.check("every flop on a chain", not missing and len(listed) == len(set(listed)),
                 f"{len(scan_flops)} scan flops, {len(missing)} on no chain, {len(listed) - len(set(listed))} on two")

    port_nets = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == "PIN"}
    broken = []
    mixed = []
    for entry in entries:
        previous = ("PIN", f"scan_in[{entry['bit']}]")
        for flop in entry["flops"]:
            net = design["inst_pin_net"].get((flop, "SI"))
            source = trace_driver(design, net, drivers) if net else None
            if source != previous:
                broken.append(f"chain {entry['bit']} at {flop}")
                break
            previous = (flop, "QN")
        out = port_nets.get(f"scan_out[{entry['bit']}]")
        if out is None or trace_driver(design, out, drivers) != previous:
            broken.append(f"chain {entry['bit']} at scan_out")
        roots = {clock_root(design, drivers, flop) for flop in entry["flops"]}
        if len(roots) != 1 or entry.get("clock") not in roots:
            mixed.append(f"chain {entry['bit']} on {sorted(str(r) for r in roots)}")
    report.check("chain wiring", not broken, f"{len(broken)} chains broken" + (f", first {broken[0]}" if broken else ""))
    report.check("chain clocks", not mixed, f"{len(mixed)} chains not on one clock" + (f", such as {mixed[0]}" if mixed else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--layout", required=True, help="the level's layout folder")
    parser.add_argument("--placed", help="placed or routed DEF in place of the folder's 4_3_place.def, such as an ECO's final.def")
    parser.add_argument("--lef-list", help="file that lists the LEF files, in place of those of settings.json")
    parser.add_argument("--lef", action="append", default=[], help="one more LEF file, such as a partition's view")
    args = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    targets = TARGETS[args.level]
    folder = Path(args.layout)
    report = Report()

    placed_def = Path(args.placed) if args.placed else folder / "4_3_place.def"
    print(f"check_floorplan: {args.level} in {folder}, placed as {placed_def}", flush=True)
    for path in [placed_def] + [Path(name) for name in [args.lef_list] + args.lef if name]:
        if not path.is_file():
            fail_input(f"{path} is missing")
    settings = json.loads(read_text(folder / "settings.json"))
    chains = json.loads(read_text(folder / "scan_chains.json"))
    lefs = settings.get("lefs", [])
    if args.lef_list:
        lefs = read_text(Path(args.lef_list)).split()
    lefs = lefs + args.lef
    print(f"reading {len(lefs)} LEF files", flush=True)
    masters = read_lefs(lefs)
    print("reading the planned and placed DEF", flush=True)
    planned = read_def(folder / "2_scan_swap.def")
    placed = read_def(placed_def)
    unknown = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if unknown:
        fail_input(f"no LEF for {', '.join(unknown[:5])}")

    check_outline(report, placed, targets)
    if len(settings.get("core_um", [])) != 4:
        fail_input("settings.json gives no core_um")
    check_utilization(report, planned, placed, masters, targets, settings["core_um"])
    check_keepouts(report, placed, masters, settings.get("macro_halo_um", 0.0))
    check_taps(report, placed, masters, settings.get("tap_cell", "TAPCELL_ASAP7_75t_R"))
    if args.level == "bin_lane":
        check_lane_srams(report, placed, masters, targets)
    else:
        check_top_macros(report, placed, masters, targets)
        check_reservation(report, placed, targets)
    check_pins(report, placed, targets)
    check_routing(report, placed, settings, targets)
    check_chains(report, placed, masters, chains, targets)

    if report.failures:
        print(f"check_floorplan: {args.level} FAILED {report.failures} checks", flush=True)
        return 1
    print(f"check_floorplan: {args.level} passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
