#!/usr/bin/env python3
"""Placed cells by kind"""

import argparse
import collections
import re
import sys
from pathlib import Path

# Rows of the table, in order
KINDS = [
    "lane blocks",
    "SRAMs",
    "logic, as synthesized",
    "logic, resized by repair",
    "logic, rebuilt by repair",
    "flops, LVT",
    "flops, RVT",
    "flops, SLVT",
    "clock gates",
    "tie cells",
    "clock tree buffers and inverters",
    "hold buffers, func paths",
    "hold buffers, scan shift paths",
    "hold buffers, both",
    "port buffers",
    "timing repair buffers",
    "slew, load and length repair buffers",
    "taps and end caps",
    "fill",
    "decap",
]

# Names that the flow's steps give to the cells they add
ADDED = [
    (re.compile(r"^clk(buf|inv)_"), "clock tree buffers and inverters"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(rebuffer|split)\d+$"), "timing repair buffers"),
    (re.compile(r"^(wire|max_length|load_slew|max_cap|fanout|eco_slew)\d+$"), "slew, load and length repair buffers"),
    (re.compile(r"^remap\d+$"), "logic, rebuilt by repair"),
]
HOLD = re.compile(r"^hold\d+$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Pins that only shift: a flop's SI, a partition's scan input and the level's scan output
SCAN_PINS = re.compile(r"^(SI|block:scan_in|port:scan_out)$")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def read_netlist(path):
    """Instance name to cell of the synthesized netlist, names as the layout database spells them."""
    cells = {}
    for found in INSTANCE.finditer(Path(path).read_text()):
        if found.group(1) in KEYWORDS:
            continue
        cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        raise SystemExit(f"count_placed: no instance in {path}")
    return cells


def read_listing(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in ("block", "core"):
                raise SystemExit(f"count_placed: {path}:{number}: unparsed line: {line.rstrip()}")
            name, master, kind, reach = fields
            rows.append((name.replace("\\", ""), master, kind, set(filter(None, reach.split(",")))))
    if not rows:
        raise SystemExit(f"count_placed: {path} lists no instance")
    return rows


def hold_mode(reach):
    if not reach:
        return None
    scan = {pin for pin in reach if SCAN_PINS.match(pin)}
    if scan == reach:
        return "hold buffers, scan shift paths"
    if not scan:
        return "hold buffers, func paths"
    return "hold buffers, both"


def classify(name, master, kind, reach, synthesized):
    if kind == "block":
        if master.startswith("fakeregfile"):
            return "SRAMs"
        if master == "bin_lane":
            return "lane blocks"
        return None
    if master.startswith("FILLER"):
        return "fill"
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if master.startswith("ICG"):
        return "clock gates"
    if FLOP.match(master):
        flavour = FLAVOUR.search(master)
        return f"flops, {VT[flavour.group(1)]}" if flavour else None
    if HOLD.match(name):
        return hold_mode(reach)
    for pattern, added in ADDED:
        if pattern.match(name):
            return added
    if name in synthesized:
        return "logic, as synthesized" if synthesized[name] == master else "logic, resized by repair"
    return None


def census(listing, synthesized):
    counts = collections.Counter()
    unclassed = []
    for name, master, kind, reach in read_listing(listing):
        found = classify(name, master, kind, reach, synthesized)
        if found is None:
            unclassed.append(f"{name} ({master}, reaches {','.join(sorted(reach)) or 'nothing'})")
        else:
            counts[found] += 1
    return counts, unclassed


def table(columns, counts_by_column, title):
    rows = [[kind] + [f"{counts[kind]:,}" for counts in counts_by_column] for kind in KINDS
            if any(counts[kind] for counts in counts_by_column)]
    cells = [sum(counts[kind] for kind in KINDS if kind not in ("lane blocks", "SRAMs", "fill"))
             for counts in counts_by_column]
    rows.append(["standard cells without fill"] + [f"{value:,}" for value in cells])
    rows.append(["all instances"] + [f"{sum(counts.values()):,}" for counts in counts_by_column])
    header = [title] + columns
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join([row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count a level's placed cells by kind, one column a stage.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path, help="the level's synthesized netlist")
    parser.add_argument("--listing", required=True, action="append", type=Path,
                        help="a stage's listing from scripts/placed_cells.tcl, once a stage")
    parser.add_argument("--examples", type=int, default=10)
    args = parser.parse_args()

    for path in [args.netlist] + args.listing:
        if not path.exists():
            print(f"count_placed: {args.level}: {path} is missing")
            return 1
    synthesized = read_netlist(args.netlist)
    print(f"count_placed: {args.level}: {len(synthesized):,} instances in {args.netlist}", file=sys.stderr)

    columns = []
    counts_by_column = []
    failed = False
    for listing in args.listing:
        counts, unclassed = census(listing, synthesized)
        stage = listing.stem
        print(f"count_placed: {args.level} {stage}: {sum(counts.values()):,} classed, {len(unclassed):,} not", file=sys.stderr)
        if unclassed:
            failed = True
            print(f"FAIL {args.level} {stage}: {len(unclassed):,} instances of no kind, among them:")
            for text in unclassed[:args.examples]:
                print(f"  {text}")
        columns.append(stage)
        counts_by_column.append(counts)
    if failed:
        return 1

    sources = ", ".join(str(path) for path in args.listing)
    print(f".. Generated by scripts/count_placed.py from {sources}")
    print()
    print(table(columns, counts_by_column, args.level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
