#!/usr/bin/env python3
"""Cell counts of a synthesized netlist"""

import argparse
import collections
import re
import sys
from pathlib import Path

# Families whose weakest drive the kit update bans, beside every SLVT sequential cell
UPDATE_FAMILIES = ("XOR2", "XNOR2", "MAJ", "MAJI", "FA")

# Flops without a scan twin, asynchronous controls, falling edges and latches
SCAN_UNSAFE = re.compile(r"^(DFFHQx4|DFFASRHQN|DFFLQ|DHL|DLL)")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)^\s*endmodule", re.M | re.S)


def read_kit(path):
    cells = {}
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            row["drive"] = float(row["drive"])
            row["area"] = float(row["area"])
            cells[row["cell"]] = row
    return cells


def banned_by_update(kit):
    weakest = {}
    for row in kit.values():
        if row["family"] in UPDATE_FAMILIES:
            key = (row["family"], row["flavour"])
            weakest[key] = min(weakest.get(key, row["drive"]), row["drive"])
    banned = set()
    for name, row in kit.items():
        if row["family"] in UPDATE_FAMILIES and row["drive"] == weakest[(row["family"], row["flavour"])]:
            banned.add(name)
        if row["flavour"] == "SLVT" and row["kind"] != "logic":
            banned.add(name)
    return banned


def count_netlist(path, top):
    """Leaf instances by type, with kept modules flattened."""
    text = Path(path).read_text()
    modules = {}
    for found in MODULE.finditer(text):
        counts = collections.Counter()
        for instance in INSTANCE.finditer(found.group(2)):
            if instance.group(1) not in KEYWORDS:
                counts[instance.group(1)] += 1
        modules[found.group(1)] = counts
    if top not in modules:
        raise SystemExit(f"count_cells: {path} has no module {top}")

    def flatten(name, depth=0):
        if depth > 64:
            raise SystemExit(f"count_cells: hierarchy too deep at {name}")
        total = collections.Counter()
        for kind, number in modules[name].items():
            if kind in modules:
                for leaf, inner in flatten(kind, depth + 1).items():
                    total[leaf] += inner * number
            else:
                total[kind] += number
        return total

    return flatten(top)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a synthesized netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="cells.tsv of the run-time kit")
    parser.add_argument("--max-cells", type=int, help="most standard cells allowed")
    parser.add_argument("--max-slvt-pct", type=float, help="largest SLVT share allowed, in percent")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    print(f"count_cells: reading {args.netlist}", flush=True)
    kit = read_kit(args.kit)
    banned = banned_by_update(kit)
    counts = count_netlist(args.netlist, args.top)

    # Sort the instances
    cells = area = 0
    flavours = collections.Counter()
    kinds = collections.Counter()
    macros = collections.Counter()
    update = collections.Counter()
    unsafe = collections.Counter()
    unknown = collections.Counter()
    for kind, number in sorted(counts.items()):
        row = kit.get(kind)
        if row is None:
            unknown[kind] += number
            continue
        if row["kind"] == "macro":
            macros[kind] += number
            continue
        cells += number
        area += number * row["area"]
        flavours[row["flavour"]] += number
        kinds[row["kind"]] += number
        if kind in banned:
            update[kind] += number
        if SCAN_UNSAFE.match(kind):
            unsafe[kind] += number
    slvt_pct = 100.0 * flavours["SLVT"] / cells if cells else 0.0

    # Tabulate
    rows = [
        ("standard cells", f"{cells}"),
        ("cell area (um2)", f"{area:.1f}"),
        ("flops", f"{kinds['flop']}"),
        ("latches", f"{kinds['latch']}"),
        ("clock gates", f"{kinds['clock_gate']}"),
    ]
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        rows.append((f"{flavour} cells", f"{flavours[flavour]} ({share:.1f}%)"))
    for kind, number in sorted(macros.items()):
        rows.append((f"macro {kind}", f"{number}"))
    for kind, number in sorted(unknown.items()):
        rows.append((f"block {kind}", f"{number}"))
    rows.append(("banned by kit update", f"{sum(update.values())}"))
    for kind, number in sorted(update.items()):
        rows.append((f"  {kind}", f"{number}"))
    rows.append(("flops without scan twin, latches", f"{sum(unsafe.values())}"))
    for kind, number in sorted(unsafe.items()):
        rows.append((f"  {kind}", f"{number}"))

    # Hold the level to its limits
    failures = []
    if args.max_cells is not None and cells > args.max_cells:
        failures.append(f"{cells} cells, over {args.max_cells}")
    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        failures.append(f"SLVT share {slvt_pct:.1f}%, over {args.max_slvt_pct:g}%")
    if unsafe:
        failures.append(f"{sum(unsafe.values())} cells that scan can't use")
    rows.append(("verdict", "FAIL: " + "; ".join(failures) if failures else "pass"))

    width = max(len(name) for name, _ in rows)
    table = [f"# generated by scripts/count_cells.py from {args.netlist}", f"{args.top}"]
    table += [f"  {name:<{width}}  {value}" for name, value in rows]
    text = "\n".join(table) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
