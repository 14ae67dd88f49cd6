#!/usr/bin/env python3
"""Kit update check"""

import argparse
import collections
import hashlib
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_cells  # noqa: E402

LOW_LAYERS = ("M1", "M2", "M3", "M4")
HIGH_LAYERS = ("M5", "M6", "M7")
CAP_RATIO = {**{layer: 1.10 for layer in LOW_LAYERS}, **{layer: 1.06 for layer in HIGH_LAYERS}}
WIRE_RC_RATIO = 1.10
CORNERS = ("SS", "TT", "FF")
CAP_TABLES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
NUMBER = re.compile(r"^[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?$")
CELL = re.compile(rb"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, good, text):
        if not good:
            self.failed += 1
        print(f"{'ok  ' if good else 'FAIL'} {text}", flush=True)


def ratio_text(low, high):
    return f"x{low:.4f}" if abs(high - low) < 5e-5 else f"x{low:.4f} to x{high:.4f}"


def within(value, expected, tolerance):
    return abs(value - expected) <= tolerance


# Layer names in routing order
def routing_layers(tech_lef):
    layers = []
    name = None
    for line in tech_lef.read_text().splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            name = found.group(1)
        elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line) and name not in layers:
            layers.append(name)
    return layers


# Estimates
def read_set_rc(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        if "-layer" in words:
            key = ("layer", words[words.index("-layer") + 1])
        elif "-via" in words:
            key = ("via", words[words.index("-via") + 1])
        else:
            key = ("wire", next((word for word in words if word in ("-signal", "-clock")), "-signal"))
        entry = {}
        for option in ("-resistance", "-capacitance"):
            if option in words:
                try:
                    entry[option[1:]] = float(words[words.index(option) + 1])
                except (IndexError, ValueError):
                    raise SystemExit(f"check_kit_update: {path}:{number}: unparsed line '{line}'")
        values[key] = entry
    if not values:
        raise SystemExit(f"check_kit_update: {path} sets no layer RC")
    return values


def check_set_rc(report, old_path, new_path, tolerance):
    old = read_set_rc(old_path)
    new = read_set_rc(new_path)
    report.item(set(old) == set(new), f"setRC: {len(new)} lines, the same layers, vias and wires as before"
                + ("" if set(old) == set(new) else f" (differ: {sorted(set(old) ^ set(new))})"))
    for key in sorted(set(old) & set(new)):
        kind, name = key
        for quantity in ("capacitance", "resistance"):
            if quantity not in old[key] and quantity not in new[key]:
                continue
            if quantity == "capacitance" and kind == "layer":
                expected = CAP_RATIO.get(name, 1.0)
            elif quantity == "capacitance" and kind == "wire":
                expected = WIRE_RC_RATIO
            else:
                expected = 1.0
            before = old[key].get(quantity)
            after = new[key].get(quantity)
            if before is None or after is None:
                report.item(False, f"setRC {kind} {name}: {quantity} given in one file only")
                continue
            ratio = after / before if before else (1.0 if after == 0 else float("inf"))
            report.item(within(ratio, expected, tolerance),
                        f"setRC {kind} {name}: {quantity} {before:g} -> {after:g}, x{ratio:.4f} (x{expected:.2f})")


# Extraction rules
def read_rules(path):
    """Rows of the rules, each (metal, table, numbers), and the other lines."""
    rows = []
    other = []
    metal = None
    table = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"^Metal\s+(\d+)\s+(\S+)", line)
        words = line.split()
        if header:
            metal = int(header.group(1))
            table = header.group(2)
            other.append(line.strip())
        elif words and all(NUMBER.match(word) for word in words):
            if len(words) != 4 or metal is None:
                raise SystemExit(f"check_kit_update: {path}:{number}: unparsed row '{line}'")
            rows.append((metal, table, [float(word) for word in words]))
        else:
            other.append(line.strip())
    if not rows:
        raise SystemExit(f"check_kit_update: {path} holds no table rows")
    return rows, other


