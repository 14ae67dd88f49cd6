#!/usr/bin/env python3
"""Small build folder for the handoff's test"""

import argparse
import hashlib
import json
from pathlib import Path

LEVELS = ("bin_lane", "caribou_bin")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return hashlib.sha256(text.encode()).hexdigest()


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write a build folder with every file that the handoff takes, "
                                                 "a few lines each, and sign-off reports that name them.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    args = parser.parse_args()
    build = args.out

    kits = {
        "kit": write(build / "kit" / "manifest.json", json.dumps({"platform": "case", "files": {}, "updates": []})),
        "kit_update": write(build / "kit_update" / "manifest.json", json.dumps(
            {"platform": "case", "files": {}, "updates": [{"capacitance_scale": {"M1": 1.1}, "banned": [{}]}]})),
    }

    # Layouts and views of both phases
    digests = {}
    for level in LEVELS:
        for folder, kit in (("layout", "kit"), ("eco", "kit_update")):
            for suffix in ("odb", "def", "gds", "v", "spef"):
                key = f"build/{level}/{folder}/final.{suffix}"
                digests[key] = write(build / level / folder / f"final.{suffix}", f"{level} {folder} {suffix}\n")
            write(build / level / folder / "final.sum", f"{digests[f'build/{level}/{folder}/final.odb']}  "
                                                        f"build/{level}/{folder}/6_3_eco.odb\n"
                                                        f"{kits[kit]}  build/{kit}/manifest.json\n")
        views = build / level / "eco" / "views"
        write(views / f"{level}.lef", f"MACRO {level}\n")
        for corner in CORNERS:
            digests[f"build/{level}/eco/views/{level}_{corner}.lib"] = write(
                views / f"{level}_{corner}.lib", f"library ({level}_{corner}) {{ }}\n")

    # Sign-off folders, the lane's post-ECO one with a SPEF a corner
    for level in LEVELS:
        for phase, folder, name in (("pre", "layout", level), ("post", "eco", f"{level}_eco")):
            inputs = {key: value for key, value in digests.items()
                      if key.startswith(f"build/{level}/{folder}/final.") and key[-3:] in ("def", "gds")}
            if level == "caribou_bin":
                inputs[f"build/bin_lane/{folder}/final.gds"] = digests[f"build/bin_lane/{folder}/final.gds"]
            for mode in MODES:
                sdc = args.constraints / f"{level}.{mode}.sdc"
                inputs[sdc.as_posix()] = digest(sdc)
            signoff = build / "signoff" / name
            write(signoff / "report.json", json.dumps(
                {"version": "case", "name": level, "top": level, "verdict": "PASS", "release": False,
                 "not_run": [], "inputs": inputs}, indent=1))
            for mode in MODES:
                for corner in CORNERS:
                    for check in ("setup", "hold"):
                        write(signoff / "timing" / mode / corner / f"{check}.rpt", f"{check} {mode} {corner}\n")
                    write(signoff / "timing" / mode / corner / "effective.sdc", f"# {mode} {corner}\n")
            write(signoff / "drc" / "violations.txt", "")
            write(signoff / "ir" / "VDD.log", "not taken\n")
            if name == "bin_lane_eco":
                for corner in CORNERS:
                    write(signoff / "parasitics" / f"{corner}.spef", "*SPEF case\n")
    print(f"make_case: wrote {build}")


if __name__ == "__main__":
    main()
