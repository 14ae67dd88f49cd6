#!/usr/bin/env python3
"""Near-critical endpoints by launching Vt and wire layer"""

import argparse
import collections
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LAUNCHES = ["LVT", "RVT", "SLVT", "SRAM", "lane", "port"]
LOW_METAL = {"M1", "M2", "M3", "M4"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def launch_kind(cell):
    if cell == "port":
        return "port"
    if cell.startswith("fakeregfile"):
        return "SRAM"
    if cell == "bin_lane":
        return "lane"
    flavour = FLAVOUR.search(cell)
    if not flavour:
        raise SystemExit(f"near_critical: launching cell {cell} has no Vt suffix")
    return VT[flavour.group(1)]


def read_paths(path):
    paths = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["check", "slack", "endpoint", "startpoint", "launch_cell", "nets"]:
            raise SystemExit(f"near_critical: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"near_critical: {path}:{number}: unparsed line")
            check, slack, endpoint, startpoint, cell, nets = fields
            paths.append({"check": check, "slack": float(slack), "endpoint": endpoint,
                          "startpoint": startpoint, "launch": launch_kind(cell), "nets": nets.split()})
    return paths


def wire_by_layer(def_path, wanted):
    """Routed length per layer, in microns, of each wanted net of a DEF file."""
    units = None
    lengths = {}
    net = None
    layer = None
    previous = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if units is None and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[0] == "NETS":
                in_nets = True
                continue
            if not in_nets:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                name = words[1].replace("\\", "")
                net = name if name in wanted else None
                if net is not None:
                    lengths[net] = collections.Counter()
                layer = None
                continue
            if net is None:
                continue
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    layer = words[index + 1]
                    previous = None
            # Walk the points of the wire statement, a '*' repeating the coordinate before it
            for found in POINT.finditer(line):
                x, y = found.group(1), found.group(2)
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[net][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            if ";" in words:
                net = None
    if units is None:
        raise SystemExit(f"near_critical: {def_path} has no DISTANCE MICRONS line")
    missing = wanted - set(lengths)
    if missing:
        raise SystemExit(f"near_critical: {len(missing)} nets not in {def_path}, among them {sorted(missing)[:5]}")
    return {name: {layer: length / units for layer, length in counts.items()} for name, counts in lengths.items()}


def read_signoff_slacks(path, check, window):
    """Ends within the window in a sign-off timing folder's facts, slack in ps."""
    side = "max" if check == "setup" else "min"
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) != 7:
                raise SystemExit(f"near_critical: {path}: unparsed slack line: {line.rstrip()}")
            slack = float(fields[4]) * 1000.0
            if slack < window:
                ends[fields[5]] = slack
    return ends


def print_table(title, header, rows, left):
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(title)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) if index < left else text.rjust(width)
                        for index, (text, width) in enumerate(zip(row, widths))))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Group a level's near-critical endpoints by launching Vt and by the layer with most of their wire.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, type=Path, help="the routed DEF that was timed")
    parser.add_argument("--run", required=True, action="append", nargs=4, metavar=("MODE", "CHECK", "LISTING", "FACTS"),
                        help="a mode, setup or hold, its listing from scripts/near_critical.tcl and sign-off's sta.tsv of that corner")
    parser.add_argument("--window", type=float, default=25.0, help="slack (ps) under which an end is near-critical")
    parser.add_argument("--low-metal-margin", type=float, default=21.4,
                        help="setup slack (ps) to keep on paths whose wire lies mostly on M1 to M4")
    parser.add_argument("--slvt-margin", type=float, default=20.0, help="setup slack (ps) to keep on paths that SLVT flops launch")
    args = parser.parse_args()

    for _, _, listing, facts in args.run:
        for path in (Path(listing), Path(facts)):
            if not path.exists():
                print(f"near_critical: {args.level}: {path} is missing")
                return 1
    if not args.def_path.exists():
        print(f"near_critical: {args.level}: {args.def_path} is missing")
        return 1

    # Take the ends and slacks from sign-off, and each end's path from the session
    runs = []
    agreement = []
    for mode, check, listing, facts in args.run:
        paths = read_paths(listing)
        if any(path["check"] != check for path in paths):
            raise SystemExit(f"near_critical: {listing} holds paths of another check than {check}")
        signoff = read_signoff_slacks(facts, check, args.window)
        by_end = {path["endpoint"]: path for path in paths}
        missing = sorted(set(signoff) - set(by_end))
        if missing:
            raise SystemExit(f"near_critical: {len(missing)} ends of {facts} have no path in {listing}, among them {missing[:5]}")
        differences = [abs(by_end[end]["slack"] - slack) for end, slack in signoff.items()]
        extra = sum(1 for path in paths if path["slack"] < args.window and path["endpoint"] not in signoff)
        agreement.append([mode, check, f"{len(signoff):,}", f"{extra:,}",
                          f"{max(differences):.2f}" if differences else "",
                          f"{sum(value > 0.05 for value in differences):,}"])
        selected = []
        for end, slack in signoff.items():
            path = dict(by_end[end])
            path["slack"] = slack
            selected.append(path)
        runs.append((mode, check, selected))

    wanted = {net.replace("\\", "") for _, _, paths in runs for path in paths for net in path["nets"]}
    print(f"near_critical: {args.level}: reading {len(wanted):,} nets from {args.def_path}", file=sys.stderr)
    wires = wire_by_layer(args.def_path, wanted)

    layers = set()
    groups = collections.Counter()
    worst = {}
    short = collections.Counter()
    for mode, check, paths in runs:
        for path in paths:
            total = collections.Counter()
            for net in path["nets"]:
                total.update(wires[net.replace("\\", "")])
            layer = max(total, key=total.get) if total else "none"
            layers.add(layer)
            key = (check, mode, path["launch"], layer)
            groups[key] += 1
            worst[key] = min(worst.get(key, path["slack"]), path["slack"])
            if check == "setup" and layer in LOW_METAL and path["slack"] < args.low_metal_margin:
                short[(mode, "low metal")] += 1
            if check == "setup" and path["launch"] == "SLVT" and path["slack"] < args.slvt_margin:
                short[(mode, "SLVT")] += 1

    layer_order = sorted(layers, key=lambda name: (name == "none", int(name[1:]) if name[1:].isdigit() else 99))
    sources = ", ".join(f"{listing} and {facts}" for _, _, listing, facts in args.run)
    print(f".. Generated by scripts/near_critical.py from {sources}")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        rows = []
        for mode, run_check, _ in runs:
            if run_check != check:
                continue
            for launch in LAUNCHES:
                counts = [groups[(check, mode, launch, layer)] for layer in layer_order]
                if not any(counts):
                    continue
                slacks = [worst[(check, mode, launch, layer)] for layer in layer_order if groups[(check, mode, launch, layer)]]
                rows.append([launch, mode] + [f"{count:,}" if count else "" for count in counts]
                            + [f"{sum(counts):,}", f"{min(slacks):+.1f}"])
            if not any(row[1] == mode for row in rows):
                rows.append(["none", mode] + [""] * len(layer_order) + ["0", ""])
        print_table(f"{args.level}, {check} at {corner}, ends under {args.window:g} ps",
                    ["launch", "mode"] + layer_order + ["all", "worst (ps)"], rows, 2)
    margin_rows = [[mode, f"{short[(mode, 'low metal')]:,}", f"{short[(mode, 'SLVT')]:,}"]
                   for mode, check, _ in runs if check == "setup"]
    print_table(f"{args.level}, setup ends short of the kit update's margins",
                ["mode", f"M1 to M4, under {args.low_metal_margin:g} ps", f"SLVT launch, under {args.slvt_margin:g} ps"],
                margin_rows, 1)
    print_table(f"{args.level}, session against sign-off",
                ["mode", "check", "sign-off ends", "session only", "largest difference (ps)", "over 0.05 ps"],
                agreement, 2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
