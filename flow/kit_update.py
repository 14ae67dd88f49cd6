#!/usr/bin/env python3
"""ASAP7 kit update"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, FLOW_DIR)
sys.path.insert(0, os.path.join(os.path.dirname(FLOW_DIR), "scripts"))
import count_cells  # noqa: E402
import kit  # noqa: E402

# Capacitance factors of the release, by routing layer
CAP_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06}

# set_wire_rc -signal and -clock name no layer, so they take the larger factor and never
# underestimate a wire on M1 to M7
WIRE_RC_SCALE = 1.10

# Classes whose weakest drive is banned in every flavour; every SLVT sequential cell goes too
BANNED_CLASSES = count_cells.UPDATE_FAMILIES

CAP_TABLES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")
NUMBER = re.compile(r"^[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?$")


def log(text):
    print(f"kit_update: {text}", flush=True)


class LibertyError(Exception):
    pass


# Boolean functions of Liberty pins
class Function:
    """Truth table of a Liberty function over a fixed list of inputs."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")

    def __init__(self, text, inputs):
        self.inputs = list(inputs)
        self.rows = 1 << len(self.inputs)
        self.full = (1 << self.rows) - 1
        self.tokens = self.tokenize(text)
        self.position = 0
        value = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"unparsed '{''.join(t[1] for t in self.tokens[self.position:])}' in \"{text}\"")
        self.table = value

    def tokenize(self, text):
        tokens = []
        for name, constant, symbol in self.TOKEN.findall(text.strip()):
            if name:
                tokens.append(("name", name))
            elif constant:
                tokens.append(("const", constant))
            elif symbol.strip():
                tokens.append(("op", symbol))
        return tokens

    def variable(self, name):
        if name not in self.inputs:
            raise LibertyError(f"function names '{name}', which is not an input")
        index = self.inputs.index(name)
        mask = 0
        for row in range(self.rows):
            if row >> index & 1:
                mask |= 1 << row
        return mask

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        value = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            value |= self.parse_and()
        return value

    def parse_and(self):
        value = self.parse_xor()
        while True:
            kind, text = self.peek()
            if (kind, text) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, text) in (("op", "("), ("op", "!"))):
                return value
            value &= self.parse_xor()

    def parse_xor(self):
        value = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            value ^= self.parse_unary()
        return value

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return self.full & ~self.parse_unary()
        kind, text = self.take()
        if kind is None:
            raise LibertyError("the function ends early")
        if kind == "name":
            value = self.variable(text)
        elif kind == "const":
            value = self.full if text == "1" else 0
        elif (kind, text) == ("op", "("):
            value = self.parse_or()
            if self.take() != ("op", ")"):
                raise LibertyError("unbalanced parenthesis")
        else:
            raise LibertyError(f"unexpected '{text}'")
        while self.peek() == ("op", "'"):
            self.take()
            value = self.full & ~value
        return value


def reference_tables(count):
    """XOR, XNOR, majority and their complements over count inputs."""
    names = [f"x{index}" for index in range(count)]
    parity = Function(" ^ ".join(names), names).table
    full = (1 << (1 << count)) - 1
    tables = {"xor": parity, "xnor": full & ~parity}
    if count == 3:
        majority = Function("(x0 * x1) + (x0 * x2) + (x1 * x2)", names).table
        tables.update(maj=majority, majn=full & ~majority)
    return tables


def classify(cell):
    """Class of a cell by its output functions: XOR2, XNOR2, MAJ, MAJI, FA, or None."""
    inputs = cell["inputs"]
    outputs = cell["outputs"]
    if cell["sequential"] or not outputs or len(inputs) not in (2, 3):
        return None
    reference = reference_tables(len(inputs))
    found = []
    for pin, text in outputs.items():
        table = Function(text, inputs).table
        found.append(next((name for name, value in reference.items() if value == table), None))
    if len(inputs) == 2 and found == ["xor"]:
        return "XOR2"
    if len(inputs) == 2 and found == ["xnor"]:
        return "XNOR2"
    if len(inputs) == 3 and found == ["maj"]:
        return "MAJ"
    if len(inputs) == 3 and found == ["majn"]:
        return "MAJI"
    if len(inputs) == 3 and len(found) == 2:
        sums = [name for name in found if name in ("xor", "xnor")]
        carries = [name for name in found if name in ("maj", "majn")]
        if len(sums) == 1 and len(carries) == 1:
            return "FA"
    return None


