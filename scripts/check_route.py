#!/usr/bin/env python3
"""Routed layout check"""

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = [
    ("drc", "router violations", lambda value: value == 0),
    ("wiring", "wiring faults (opens, dead ends, rings)", lambda value: value == 0),
    ("setup_worst_slack_ps_SS", "setup worst slack at SS (ps)", lambda value: value >= 0),
    ("hold_worst_slack_ps_SS", "hold worst slack at SS (ps)", lambda value: value >= 0),
    ("setup_worst_slack_ps_FF", "setup worst slack at FF (ps)", lambda value: value >= 0),
    ("hold_worst_slack_ps_FF", "hold worst slack at FF (ps)", lambda value: value >= 0),
]


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Hold a routed level to no router violation, no open net and no negative slack.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True, type=Path, help="final.json of the routed level")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--name", help="name of the layout in messages and pending keys (default LEVEL)")
    args = parser.parse_args()
    name = args.name or args.level

    if not args.figures.exists():
        print(f"check_route: {name}: {args.figures} is missing")
        return 1
    try:
        figures = json.loads(args.figures.read_text())
    except json.JSONDecodeError as error:
        print(f"check_route: {name}: {args.figures} is not JSON ({error})")
        return 1
    if figures.get("stage") != "final" or figures.get("level") != args.level:
        print(f"check_route: {name}: {args.figures} is not the final stage of {args.level}")
        return 1

    listed = pending_keys(args.pending)
    failed = 0
    for key, label, good in FIGURES:
        if key not in figures or not isinstance(figures[key], (int, float)):
            print(f"FAIL {label}: no figure '{key}'")
            failed += 1
            continue
        value = figures[key]
        if good(value):
            print(f"ok   {label}: {value}")
            continue
        pending = f"{name}_route_{re.sub(r'_ps_', '_', key).lower()}"
        if pending in listed:
            print(f"open {label}: {value}, listed as {pending} in {args.pending}")
            continue
        print(f"FAIL {label}: {value}")
        failed += 1

    verdict = "FAILED" if failed else "passed"
    print(f"check_route: {name} {verdict}" + (f" {failed} checks" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
