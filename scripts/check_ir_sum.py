#!/usr/bin/env python3
"""Static drop of the lane and the top added together"""

import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")

# Static drop per rail, lane and top together (plan, power)
TOTAL_PERCENT = 2.0


def read_drops(path):
    report = json.loads(path.read_text())
    items = report["checks"]["ir"]["items"]
    drops = {}
    for item in items:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unparsed drop item {item['name']}: {item.get('text', '')!r}")
        drops[item["name"].split("/", 1)[1]] = (float(match.group(1)), float(match.group(2)))
    if not drops:
        raise ValueError(f"{path}: no drop items in the ir check")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Add the lane's static drop to the top's and hold the sum to the total for each rail.")
    parser.add_argument("--lane", type=Path, default=Path("build/signoff/bin_lane/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/caribou_bin/report.json"))
    parser.add_argument("--total", type=float, default=TOTAL_PERCENT, help="limit on the sum, in percent of the supply")
    args = parser.parse_args()

    try:
        lane = read_drops(args.lane)
        top = read_drops(args.top)
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"check_ir_sum: cannot read the drops ({error})")
        return 1

    failed = 0
    for net in sorted(top):
        if net not in lane:
            print(f"FAIL {net}: no drop in the lane's report")
            failed += 1
            continue
        total = lane[net][0] + top[net][0]
        limit = args.total
        state = "ok  " if total <= limit else "FAIL"
        failed += state == "FAIL"
        print(f"{state} {net}: lane {lane[net][0]:.3f}% + top {top[net][0]:.3f}% = {total:.3f}% (limit {limit}%)")
    print(f"check_ir_sum: {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