# Liberty cells
def read_liberty(path):
    """Cells of a Liberty file, with their line ranges, pins, functions and state groups."""
    cells = []
    current = None
    pin = None
    depth = 0
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle):
            stripped = line.strip()
            if depth == 1 and current is None:
                found = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", stripped)
                if found:
                    current = {"cell": found.group(1), "first": number, "inputs": [], "outputs": {},
                               "sequential": False}
            elif current is not None:
                found = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", stripped)
                if depth == 2 and found:
                    pin = {"name": found.group(1), "direction": None, "function": None}
                elif depth == 3 and pin is not None:
                    direction = re.match(r"direction\s*:\s*\"?(\w+)\"?\s*;", stripped)
                    function = re.match(r"function\s*:\s*\"([^\"]*)\"\s*;", stripped)
                    if direction:
                        pin["direction"] = direction.group(1)
                    elif function:
                        pin["function"] = function.group(1)
                if depth == 2 and re.match(r"(ff|ff_bank|latch|latch_bank|statetable)\s*\(", stripped):
                    current["sequential"] = True
                if depth == 2 and stripped.startswith("clock_gating_integrated_cell"):
                    current["sequential"] = True
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise LibertyError(f"{path}:{number + 1}: more braces closed than opened")
            if pin is not None and depth == 2:
                if pin["direction"] == "input":
                    current["inputs"].append(pin["name"])
                elif pin["direction"] == "output" and pin["function"] is not None:
                    current["outputs"][pin["name"]] = pin["function"]
                pin = None
            if current is not None and depth == 1:
                current["last"] = number
                cells.append(current)
                current = None
    if depth != 0 or current is not None:
        raise LibertyError(f"{path}: ends inside a group")
    return cells


def prune_liberty(source, target, cells, banned):
    """Copy a Liberty file without the cells named in banned."""
    dropped = [cell for cell in cells if cell["cell"] in banned]
    skip = set()
    for cell in dropped:
        skip.update(range(cell["first"], cell["last"] + 1))
    with open(source, encoding="latin-1") as reader, open(target, "w", encoding="latin-1") as writer:
        for number, line in enumerate(reader):
            if number not in skip:
                writer.write(line)
    return [cell["cell"] for cell in dropped]


def link_or_copy(source, target):
    try:
        os.link(source, target)
    except OSError:
        shutil.copyfile(source, target)


# Wire capacitance views
def routing_layers(tech_lef):
    """Routing layer names of a technology LEF, in routing order."""
    layers = []
    name = None
    for line in Path(tech_lef).read_text().splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            name = found.group(1)
        elif name and re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            if name not in layers:
                layers.append(name)
        elif re.match(r"\s*END\s+(\S+)\s*$", line) and name and line.split()[1] == name:
            name = None
    return layers


def scale_set_rc(path):
    """Scale the capacitance of set_layer_rc and set_wire_rc lines; return the edits."""
    lines = path.read_text().splitlines(keepends=True)
    edits = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in words:
            continue
        if "-via" in words:
            continue
        if words[0] == "set_layer_rc":
            layer = words[words.index("-layer") + 1]
            factor = CAP_SCALE.get(layer, 1.0)
            what = f"set_layer_rc {layer}"
        else:
            layer = next((word for word in words if word in ("-signal", "-clock")), "")
            if "-layer" in words:
                layer = words[words.index("-layer") + 1]
                factor = CAP_SCALE.get(layer, 1.0)
            else:
                factor = WIRE_RC_SCALE
            what = f"set_wire_rc {layer}"
        if factor == 1.0:
            continue
        old_text = words[words.index("-capacitance") + 1]
        new_text = f"{float(old_text) * factor:.5E}"
        lines[index] = re.sub(r"(-capacitance\s+)" + re.escape(old_text), r"\g<1>" + new_text, line, count=1)
        edits.append(f"{what}: capacitance {old_text} -> {new_text} (x{factor:.2f})")
    path.write_text("".join(lines))
    return edits


