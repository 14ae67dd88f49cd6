#!/usr/bin/env python3
"""ECO instance changes by kind"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(L|R|SL)$")
DRIVE = re.compile(r"^(.*?)(x\d+p?\d*|xp\d+|x\d+f)?$")
SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    print(f"compare_instances: FAILED: {message}")
    sys.exit(1)


def components(path):
    """Instance name to master from a DEF's COMPONENTS section, fill and taps aside."""
    if not Path(path).is_file():
        fail(f"{path}: no such DEF")
    found = {}
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                count = 0
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                count += 1
                name, master = match.groups()
                if not master.startswith(SKIPPED):
                    found[name] = master
    if declared is None or count != declared:
        fail(f"{path}: COMPONENTS declares {declared} and lists {count if declared else 0}")
    return found


def family(master):
    base = FLAVOUR.match(master)
    base = base.group(1) if base else master
    return DRIVE.match(base).group(1)


def kind_of_added(name, master):
    if name.startswith("clkbuf_skew"):
        return "clock-delay buffer"
    if "_eco_" in name:
        return "swap replacement"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    print(f"compare_instances: reading {args.before} and {args.after}")
    before = components(args.before)
    after = components(args.after)
    changes = Counter()
    for name, master in before.items():
        if name not in after:
            changes[f"removed {family(master)}"] += 1
        elif after[name] != master:
            old, new = FLAVOUR.match(master), FLAVOUR.match(after[name])
            if old and new and old.group(1) == new.group(1):
                changes[f"threshold {old.group(2)} to {new.group(2)}"] += 1
            elif family(master) == family(after[name]):
                changes["resized"] += 1
            else:
                changes[f"replaced {family(master)} by {family(after[name])}"] += 1
    for name, master in after.items():
        if name not in before:
            changes[f"added {kind_of_added(name, master)}"] += 1
    for change, number in sorted(changes.items()):
        print(f"compare_instances: {number:7d}  {change}")
    print(f"compare_instances: {len(before)} instances before, {len(after)} after, fill and taps aside")


if __name__ == "__main__":
    main()
