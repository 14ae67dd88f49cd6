#!/usr/bin/env python3
"""Timing before and after the kit-update ECO"""

import argparse
import json
import sys
from pathlib import Path

FIGURES = (("setup_worst_slack_ps", "setup"), ("setup_tns_ps", "TNS"), ("hold_worst_slack_ps", "hold"))


def read(folder, mode, corner):
    path = Path(folder) / f"{mode}_{corner}.json"
    if not path.is_file():
        raise SystemExit(f"timing_table: {path} is missing")
    figures = json.loads(path.read_text())
    for key, _ in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise SystemExit(f"timing_table: {path} has no figure {key}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Tabulate a level's timing before and after the ECO.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    heads = [f"{label} {when}" for when in ("before", "after") for _, label in FIGURES]
    print(f"{'mode':<6} {'corner':<6} " + " ".join(f"{head:>12}" for head in heads) + "  limits after")
    for mode in args.modes:
        for corner in args.corners:
            before = read(args.before, mode, corner)
            after = read(args.after, mode, corner)
            values = [figures[key] for figures in (before, after) for key, _ in FIGURES]
            limits = sum(after[key] for key in ("slew_violations", "capacitance_violations", "fanout_violations"))
            print(f"{mode:<6} {corner:<6} " + " ".join(f"{value:12.1f}" for value in values) + f"  {limits:12d}")
    print("timing_table: ps; worst setup slack, setup TNS and worst hold slack; before is the closed database under the updated kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
