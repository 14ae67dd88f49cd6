#!/usr/bin/env python3
"""ASAP7 run-time kit"""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

FLAVOURS = ["LVT", "RVT", "SLVT"]
TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
GROUPS = {"SEQ": "220123", "INVBUF": "220122", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}
MACROS = ["fakeregfile_128x64"]
TECH_LEF = "asap7_tech_1x_201209.lef"
RC_FILES = ["setRC.tcl", "rcx_patterns.rules"]

CELL_NAME = re.compile(r"^([A-Za-z0-9]+?)(xp\d+|x\d+(?:p\d+)?)([A-Za-z]*)_ASAP7_75t_(L|R|SL)$")


def log(text):
    print(f"kit: {text}", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def find_liberty(lib_dir, group, flavour, corner):
    stem = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{GROUPS[group]}.lib"
    for name in (stem, stem + ".gz"):
        if (lib_dir / name).is_file():
            return lib_dir / name
    raise SystemExit(f"kit: {stem} is missing from {lib_dir}")


def unpack(source, target):
    opener = gzip.open if source.suffix == ".gz" else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer, 1 << 20)


def drive_strength(text):
    # xp33 is 0.33, x1p5 is 1.5
    if text.startswith("xp"):
        return float("0." + text[2:])
    return float(text[1:].replace("p", "."))


def read_cells(path, flavour):
    """Name, area and kind of every cell of one Liberty file."""
    cells = []
    current = None
    depth = 0
    with open(path, encoding="latin-1") as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                found = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", stripped)
                if not found:
                    continue
                current = {"cell": found.group(1), "flavour": flavour, "area": 0.0, "kind": "logic"}
                depth = 0
            if depth == 1 and stripped.startswith("area"):
                value = re.search(r"area\s*:\s*([0-9.eE+-]+)", stripped)
                if value:
                    current["area"] = float(value.group(1))
            elif stripped.startswith("clock_gating_integrated_cell"):
                current["kind"] = "clock_gate"
            elif current["kind"] == "logic" and re.match(r"(ff|ff_bank)\s*\(", stripped):
                current["kind"] = "flop"
            elif current["kind"] == "logic" and re.match(r"(latch|latch_bank)\s*\(", stripped):
                current["kind"] = "latch"
            elif current["kind"] == "logic" and re.match(r"statetable\s*\(", stripped):
                current["kind"] = "sequential"
            elif depth == 1 and stripped.startswith("dont_use") and "true" in stripped:
                current["dont_use"] = True
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                cells.append(current)
                current = None
    return cells


def describe(cell):
    found = CELL_NAME.match(cell["cell"])
    if found:
        cell["family"] = found.group(1) + found.group(3)
        cell["drive"] = drive_strength(found.group(2))
    else:
        cell["family"] = cell["cell"].rsplit("_ASAP7_75t_", 1)[0]
        cell["drive"] = 0.0
    cell["sequential"] = cell["kind"] != "logic"
    return cell


def write_list(path, items):
    path.write_text("".join(f"{item}\n" for item in items))