def scale_rules(path, layers):
    """Scale coupling and fringe capacitance of the rules' tables per metal; return the edits."""
    lines = path.read_text().splitlines(keepends=True)
    metal = None
    table = None
    rows = {}
    for index, line in enumerate(lines):
        header = re.match(r"^Metal\s+(\d+)\s+(\S+)", line)
        if header:
            metal = int(header.group(1))
            table = header.group(2)
            continue
        words = line.split()
        if table not in CAP_TABLES or len(words) != 4 or not all(NUMBER.match(word) for word in words):
            continue
        layer = layers[metal - 1] if 0 < metal <= len(layers) else None
        factor = CAP_SCALE.get(layer, 1.0)
        if factor == 1.0:
            continue
        # Columns are spacing, coupling, fringe and resistance
        words[1] = f"{float(words[1]) * factor:.6g}"
        words[2] = f"{float(words[2]) * factor:.6g}"
        lines[index] = " ".join(words) + "\n"
        rows[metal] = rows.get(metal, 0) + 1
    path.write_text("".join(lines))
    edits = []
    for metal in sorted(rows):
        layer = layers[metal - 1]
        edits.append(f"Metal {metal} ({layer}): coupling and fringe capacitance x{CAP_SCALE[layer]:.2f} in {rows[metal]} rows "
                     f"of its OVER, UNDER, DIAGUNDER and OVERUNDER tables; spacing and resistance unchanged")
    return edits


def scale_tech_lef(path):
    """Scale CAPACITANCE CPERSQDIST and EDGECAPACITANCE of routing layers; return the edits."""
    lines = path.read_text().splitlines(keepends=True)
    layer = None
    edits = []
    for index, line in enumerate(lines):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            layer = found.group(1)
            continue
        value = re.match(r"(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;.*)$", line, re.S)
        if not value or layer not in CAP_SCALE:
            continue
        factor = CAP_SCALE[layer]
        new_text = f"{float(value.group(2)) * factor:.6g}"
        lines[index] = value.group(1) + new_text + value.group(3)
        keyword = value.group(1).split()[0]
        edits.append(f"{layer} {keyword}: {value.group(2)} -> {new_text} (x{factor:.2f})")
    path.write_text("".join(lines))
    return edits