def check_rules(report, old_path, new_path, layers, tolerance):
    old_rows, old_other = read_rules(old_path)
    new_rows, new_other = read_rules(new_path)
    same = old_other == new_other and len(old_rows) == len(new_rows) \
        and all(a[:2] == b[:2] for a, b in zip(old_rows, new_rows))
    report.item(same, f"rules: {len(new_rows)} rows, the same tables, headers and widths as before")
    if not same:
        return
    capacitance = collections.defaultdict(list)
    resistance = collections.defaultdict(list)
    faults = collections.defaultdict(list)
    for (metal, table, before), (_, _, after) in zip(old_rows, new_rows):
        layer = layers[metal - 1] if 0 < metal <= len(layers) else f"Metal{metal}"
        if before[0] != after[0]:
            faults[layer].append(f"spacing {before[0]:g} -> {after[0]:g}")
        if table in CAP_TABLES:
            columns, res_column = (1, 2), 3
        else:
            columns, res_column = (), None
            for index in range(4):
                if before[index] != after[index]:
                    faults[layer].append(f"{table} column {index + 1}: {before[index]:g} -> {after[index]:g}")
        for index in columns:
            if before[index] == 0:
                if after[index] != 0:
                    faults[layer].append(f"{table} capacitance 0 -> {after[index]:g}")
                continue
            capacitance[layer].append(after[index] / before[index])
        if res_column is not None:
            if before[res_column] == 0:
                if after[res_column] != 0:
                    faults[layer].append(f"{table} resistance 0 -> {after[res_column]:g}")
            else:
                resistance[layer].append(after[res_column] / before[res_column])
    for metal, layer in enumerate(layers, 1):
        expected = CAP_RATIO.get(layer, 1.0)
        ratios = capacitance.get(layer, [])
        res = resistance.get(layer, [])
        good = not faults[layer] and all(within(value, expected, tolerance) for value in ratios) \
            and all(within(value, 1.0, tolerance) for value in res)
        cap_text = ratio_text(min(ratios), max(ratios)) + f" over {len(ratios)} values" if ratios else "no values"
        res_text = ratio_text(min(res), max(res)) if res else "none"
        text = f"rules {layer} (Metal {metal}): capacitance {cap_text} (x{expected:.2f}), resistance {res_text} (x1.00)"
        if faults[layer]:
            text += f"; {len(faults[layer])} other changes, first {faults[layer][0]}"
        report.item(good, text)


# Technology LEF
def check_tech_lef(report, old_path, new_path, tolerance):
    old = old_path.read_text().splitlines()
    new = new_path.read_text().splitlines()
    if len(old) != len(new):
        report.item(False, f"technology LEF: {len(old)} lines before, {len(new)} now")
        return
    layer = None
    scaled = 0
    given = 0
    for before, after in zip(old, new):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", before)
        if found:
            layer = found.group(1)
        value = re.match(r"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;", before)
        if value:
            given += 1
            other = re.match(r"\s*(CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;", after)
            expected = CAP_RATIO.get(layer, 1.0)
            ratio = float(other.group(2)) / float(value.group(2)) if other and float(value.group(2)) else None
            good = ratio is not None and within(ratio, expected, tolerance)
            report.item(good, f"technology LEF {layer} {value.group(1).split()[0]}: "
                        f"{'x%.4f' % ratio if ratio else 'unreadable'} (x{expected:.2f})")
            scaled += 1
        elif before != after:
            report.item(False, f"technology LEF: a line other than capacitance changed: '{before.strip()}'")
            return
    if not given:
        report.item(True, "technology LEF: no capacitance given in any layer, and the copy equals the pre-ECO one")