def main():
    parser = argparse.ArgumentParser(description="Build the run-time copy of the ASAP7 kit.")
    parser.add_argument("--platform", default=None,
                        help="ASAP7 platform folder (default: $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", default="build/kit", help="kit folder to write")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = Path(args.platform or os.path.join(flow_home, "platforms", "asap7"))
    lib_dir = platform / "lib" / "NLDM"
    lef_dir = platform / "lef"
    out = Path(os.path.abspath(args.out))
    if not lib_dir.is_dir():
        raise SystemExit(f"kit: no Liberty folder at {lib_dir}")

    # Start from an empty folder
    log(f"platform {platform}")
    if out.exists():
        shutil.rmtree(out)
    for folder in ["lib/macros", "lef", "rc"] + [f"lib/{corner}" for corner in CORNERS]:
        (out / folder).mkdir(parents=True)
    sources = {}

    # Unpack the standard cells, LVT first
    libs = {corner: [] for corner in CORNERS}
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for group in GROUPS:
                source = find_liberty(lib_dir, group, flavour, corner)
                target = out / "lib" / corner / source.name.removesuffix(".gz")
                unpack(source, target)
                sources[str(target)] = str(source)
                libs[corner].append(target)
        log(f"{corner}: {len(libs[corner])} Liberty files")

    # Copy the macro views
    macro_libs = []
    macro_lefs = []
    for macro in MACROS:
        for source, folder, bucket in ((lib_dir / f"{macro}.lib", "lib/macros", macro_libs),
                                       (lef_dir / f"{macro}.lef", "lef", macro_lefs)):
            if not source.is_file():
                raise SystemExit(f"kit: {source} is missing")
            target = out / folder / source.name
            shutil.copyfile(source, target)
            sources[str(target)] = str(source)
            bucket.append(target)

    # Copy the LEF, technology first
    lefs = []
    for name in [TECH_LEF] + [f"asap7sc7p5t_28_{TAGS[flavour]}_1x_220121a.lef" for flavour in FLAVOURS]:
        source = lef_dir / name
        if not source.is_file():
            raise SystemExit(f"kit: {source} is missing")
        target = out / "lef" / name
        shutil.copyfile(source, target)
        sources[str(target)] = str(source)
        lefs.append(target)

    # Copy the wire parasitics
    rc = {}
    for name in RC_FILES:
        source = platform / name
        if not source.is_file():
            raise SystemExit(f"kit: {source} is missing")
        target = out / "rc" / name
        shutil.copyfile(source, target)
        sources[str(target)] = str(source)
        rc[name] = target

    # Tabulate the cells from the slow corner
    cells = []
    for path in libs["SS"]:
        flavour = next(name for name in FLAVOURS if f"_{name}_" in path.name)
        for cell in read_cells(path, flavour):
            cell["group"] = path.name.split("_")[1]
            cells.append(describe(cell))
    for path in macro_libs:
        for cell in read_cells(path, "-"):
            cell.update(group="macro", kind="macro", family=cell["cell"], drive=0.0, sequential=False)
            cells.append(cell)
    with open(out / "cells.tsv", "w") as handle:
        handle.write("# generated by flow/kit.py from the kit's slow-corner Liberty\n")
        handle.write("cell\tflavour\tgroup\tfamily\tdrive\tkind\tarea\tdont_use\n")
        for cell in cells:
            handle.write(f"{cell['cell']}\t{cell['flavour']}\t{cell['group']}\t{cell['family']}\t"
                         f"{cell['drive']:g}\t{cell['kind']}\t{cell['area']:g}\t"
                         f"{int(cell.get('dont_use', False))}\n")
    log(f"{len(cells)} cells tabulated")

    # Write the lists for make and Tcl
    for corner in CORNERS:
        write_list(out / f"{corner}.libs", libs[corner] + macro_libs)
    write_list(out / "lefs", lefs + macro_lefs)
    with open(out / "kit.mk", "w") as handle:
        handle.write("# generated by flow/kit.py\n")
        for corner in CORNERS:
            handle.write(f"KIT_LIBS_{corner} := {' '.join(map(str, libs[corner]))}\n")
        handle.write(f"KIT_MACRO_LIBS := {' '.join(map(str, macro_libs))}\n")
        handle.write(f"KIT_TECH_LEF := {lefs[0]}\n")
        handle.write(f"KIT_CELL_LEFS := {' '.join(map(str, lefs[1:]))}\n")
        handle.write(f"KIT_MACRO_LEFS := {' '.join(map(str, macro_lefs))}\n")
        handle.write(f"KIT_SET_RC := {rc['setRC.tcl']}\n")
        handle.write(f"KIT_RCX_RULES := {rc['rcx_patterns.rules']}\n")
    with open(out / "kit.tcl", "w") as handle:
        handle.write("# generated by flow/kit.py\n")
        for corner in CORNERS:
            handle.write(f"set kit_libs({corner}) [list {' '.join(map(str, libs[corner]))}]\n")
        handle.write(f"set kit_macro_libs [list {' '.join(map(str, macro_libs))}]\n")
        handle.write(f"set kit_tech_lef {lefs[0]}\n")
        handle.write(f"set kit_cell_lefs [list {' '.join(map(str, lefs[1:]))}]\n")
        handle.write(f"set kit_macro_lefs [list {' '.join(map(str, macro_lefs))}]\n")
        handle.write(f"set kit_set_rc {rc['setRC.tcl']}\n")
        handle.write(f"set kit_rcx_rules {rc['rcx_patterns.rules']}\n")

    # Record where every file came from
    manifest = {
        "generator": "flow/kit.py",
        "platform": str(platform),
        "corners": CORNERS,
        "flavours": FLAVOURS,
        "files": {target: {"source": source, "sha256": digest(target)} for target, source in sorted(sources.items())},
        "updates": [],
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    (out / "stamp").write_text("ready\n")
    log(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
