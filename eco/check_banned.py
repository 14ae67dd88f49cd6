#!/usr/bin/env python3
"""Banned cells in a netlist"""

import argparse
import collections
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
import count_cells  # noqa: E402


def read_banned(path):
    """Cells of the kit update's banned list, with their class and flavour."""
    banned = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != ["cell", "class", "flavour"]:
                raise SystemExit(f"check_banned: {path}:{number}: unexpected header {fields}")
            header = fields
            continue
        if len(fields) != 3 or not fields[0]:
            raise SystemExit(f"check_banned: {path}:{number}: cannot read '{line}'")
        banned[fields[0]] = (fields[1], fields[2])
    if not banned:
        raise SystemExit(f"check_banned: {path} lists no banned cell")
    return banned


def main():
    parser = argparse.ArgumentParser(description="Count the instances of banned cells in a netlist, and fail on any.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--banned", required=True, help="banned.tsv of the kit update")
    args = parser.parse_args()

    for path in (args.netlist, args.banned):
        if not Path(path).is_file():
            print(f"check_banned: {path} is missing")
            return 1
    print(f"check_banned: reading {args.netlist}", flush=True)
    banned = read_banned(args.banned)
    counts = count_cells.count_netlist(args.netlist, args.top)
    if not counts:
        print(f"check_banned: {args.netlist} holds no instance in {args.top}")
        return 1

    # Count by cell and by class
    found = {name: number for name, number in counts.items() if name in banned}
    classes = collections.Counter()
    for name, number in found.items():
        classes[banned[name][0]] += number
    total = sum(found.values())
    cells = sum(counts.values())
    for name in sorted(found, key=lambda name: (banned[name][0], name)):
        print(f"  {banned[name][0]:<10}  {name:<28}  {found[name]:6d}")
    summary = ", ".join(f"{kind} {number}" for kind, number in sorted(classes.items()))
    print(f"check_banned: {args.top}: {total} instances of {len(found)} banned cells among {cells} instances"
          + (f" ({summary})" if summary else ""))
    if total:
        print("check_banned: FAIL")
        return 1
    print("check_banned: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