def main():
    parser = argparse.ArgumentParser(description="Write the updated run-time copy of the ASAP7 kit.")
    parser.add_argument("--platform", default=None,
                        help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/kit_update", help="folder to write")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(os.path.abspath(args.platform or os.path.join(flow_home, "platforms", "asap7")))
    out = Path(os.path.abspath(args.out))

    # Refuse to write into the installed kit or over the pre-ECO copy
    if out == platform or platform in out.parents:
        raise SystemExit(f"kit_update: {out} lies inside the installed kit {platform}")
    if out.name == "kit":
        raise SystemExit(f"kit_update: {out} is the pre-ECO kit; give the update a folder of its own")

    # Copy the installed kit
    log(f"copying {platform} into {out}")
    subprocess.run([sys.executable, os.path.join(FLOW_DIR, "kit.py"),
                    "--platform", str(platform), "--out", str(out)], check=True)
    (out / "stamp").unlink()
    manifest = json.loads((out / "manifest.json").read_text())
    sources = {target: entry["source"] for target, entry in manifest["files"].items()}
    edits = {}
    written = {}

    # Class every corner's cells by function, and ban as the cell counter does
    # The counter groups cells by the family in their names; here the family is the class
    # that the output functions give, so a renamed cell is still found.
    libs = {corner: [Path(line) for line in (out / f"{corner}.libs").read_text().split()] for corner in kit.CORNERS}
    cells_by_file = {}
    banned_by_corner = {}
    for corner in kit.CORNERS:
        rows = {}
        for path in libs[corner]:
            if path.parent.name == "macros":
                continue
            flavour = next(name for name in kit.FLAVOURS if f"_{name}_" in path.name)
            try:
                cells = read_liberty(path)
            except LibertyError as error:
                raise SystemExit(f"kit_update: {error}")
            cells_by_file[path] = cells
            for cell in cells:
                try:
                    kind = classify(cell)
                except LibertyError as error:
                    raise SystemExit(f"kit_update: {path.name}: {cell['cell']}: {error}")
                drive = kit.describe({"cell": cell["cell"], "kind": "logic"})["drive"]
                rows[cell["cell"]] = {"family": kind or "-", "flavour": flavour, "drive": drive,
                                      "kind": "sequential" if cell["sequential"] else "logic"}
        banned = {}
        for name in count_cells.banned_by_update(rows):
            row = rows[name]
            banned[name] = ("sequential" if row["kind"] != "logic" else row["family"], row["flavour"])
        banned_by_corner[corner] = banned
        log(f"{corner}: {len(banned)} cells banned")

    # Every corner must ban the same cells
    banned = banned_by_corner["SS"]
    for corner in kit.CORNERS:
        if set(banned_by_corner[corner]) != set(banned):
            differ = sorted(set(banned_by_corner[corner]) ^ set(banned))
            raise SystemExit(f"kit_update: {corner} bans other cells than SS: {' '.join(differ)}")
    missing = [(kind, flavour) for kind in BANNED_CLASSES for flavour in kit.FLAVOURS
               if not any(value == (kind, flavour) for value in banned.values())]
    if missing:
        raise SystemExit(f"kit_update: no cell of {', '.join(f'{k} {f}' for k, f in missing)} was found by function")

    # Print and list the banned cells
    order = {kind: index for index, kind in enumerate(BANNED_CLASSES + ("sequential",))}
    ranked = sorted(banned, key=lambda name: (order[banned[name][0]], kit.FLAVOURS.index(banned[name][1]), name))
    log(f"banned cells ({len(ranked)}):")
    for name in ranked:
        kind, flavour = banned[name]
        print(f"  {kind:<10}  {flavour:<4}  {name}", flush=True)
    with open(out / "banned.tsv", "w") as handle:
        handle.write("# generated by flow/kit_update.py from the kit's Liberty functions and state groups\n")
        handle.write("cell\tclass\tflavour\n")
        for name in ranked:
            handle.write(f"{name}\t{banned[name][0]}\t{banned[name][1]}\n")
    written[out / "banned.tsv"] = ("generated from the Liberty files of every corner", ["list of the banned cells"])

    # Write the Liberty files that the ECO's sign-off reads, one folder a corner
    # Files without a banned cell are linked to the flow's copy, so that one pattern names
    # the whole corner.
    eco_libs = {}
    dropped_files = []
    for corner in kit.CORNERS:
        eco_libs[corner] = []
        (out / "lib_eco" / corner).mkdir(parents=True)
        for path in libs[corner]:
            if path.parent.name == "macros":
                eco_libs[corner].append(path)
                continue
            cells = cells_by_file[path]
            target = out / "lib_eco" / corner / path.name
            if not any(cell["cell"] in banned for cell in cells):
                link_or_copy(path, target)
                eco_libs[corner].append(target)
                written[target] = (sources[str(path)], [])
                continue

            # Leave out a file that loses every cell, since the timer warns on an empty library
            if all(cell["cell"] in banned for cell in cells):
                dropped_files.append(f"{corner}: {path.name}, all {len(cells)} cells banned")
                continue
            dropped = prune_liberty(path, target, cells, banned)
            eco_libs[corner].append(target)
            written[target] = (sources[str(path)], [f"without {len(dropped)} banned cells: {' '.join(dropped)}"])
        kit.write_list(out / f"{corner}.eco.libs", eco_libs[corner])
        left_out = [line for line in dropped_files if line.startswith(f"{corner}:")]
        written[out / f"{corner}.eco.libs"] = ("generated", [f"Liberty list of {corner} for the ECO's sign-off"]
                                                + [f"left out {line.split(': ', 1)[1]}" for line in left_out])
        pruned = sum(1 for path in eco_libs[corner] if written.get(path, ("", []))[1])
        log(f"{corner}: {pruned} Liberty files written without the banned cells, {len(left_out)} left out whole")

    # Raise wire capacitance in the estimates, the rules and the technology LEF
    rc = out / "rc"
    tech_lef = out / "lef" / kit.TECH_LEF
    layers = routing_layers(tech_lef)
    if layers[:len(CAP_SCALE)] != list(CAP_SCALE):
        raise SystemExit(f"kit_update: routing layers of {tech_lef.name} are {' '.join(layers)}, not M1 first")
    edits[rc / "setRC.tcl"] = scale_set_rc(rc / "setRC.tcl")
    edits[rc / "rcx_patterns.rules"] = scale_rules(rc / "rcx_patterns.rules", layers)
    edits[tech_lef] = scale_tech_lef(tech_lef)
    notes = {}
    if not edits[tech_lef]:
        notes[tech_lef] = "no CAPACITANCE CPERSQDIST or EDGECAPACITANCE in any routing layer, so no step reads capacitance from it"
    for path, lines in edits.items():
        log(f"{path.name}:")
        for line in lines + ([notes[path]] if path in notes else []):
            print(f"  {line}", flush=True)

    # Let the flow read the ban and the ECO's Liberty lists
    with open(out / "kit.tcl", "a") as handle:
        handle.write("# kit update, by flow/kit_update.py\n")
        handle.write(f"set kit_dont_use [list {' '.join(ranked)}]\n")
        for corner in kit.CORNERS:
            handle.write(f"set kit_eco_libs({corner}) [list {' '.join(map(str, eco_libs[corner]))}]\n")
    with open(out / "kit.mk", "a") as handle:
        handle.write("# kit update, by flow/kit_update.py\n")
        handle.write(f"KIT_DONT_USE := {' '.join(ranked)}\n")
        for corner in kit.CORNERS:
            handle.write(f"KIT_ECO_LIBS_{corner} := {' '.join(map(str, eco_libs[corner]))}\n")
    written[out / "kit.tcl"] = ("generated by flow/kit.py", ["kit_dont_use and kit_eco_libs appended"])
    written[out / "kit.mk"] = ("generated by flow/kit.py", ["KIT_DONT_USE and KIT_ECO_LIBS_<corner> appended"])

    # Record every file, its source and its edits
    for path, lines in edits.items():
        written[path] = (sources[str(path)], lines)
    generated = [out / name for name in ["cells.tsv", "lefs"] + [f"{corner}.libs" for corner in kit.CORNERS]]
    for path in generated:
        written.setdefault(path, ("generated by flow/kit.py", []))
    files = {}
    for target, entry in manifest["files"].items():
        files[target] = {"source": entry["source"], "sha256": kit.digest(target), "edits": []}
    for path, (source, lines) in written.items():
        files[str(path)] = {"source": source, "sha256": kit.digest(path), "edits": lines}
    for path, note in notes.items():
        files[str(path)]["note"] = note
    manifest["generator"] = "flow/kit_update.py, on a copy by flow/kit.py"
    manifest["files"] = dict(sorted(files.items()))
    manifest["updates"] = [{
        "generator": "flow/kit_update.py",
        "capacitance_scale": CAP_SCALE,
        "wire_rc_scale": WIRE_RC_SCALE,
        "banned_classes": list(BANNED_CLASSES),
        "banned_sequential_flavours": ["SLVT"],
        "banned": [{"cell": name, "class": banned[name][0], "flavour": banned[name][1]} for name in ranked],
        "unchanged": "resistance of every layer and via, vias, M8, M9 and Pad",
    }]
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    (out / "stamp").write_text("ready\n")
    log(f"wrote {out}: {len(files)} files, {sum(1 for entry in files.values() if entry['edits'])} with edits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
