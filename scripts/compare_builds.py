#!/usr/bin/env python3
"""Build comparison: the netlists, stage DEFs, figures, GDS and views of two build folders"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

LEVELS = ["bin_lane", "caribou_bin"]
STAGES = ["1_floorplan", "2_scan_swap", "3_pdn", "4_1_global_place", "4_2_scan_stitch", "4_3_place",
          "5_cts", "6_1_global_route", "6_2_route", "6_3_eco", "final"]
FIGURE_STAGES = ["4_3_place", "5_cts", "6_1_global_route", "6_2_route", "6_3_eco", "final"]
CORNERS = ["SS", "TT", "FF"]
# The kit-update ECO's stages, each with a DEF and figures, under <level>/eco
ECO_STAGES = ["7_1_swap", "7_2_repair", "7_3_route", "final"]

# Run time is the one figure that may differ between identical builds
TIME_FIGURES = {"elapsed_s"}


def file_digest(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figures_digest(path):
    figures = json.loads(path.read_text())
    for key in TIME_FIGURES:
        figures.pop(key, None)
    return hashlib.sha256(json.dumps(figures, sort_keys=True).encode()).hexdigest()


def first_difference(path, other_path):
    with path.open("rb") as handle, other_path.open("rb") as other:
        number = 0
        while True:
            number += 1
            line = handle.readline()
            other_line = other.readline()
            if line != other_line:
                return number, line.decode(errors="replace").rstrip(), other_line.decode(errors="replace").rstrip()
            if not line:
                return None


def view_files(level, folder):
    yield level, f"{folder}/{level}.lef", "text"
    yield level, f"{folder}/{level}.v", "text"
    for corner in CORNERS:
        yield level, f"{folder}/{level}_{corner}.lib", "text"


def compared_files(levels, stages, eco=False):
    for level in levels:
        yield level, f"synth/{level}.v", "text"
        for stage in stages:
            yield level, f"layout/{stage}.def", "text"
        for stage in FIGURE_STAGES:
            if stage in stages:
                yield level, f"layout/{stage}.json", "figures"
        if "final" in stages:
            yield level, "layout/final.v", "text"
            yield level, "layout/final.gds", "binary"
            if level == "bin_lane":
                yield from view_files(level, "views")
        if eco:
            yield level, "eco/synth.v", "text"
            for stage in ECO_STAGES:
                yield level, f"eco/{stage}.def", "text"
                yield level, f"eco/{stage}.json", "figures"
            yield level, "eco/final.v", "text"
            yield level, "eco/final.gds", "binary"
            yield from view_files(level, "eco/views")


def main():
    parser = argparse.ArgumentParser(description="Compare the netlists, stage DEFs, stage figures and GDS of two build folders.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--other", type=Path)
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--stages", nargs="+", default=STAGES, choices=STAGES)
    parser.add_argument("--eco", action="store_true",
                        help="also compare the kit-update ECO's netlists, stage DEFs and figures, GDS and views")
    parser.add_argument("--list", action="store_true", help="print the files compared, one a line, and stop")
    args = parser.parse_args()

    if args.list:
        for level, name, kind in compared_files(args.levels, args.stages, args.eco):
            print(f"{level}/{name}")
        return 0

    if args.other is None:
        print("compare-builds: no other build folder given")
        return 1
    for folder in (args.build, args.other):
        if not folder.is_dir():
            print(f"compare-builds: {folder} is not a folder")
            return 1
    print(f"compare-builds: {args.build.resolve()} against {args.other.resolve()}")
    print(f"{'level':<12} {'file':<32} {'build':<16} {'other':<16} result")

    counts = {"same": 0, "DIFFERS": 0, "MISSING": 0, "UNREADABLE": 0}
    differences = []
    for level, name, kind in compared_files(args.levels, args.stages, args.eco):
        paths = [folder / level / name for folder in (args.build, args.other)]
        digests = []
        result = "same"
        for path in paths:
            if not path.is_file():
                digests.append("missing")
                result = "MISSING"
                continue
            try:
                digests.append(figures_digest(path) if kind == "figures" else file_digest(path))
            except (OSError, ValueError) as error:
                print(f"compare-builds: cannot read {path}: {error}")
                digests.append("unreadable")
                result = "UNREADABLE"
        if result == "same" and digests[0] != digests[1]:
            result = "DIFFERS"
            differences.append((level, name, kind, paths))
        counts[result] += 1
        print(f"{level:<12} {name:<32} {digests[0][:16]:<16} {digests[1][:16]:<16} {result}", flush=True)

    # Show where each differing text file first parts
    for level, name, kind, paths in differences:
        if kind == "figures":
            figures = [json.loads(path.read_text()) for path in paths]
            keys = sorted(set(figures[0]) | set(figures[1]))
            parted = [f"{key} {figures[0].get(key)} / {figures[1].get(key)}" for key in keys
                      if key not in TIME_FIGURES and figures[0].get(key) != figures[1].get(key)]
            print(f"{level} {name}: " + ", ".join(parted))
            continue
        if kind == "binary":
            print(f"{level} {name}: the files differ")
            continue
        found = first_difference(*paths)
        if found:
            number, line, other_line = found
            print(f"{level} {name}: first difference at line {number}")
            print(f"  build: {line[:200]}")
            print(f"  other: {other_line[:200]}")

    print(f"compare-builds: {counts['same']} same, {counts['DIFFERS']} differ, {counts['MISSING']} missing, "
          f"{counts['UNREADABLE']} unreadable")
    return 0 if counts["same"] == sum(counts.values()) else 1


if __name__ == "__main__":
    sys.exit(main())
