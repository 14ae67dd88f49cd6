#!/usr/bin/env python3
"""Wrongly scaled copy of the kit update"""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

# Faults put into the copy, each one that the check must name
RULES_SCALE = {3: 1.06 / 1.10, 8: 1.06}
SET_RC_RESISTANCE = ("M2", 1.10)
UNBANNED = "FAx1_ASAP7_75t_SL"
RETURNED = ("SS", "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib", "XOR2xp5_ASAP7_75t_R")


def log(text):
    print(f"spoil: {text}", flush=True)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# Replace a file of the copy by a new one, never through its hard link
def replace(path, text):
    temporary = path.with_name(path.name + ".new")
    temporary.write_text(text, encoding="latin-1")
    os.replace(temporary, path)


def cell_block(path, name):
    lines = path.read_text(encoding="latin-1").splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if re.match(rf"\s*cell\s*\(\s*\"?{name}\"?\s*\)", line))
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return "".join(lines[start:index + 1])
    raise SystemExit(f"spoil: {name} never closes in {path}")


def main():
    parser = argparse.ArgumentParser(description="Copy the kit update with faults in its scaling and its ban.")
    parser.add_argument("--good", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    good = Path(os.path.abspath(args.good))
    out = Path(os.path.abspath(args.out))
    if not (good / "stamp").exists():
        raise SystemExit(f"spoil: {good} is no finished kit update")

    # Link every file of the good update into a fresh folder
    if out.exists():
        shutil.rmtree(out)
    for path in good.rglob("*"):
        target = out / path.relative_to(good)
        if path.is_dir():
            target.mkdir(parents=True, exist_ok=True)
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        try:
            os.link(path, target)
        except OSError:
            shutil.copy2(path, target)
    changed = []

    # Point the lists at the copy
    for name in ["kit.tcl", "kit.mk", "lefs"] + [f"{corner}{suffix}" for corner in ("SS", "TT", "FF")
                                                  for suffix in (".libs", ".eco.libs")]:
        replace(out / name, (out / name).read_text().replace(str(good), str(out)))
        changed.append(out / name)

    # Scale M3 by the upper layers' factor, and M8 at all
    rules = out / "rc" / "rcx_patterns.rules"
    lines = rules.read_text().splitlines(keepends=True)
    metal = None
    table = None
    for index, line in enumerate(lines):
        header = re.match(r"^Metal\s+(\d+)\s+(\S+)", line)
        if header:
            metal, table = int(header.group(1)), header.group(2)
            continue
        words = line.split()
        if metal in RULES_SCALE and table != "RESOVER" and len(words) == 4 and re.match(r"^[0-9.]", words[0]):
            words[1] = f"{float(words[1]) * RULES_SCALE[metal]:.6g}"
            words[2] = f"{float(words[2]) * RULES_SCALE[metal]:.6g}"
            lines[index] = " ".join(words) + "\n"
    replace(rules, "".join(lines))
    changed.append(rules)
    log("rules: M3 capacitance x1.06 in place of x1.10, M8 capacitance x1.06")

    # Raise a resistance in the estimates
    set_rc = out / "rc" / "setRC.tcl"
    layer, factor = SET_RC_RESISTANCE
    text = set_rc.read_text()
    found = re.search(rf"(set_layer_rc -layer {layer} -resistance )(\S+)", text)
    text = text[:found.start(2)] + f"{float(found.group(2)) * factor:.5E}" + text[found.end(2):]
    replace(set_rc, text)
    changed.append(set_rc)
    log(f"setRC: {layer} resistance x{factor:.2f}")

    # Drop a cell from the ban
    banned = out / "banned.tsv"
    replace(banned, "".join(line for line in banned.read_text().splitlines(keepends=True)
                            if not line.startswith(UNBANNED + "\t")))
    replace(out / "kit.tcl", (out / "kit.tcl").read_text().replace(f" {UNBANNED}", ""))
    changed.append(banned)
    log(f"ban: {UNBANNED} left out of banned.tsv and kit_dont_use")

    # Put a banned cell back into one ECO Liberty file
    corner, name, cell = RETURNED
    eco = out / "lib_eco" / corner / name
    block = cell_block(out / "lib" / corner / name, cell)
    text = eco.read_text(encoding="latin-1")
    end = text.rstrip().rfind("}")
    replace(eco, text[:end] + block + text[end:])
    changed.append(eco)
    log(f"ECO Liberty: {cell} back in {corner} {name}")

    # Record the copy in its own manifest, so that only the faults above show
    manifest = json.loads((out / "manifest.json").read_text())
    files = {}
    for target, entry in manifest["files"].items():
        files[target.replace(str(good), str(out))] = entry
    for path in changed:
        files[str(path)]["sha256"] = digest(path)
    manifest["files"] = files
    replace(out / "manifest.json", json.dumps(manifest, indent=1) + "\n")
    log(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