# Banned cells
def read_banned(path):
    banned = {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("cell\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"check_kit_update: {path}: unparsed line '{line}'")
        banned[fields[0]] = (fields[1], fields[2])
    return banned


def read_tcl_list(path, name):
    for line in path.read_text().splitlines():
        found = re.match(rf"set\s+{re.escape(name)}\s+\[list\s+(.*)\]\s*$", line)
        if found:
            return found.group(1).split()
    raise SystemExit(f"check_kit_update: {path} sets no {name}")


def check_banned(report, old_kit, new_kit):
    kit_cells = count_cells.read_kit(old_kit / "cells.tsv")
    expected = count_cells.banned_by_update(kit_cells)
    banned = read_banned(new_kit / "banned.tsv")
    dont_use = read_tcl_list(new_kit / "kit.tcl", "kit_dont_use")
    counts = collections.Counter(value[0] for value in banned.values())
    summary = ", ".join(f"{kind} {counts[kind]}" for kind in count_cells.UPDATE_FAMILIES + ("sequential",))
    missing = sorted(expected - set(banned))
    extra = sorted(set(banned) - expected)
    report.item(not missing and not extra,
                f"banned list: {len(banned)} cells ({summary}), {len(expected)} expected by the cell counter's families"
                + (f"; missing {' '.join(missing)}" if missing else "") + (f"; not expected {' '.join(extra)}" if extra else ""))
    differ = sorted(set(dont_use) ^ expected)
    report.item(not differ and len(dont_use) == len(set(dont_use)),
                f"kit_dont_use: {len(dont_use)} cells, {len(expected)} expected"
                + (f"; differs by {' '.join(differ)}" if differ else ""))
    return expected | set(banned), kit_cells


def check_eco_liberty(report, new_kit, banned, kit_cells):
    wanted = {name for name, row in kit_cells.items() if row["kind"] != "macro"} - banned
    macros = {name for name, row in kit_cells.items() if row["kind"] == "macro"}
    for corner in CORNERS:
        listing = new_kit / f"{corner}.eco.libs"
        if not listing.exists():
            report.item(False, f"ECO Liberty {corner}: {listing} is missing")
            continue
        found = collections.Counter()
        for line in listing.read_text().split():
            path = Path(line)
            if not path.exists():
                report.item(False, f"ECO Liberty {corner}: {path} is missing")
                continue
            found.update(name.decode() for name in CELL.findall(path.read_bytes()))
        left = sorted(set(found) & banned)
        lost = sorted(wanted - set(found))
        twice = sorted(name for name, number in found.items() if number > 1)
        report.item(not left and not lost and not twice,
                    f"ECO Liberty {corner}: {len(found)} cells, {len(found) - len(macros & set(found))} standard cells "
                    f"of {len(wanted)} unbanned, {len(left)} banned"
                    + (f"; banned left {' '.join(left)}" if left else "")
                    + (f"; missing {' '.join(lost[:8])}" if lost else "")
                    + (f"; read twice {' '.join(twice[:8])}" if twice else ""))


# Manifest
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def check_manifest(report, new_kit):
    manifest = json.loads((new_kit / "manifest.json").read_text())
    files = manifest.get("files", {})
    root = str(new_kit.resolve())
    listed = {str(Path(name).resolve()) for name in files}
    present = {str(path.resolve()) for path in new_kit.rglob("*") if path.is_file()
               and path.name not in ("manifest.json", "stamp")}
    unlisted = sorted(present - listed)
    outside = sorted(name for name in listed if not name.startswith(root + os.sep))
    wrong = []
    for name, entry in files.items():
        path = Path(name)
        if not path.exists() or digest(path) != entry.get("sha256") or "source" not in entry:
            wrong.append(name)
    edited = sum(1 for entry in files.values() if entry.get("edits"))
    report.item(not unlisted and not outside and not wrong,
                f"manifest: {len(files)} files with source and digest, {edited} with edits"
                + (f"; unlisted {unlisted[:3]}" if unlisted else "") + (f"; outside {outside[:3]}" if outside else "")
                + (f"; stale or missing {wrong[:3]}" if wrong else ""))


# Extracted nets
def spef_totals(path):
    names = {}
    totals = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^\*(\d+)\s+(\S+)\s*$", line)
            if found:
                names["*" + found.group(1)] = found.group(2)
                continue
            found = re.match(r"^\*D_NET\s+(\S+)\s+(\S+)", line)
            if found:
                totals[names.get(found.group(1), found.group(1))] = float(found.group(2))
            if line.startswith("*C_UNIT"):
                unit = line.split()
                scale = float(unit[1]) * {"PF": 1e3, "FF": 1.0}[unit[2].upper()]
    if not totals:
        raise SystemExit(f"check_kit_update: {path} holds no net")
    return {name: value * scale for name, value in totals.items()}


def check_nets(report, folder, tolerance):
    table = folder / "nets.tsv"
    if not table.exists():
        report.item(False, f"nets: {table} is missing")
        return
    old = spef_totals(folder / "old.spef")
    new = spef_totals(folder / "new.spef")
    rows = [line.split("\t") for line in table.read_text().splitlines() if line and not line.startswith("#")]
    header, rows = rows[0], rows[1:]
    if len(rows) != 2:
        report.item(False, f"nets: {len(rows)} nets in {table}, 2 expected")
    for fields in rows:
        row = dict(zip(header, fields))
        name = row["net"]
        lengths = {key.removeprefix("length_"): float(value) for key, value in row.items() if key.startswith("length_")}
        total = sum(lengths.values())
        low = sum(lengths.get(layer, 0.0) for layer in LOW_LAYERS) / total
        high = sum(lengths.get(layer, 0.0) for layer in HIGH_LAYERS) / total
        expected = 1.0 + (CAP_RATIO["M1"] - 1.0) * low + (CAP_RATIO["M5"] - 1.0) * high
        if name not in old or name not in new:
            report.item(False, f"net {name}: not in both SPEF files")
            continue
        ratio = new[name] / old[name]
        stated = CAP_RATIO["M1"] if row["class"] == "M1-M4" else CAP_RATIO["M5"]
        report.item(within(ratio, expected, tolerance),
                    f"net {name} ({row['class']}, {total:.1f} um, {100 * low:.1f}% on M1-M4, {100 * high:.1f}% on M5-M7): "
                    f"wire {old[name]:.4f} fF -> {new[name]:.4f} fF, x{ratio:.4f}; x{expected:.4f} by its layers, "
                    f"x{stated:.2f} stated")


def main():
    parser = argparse.ArgumentParser(description="Compare the kit update with the pre-ECO kit.")
    parser.add_argument("--old", type=Path, default=Path("build/kit"), help="pre-ECO kit")
    parser.add_argument("--new", type=Path, default=Path("build/kit_update"), help="updated kit")
    parser.add_argument("--nets", type=Path, help="folder of the net extraction (nets.tsv, old.spef, new.spef)")
    parser.add_argument("--tolerance", type=float, default=0.001, help="allowed ratio error of the views")
    parser.add_argument("--net-tolerance", type=float, default=0.002, help="allowed ratio error of a net")
    args = parser.parse_args()

    for folder in (args.old, args.new):
        if not (folder / "stamp").exists() or not (folder / "manifest.json").exists():
            print(f"check_kit_update: {folder} is no finished kit (no stamp or manifest)")
            return 1
    print(f"check_kit_update: {args.old} against {args.new}", flush=True)
    report = Report()

    # Compare the wire views
    old_lef = Path((args.old / "lefs").read_text().split()[0])
    new_lef = Path((args.new / "lefs").read_text().split()[0])
    layers = routing_layers(old_lef)
    check_set_rc(report, args.old / "rc" / "setRC.tcl", args.new / "rc" / "setRC.tcl", args.tolerance)
    check_rules(report, args.old / "rc" / "rcx_patterns.rules", args.new / "rc" / "rcx_patterns.rules",
                layers, args.tolerance)
    check_tech_lef(report, old_lef, new_lef, args.tolerance)

    # Compare the cells
    banned, kit_cells = check_banned(report, args.old, args.new)
    check_eco_liberty(report, args.new, banned, kit_cells)
    check_manifest(report, args.new)

    # Hold the extracted nets
    if args.nets:
        check_nets(report, args.nets, args.net_tolerance)
    else:
        print("note extracted nets not checked here (no --nets); make kit-update-nets checks them", flush=True)

    verdict = f"FAILED {report.failed} checks" if report.failed else "passed"
    print(f"check_kit_update: {verdict}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
