#!/usr/bin/env python3
"""Kit-update swap of a synthesis netlist"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)")
SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def fail(message):
    print(f"swap_netlist: FAILED: {message}")
    sys.exit(1)


def read_table(path):
    rows = {}
    header = None
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        rows[row["cell"]] = row
    if not rows:
        fail(f"{path}: no rows")
    return rows


def derived(name, suffix):
    """A net or instance name with a suffix, escaped names kept escaped."""
    if name.startswith("\\"):
        return name.rstrip() + suffix + " "
    return name + suffix


def weakest_allowed(cells, banned, family, flavour):
    choices = [row for name, row in cells.items()
               if row["family"] == family and row["flavour"] == flavour and row["kind"] == "logic"
               and name not in banned]
    if not choices:
        fail(f"no allowed {family} cell in {flavour}")
    return min(choices, key=lambda row: float(row["drive"]))["cell"]


def cell_name(base, flavour):
    return f"{base}_ASAP7_75t_{SUFFIX[flavour]}"


def instance_text(indent, master, name, pins):
    body = ",\n".join(f"{indent}  .{pin}({net})" for pin, net in pins)
    return f"{indent}{master} {name} (\n{body}\n{indent});"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--sum-cells", nargs=2, default=["XOR2x1", "XNOR2x1"])
    parser.add_argument("--carry-cells", nargs=3, default=["AND2x2", "OR2x2", "AOI21x1"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.netlist)
    if not source.is_file():
        fail(f"{source}: no such netlist")
    cells = read_table(args.cells)
    banned = read_table(args.banned)
    text = source.read_text()
    counts = {}
    added_wires = {}

    def count(kind):
        counts[kind] = counts.get(kind, 0) + 1

    def inverted_majority(indent, name, flavour, first, second, late, output, wires):
        and_cell, or_cell, aoi_cell = (cell_name(base, flavour) for base in args.carry_cells)
        both = derived(name, "_eco_both")
        either = derived(name, "_eco_either")
        wires += [both, either]
        return [
            instance_text(indent, and_cell, derived(name, "_eco_and"), [("A", first), ("B", second), ("Y", both)]),
            instance_text(indent, or_cell, derived(name, "_eco_or"), [("A", first), ("B", second), ("Y", either)]),
            instance_text(indent, aoi_cell, derived(name, "_eco_carry"),
                          [("A1", late), ("A2", either), ("B", both), ("Y", output)]),
        ]

    def replace(match):
        indent, master, name, body = match.groups()
        if master not in banned:
            return match.group(0)
        pins = dict(PIN.findall(body))
        if not pins:
            fail(f"{name.strip()}: no pins read from {master}")
        row = banned[master]
        kind = row["class"]
        flavour = row["flavour"]
        wires = added_wires.setdefault(match.start(), [])
        if kind == "sequential":
            twin = re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_L", master)
            if twin == master or twin in banned or twin not in cells:
                fail(f"{name.strip()}: no allowed LVT twin of {master}")
            count(f"{master} -> {twin}")
            return f"{indent}{twin} {name}" + match.group(0)[len(indent) + len(master) + 1 + len(name):]
        if kind in ("XOR2", "XNOR2", "MAJ"):
            twin = weakest_allowed(cells, banned, kind, flavour)
            count(f"{master} -> {twin}")
            return f"{indent}{twin} {name}" + match.group(0)[len(indent) + len(master) + 1 + len(name):]
        if kind == "MAJI":
            parts = []
            if pins.get("Y"):
                parts = inverted_majority(indent, name, flavour, pins["A"], pins["B"], pins["C"], pins["Y"], wires)
            count(f"{master} -> inverted majority")
            return "\n".join(parts)
        if kind == "FA":
            parts = []
            if pins.get("SN"):
                xor_cell, xnor_cell = (cell_name(base, flavour) for base in args.sum_cells)
                partial = derived(name, "_eco_partial")
                wires.append(partial)
                parts.append(instance_text(indent, xor_cell, derived(name, "_eco_xor"),
                                           [("A", pins["A"]), ("B", pins["B"]), ("Y", partial)]))
                parts.append(instance_text(indent, xnor_cell, derived(name, "_eco_sum"),
                                           [("A", partial), ("B", pins["CI"]), ("Y", pins["SN"])]))
            if pins.get("CON"):
                parts += inverted_majority(indent, name, flavour, pins["A"], pins["B"], pins["CI"], pins["CON"], wires)
            count(f"{master} -> sum and inverted majority")
            return "\n".join(parts)
        fail(f"{name.strip()}: banned class {kind} has no replacement")

    # Replace module by module, declaring the new nets at the top of each
    output = []
    position = 0
    for module in re.finditer(r"^module\b.*?^endmodule\b", text, re.S | re.M):
        output.append(text[position:module.start()])
        added_wires.clear()
        swapped = INSTANCE.sub(replace, module.group(0))
        wires = [wire for group in added_wires.values() for wire in group]
        if wires:
            header_end = swapped.index(";") + 1
            declarations = "".join(f"\n  wire {wire};" for wire in wires)
            swapped = swapped[:header_end] + declarations + swapped[header_end:]
        output.append(swapped)
        position = module.end()
    output.append(text[position:])
    result = "".join(output)

    left = [master for master in banned if re.search(rf"^\s*{re.escape(master)}\s", result, re.M)]
    if left:
        fail(f"banned cells left: {', '.join(left)}")
    Path(args.out).write_text(f"// generated by eco/swap_netlist.py from {source.name}\n" + result)
    for kind, number in sorted(counts.items()):
        print(f"swap_netlist: {number:6d}  {kind}")
    print(f"swap_netlist: {sum(counts.values())} banned instances replaced, written to {args.out}")


if __name__ == "__main__":
    main()
