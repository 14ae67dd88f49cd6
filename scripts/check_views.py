#!/usr/bin/env python3
"""Check that a partition's timing view of each corner carries that corner's own delays

A view written with several corners loaded can give the fast corner the slow corner's
clock-to-output delays, which hides hold misses at the level above. For every output pin
this reads the clock-to-output arcs of the FF, TT and SS views and requires the fast
corner's smallest delay to be below the typical one and the typical below the slow one, each
by a ratio. A missing view, a pin without arcs in one corner or an unparsed table fails.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("FF", "TT", "SS")
EDGE_TYPES = ("rising_edge", "falling_edge")
PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{")
TYPE = re.compile(r"^\s*timing_type\s*:\s*([a-z_]+)\s*;")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
VALUES = re.compile(r'values\s*\(([^;]*)\)\s*;', re.S)


def read_view(path):
    """Smallest clock-to-output delay of each output pin, in the view's time unit"""
    text = path.read_text()
    lines = text.splitlines()
    delays = {}
    pin = None
    in_timing = False
    edge = False
    depth = 0
    timing_depth = None
    i = 0
    while i < len(lines):
        line = lines[i]
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            in_timing, edge, timing_depth = True, False, depth
        match = TYPE.match(line)
        if in_timing and match:
            edge = match.group(1) in EDGE_TYPES
        if in_timing and edge and TABLE.match(line):
            block = []
            j = i
            while j < len(lines):
                block.append(lines[j])
                if ")" in lines[j] and ";" in lines[j]:
                    break
                j += 1
            values = VALUES.search("\n".join(block))
            if not values:
                raise ValueError(f"{path}:{i + 1}: unparsed delay table of pin {pin}")
            numbers = re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", values.group(1))
            if not numbers:
                raise ValueError(f"{path}:{i + 1}: empty delay table of pin {pin}")
            smallest = min(float(n) for n in numbers)
            delays[pin] = min(delays.get(pin, smallest), smallest)
        depth += line.count("{") - line.count("}")
        if in_timing and depth <= timing_depth:
            in_timing = False
        i += 1
    return delays


def main():
    parser = argparse.ArgumentParser(description="Check that each corner's timing view of a partition has its own clock-to-output delays.")
    parser.add_argument("--views", type=Path, required=True, help="folder of the views")
    parser.add_argument("--level", default="bin_lane")
    parser.add_argument("--ratio", type=float, default=0.95,
                        help="largest allowed ratio of a faster corner's delay to the next slower one's")
    parser.add_argument("--min-pins", type=int, default=1, help="fewest output pins with clock-to-output arcs")
    args = parser.parse_args()

    views = {}
    try:
        for corner in CORNERS:
            path = args.views / f"{args.level}_{corner}.lib"
            if not path.is_file():
                raise ValueError(f"{path} is missing")
            views[corner] = read_view(path)
            if len(views[corner]) < args.min_pins:
                raise ValueError(f"{path}: {len(views[corner])} output pins with clock-to-output arcs, "
                                 f"at least {args.min_pins} expected")
    except (OSError, ValueError) as error:
        print(f"check-views: FAIL: {error}")
        return 1

    pins = set(views["SS"])
    for corner in CORNERS:
        if set(views[corner]) != pins:
            missing = sorted(pins.symmetric_difference(views[corner]))[:5]
            print(f"check-views: FAIL: the {corner} view's pins with clock-to-output arcs differ from SS's, such as {missing}")
            return 1

    faults = []
    worst = {}
    for faster, slower in (("FF", "TT"), ("TT", "SS")):
        ratios = []
        for pin in sorted(pins):
            ratio = views[faster][pin] / views[slower][pin] if views[slower][pin] > 0 else float("inf")
            ratios.append((ratio, pin))
            if ratio > args.ratio:
                faults.append(f"{pin}: {faster} {views[faster][pin]:.1f} against {slower} {views[slower][pin]:.1f}")
        worst[(faster, slower)] = max(ratios)

    print(f"check-views: {args.level} views in {args.views}, {len(pins)} output pins with clock-to-output arcs")
    for (faster, slower), (ratio, pin) in worst.items():
        print(f"  largest {faster}/{slower} ratio {ratio:.3f} at {pin} (limit {args.ratio})")
    for corner in CORNERS:
        smallest = min(views[corner].values())
        largest = max(views[corner].values())
        print(f"  {corner}: smallest clock-to-output {smallest:.1f} to {largest:.1f} over the pins")
    if faults:
        print(f"check-views: FAIL: {len(faults)} pins whose faster view is not faster, such as:")
        for fault in faults[:10]:
            print(f"  {fault}")
        return 1
    print("check-views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
