#!/usr/bin/env python3
# Testbench file list

import argparse
import json
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
DESIGN = os.path.join(ROOT, "designs", "caribou_bin.json")
OWN_LIST = os.path.join(ROOT, "tb", "files.f")

# Simulation models that the design description leaves to sign-off
MODELS = ["models/fakeregfile_128x64.sv", "tb/cells/ICGx1_ASAP7_75t_R.sv"]
BENCH = ["tb/caribou_bin_tb.sv"]


def from_design():
    with open(DESIGN) as handle:
        design = json.load(handle)
    bench = (design.get("bench") or {}).get("files") or BENCH
    return list(design["files"]) + list(bench)


def from_own_list():
    with open(OWN_LIST) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def main():
    parser = argparse.ArgumentParser(description="file list of the Caribou-BIN testbench")
    parser.add_argument("--check", action="store_true", help="compare tb/files.f with the design description")
    args = parser.parse_args()

    if args.check:
        if not os.path.exists(DESIGN):
            print("no %s to compare with" % os.path.relpath(DESIGN, ROOT))
            return 1
        design, own = from_design(), from_own_list()
        if design != own:
            print("tb/files.f differs from designs/caribou_bin.json")
            for name in design:
                if name not in own:
                    print("  missing in tb/files.f: %s" % name)
            for name in own:
                if name not in design:
                    print("  only in tb/files.f: %s" % name)
            return 1
        print("tb/files.f matches designs/caribou_bin.json")
        return 0

    files = []
    for name in MODELS + (from_design() if os.path.exists(DESIGN) else from_own_list()):
        if name not in files:
            files.append(name)

    # Keep the package ahead of its users
    files.sort(key=lambda name: not name.endswith("_pkg.sv"))
    missing = [name for name in files if not os.path.exists(os.path.join(ROOT, name))]
    if missing:
        sys.stderr.write("missing sources: %s\n" % " ".join(missing))
        return 1
    sys.stdout.write("".join(name + "\n" for name in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())
