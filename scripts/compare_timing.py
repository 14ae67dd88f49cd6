#!/usr/bin/env python3
"""Flow and sign-off timing, endpoint by endpoint"""

import argparse
import csv
import hashlib
import json
import re
import statistics
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
HEADERS = [
    re.compile(r"^(max|min)_delay/(setup|hold) group \S.*$"),
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
]
CHECKS = {"max": "setup", "min": "hold"}


class BadReport(Exception):
    pass


def read_flow(path):
    """Worst slack in ps of each endpoint in the flow's endpoint report."""
    if not path.is_file():
        raise BadReport(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or any(header.match(line) for header in HEADERS):
                continue
            found = ENDPOINT.match(line)
            if not found:
                raise BadReport(f"{path}:{number}: unparsed line: {line[:120]}")
            name, slack = found.group(1), float(found.group(5))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise BadReport(f"{path}: no endpoint")
    return slacks


def read_signoff(path, side):
    """Worst slack in ps of each endpoint in sign-off's timing facts, and the reported worst."""
    if not path.is_file():
        raise BadReport(f"{path} is missing")
    slacks = {}
    worst = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "slack" and fields[1] == side:
                    if len(fields) < 6:
                        raise ValueError("short slack line")
                    slack = float(fields[4]) * 1000.0
                    name = fields[5]
                    slacks[name] = min(slack, slacks.get(name, slack))
                elif fields[0] == "worst" and fields[1] == side:
                    worst = float(fields[2]) * 1000.0
                elif fields[0] == "end":
                    ended = True
            except (IndexError, ValueError) as error:
                raise BadReport(f"{path}:{number}: unparsed line ({error}): {line[:120]}")
    if not ended:
        raise BadReport(f"{path}: no end line, the report is cut short")
    if not slacks or worst is None:
        raise BadReport(f"{path}: no {side} slack")
    if abs(min(slacks.values()) - worst) > 0.01:
        raise BadReport(f"{path}: the {side} slacks read reach {min(slacks.values()):.3f} ps, not the stated worst "
                        f"{worst:.3f} ps, so part of the file went unread")
    return slacks


def signed_inputs(report):
    """Digests of the files that sign-off's run read, by the names that its configuration gives."""
    if not report.is_file():
        raise BadReport(f"{report} is missing")
    try:
        inputs = json.loads(report.read_text())["inputs"]
        if not isinstance(inputs, dict):
            raise TypeError("inputs is not a table")
    except (ValueError, KeyError, TypeError) as error:
        raise BadReport(f"{report}: no table of inputs ({error})")
    return inputs


def digest(path):
    if not path.is_file():
        raise BadReport(f"{path} is missing")
    return hashlib.sha256(path.read_bytes()).hexdigest()


def check_layout(report, layout, name):
    """Stop unless sign-off's run was made on this layout's DEF."""
    signed = signed_inputs(report).get(name)
    if signed is None:
        raise BadReport(f"{report}: no digest of {name}")
    found = digest(layout)
    if found != signed:
        raise BadReport(f"{layout} is not the layout that {report} signed off ({found[:12]} against {signed[:12]})")


def check_input(report, name, path):
    """Stop unless a file that the flow read is the one that sign-off read under name.

    A name that ends in a slash stands for a folder: every file that sign-off read under it must
    be the same file under path.
    """
    inputs = signed_inputs(report)
    if name.endswith("/"):
        pairs = [(signed, path / signed[len(name):]) for signed in sorted(inputs) if signed.startswith(name)]
        if not pairs:
            raise BadReport(f"{report}: no input under {name}")
    else:
        if name not in inputs:
            raise BadReport(f"{report}: no digest of {name}")
        pairs = [(name, path)]
    for signed, file in pairs:
        found = digest(file)
        if found != inputs[signed]:
            raise BadReport(f"{file} is not the {signed} that {report} read ({found[:12]} against {inputs[signed][:12]})")
    return len(pairs)


def worst_names(slacks, count):
    return sorted(slacks, key=lambda name: (slacks[name], name))[:count]


def compare(flow, signoff, count):
    """Rows for the union of both sides' worst endpoints, and a summary."""
    flow_rank = {name: rank for rank, name in enumerate(worst_names(flow, count), 1)}
    signoff_rank = {name: rank for rank, name in enumerate(worst_names(signoff, count), 1)}
    rows = []
    for name in sorted(set(flow_rank) | set(signoff_rank), key=lambda name: (signoff.get(name, 1e9), name)):
        flow_slack = flow.get(name)
        signoff_slack = signoff.get(name)
        difference = None if flow_slack is None or signoff_slack is None else flow_slack - signoff_slack
        rows.append({"endpoint": name, "flow_ps": flow_slack, "signoff_ps": signoff_slack,
                     "difference_ps": difference, "flow_rank": flow_rank.get(name, ""),
                     "signoff_rank": signoff_rank.get(name, "")})
    matched = [row for row in rows if row["difference_ps"] is not None]
    if not matched:
        raise BadReport("no endpoint of either side's worst is timed on the other")
    sizes = sorted(abs(row["difference_ps"]) for row in matched)
    largest = max(matched, key=lambda row: abs(row["difference_ps"]))
    # Output ports apart, since the two timers take a port budget's reference register differently
    pins = [row for row in matched if "/" in row["endpoint"]] or matched
    largest_pin = max(pins, key=lambda row: abs(row["difference_ps"]))
    summary = {
        "compared": len(matched),
        "unmatched": len(rows) - len(matched),
        "worst_flow_ps": min(flow.values()),
        "worst_signoff_ps": min(signoff.values()),
        "largest_ps": largest["difference_ps"],
        "largest_at": largest["endpoint"],
        "largest_pin_ps": largest_pin["difference_ps"],
        "largest_pin_at": largest_pin["endpoint"],
        "median_abs_ps": statistics.median(sizes),
        "p90_abs_ps": sizes[min(len(sizes) - 1, int(0.9 * len(sizes)))],
    }
    return rows, summary


def text(value):
    if value is None:
        return ""
    if isinstance(value, float):
        return f"{value:.2f}"
    return str(value)


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slacks with sign-off's.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, type=Path, help="folder of the flow's final_ends_*.rpt")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--count", type=int, default=100, help="worst endpoints taken from each side")
    parser.add_argument("--def", dest="layout", type=Path, help="the flow's final.def, held to the one that sign-off read")
    parser.add_argument("--def-name", help="the DEF's name in sign-off's inputs (build/<level>/layout/final.def)")
    parser.add_argument("--input", nargs=2, action="append", default=[], metavar=("NAME", "PATH"),
                        help="another file that the flow read, held to sign-off's input NAME (a folder where NAME ends in /)")
    parser.add_argument("--summary", type=Path, help="CSV of the figures of each mode, corner and check")
    parser.add_argument("--endpoints", type=Path, help="CSV of every endpoint compared")
    args = parser.parse_args()

    summaries = []
    endpoints = []
    try:
        if args.layout:
            name = args.def_name or f"build/{args.level}/layout/final.def"
            check_layout(args.signoff / "report.json", args.layout, name)
            print(f"compare: {args.level}: sign-off read this layout ({args.layout})", flush=True)
        for name, path in args.input:
            count = check_input(args.signoff / "report.json", name, Path(path))
            where = f"{count} file{'s' if count != 1 else ''} in {path}" if name.endswith("/") else path
            print(f"compare: {args.level}: sign-off read the same {name} ({where})", flush=True)
        for mode in args.modes:
            for corner in args.corners:
                for side, check in CHECKS.items():
                    flow = read_flow(args.flow / f"final_ends_{mode}_{corner}_{side}.rpt")
                    signoff = read_signoff(args.signoff / "timing" / mode / corner / "sta.tsv", side)
                    rows, summary = compare(flow, signoff, args.count)
                    key = {"level": args.level, "mode": mode, "corner": corner, "check": check}
                    summaries.append({**key, **summary})
                    endpoints.extend({**key, **row} for row in rows)
                    print(f"compare: {args.level} {mode} {corner} {check}: worst {summary['worst_flow_ps']:.1f} ps in the "
                          f"flow, {summary['worst_signoff_ps']:.1f} ps at sign-off; largest difference "
                          f"{summary['largest_ps']:+.1f} ps at {summary['largest_at']} ({summary['largest_pin_ps']:+.1f} ps "
                          f"away from output ports), median "
                          f"{summary['median_abs_ps']:.1f} ps over {summary['compared']} endpoints"
                          f"{', %d unmatched' % summary['unmatched'] if summary['unmatched'] else ''}", flush=True)
    except BadReport as error:
        print(f"compare: FAIL {error}", file=sys.stderr)
        return 1

    # Write the tables
    for path, rows in ((args.summary, summaries), (args.endpoints, endpoints)):
        if path is None:
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w", newline="") as handle:
            handle.write(f"# generated by scripts/compare_timing.py for {args.level}, worst {args.count} endpoints of each side\n")
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({name: text(value) for name, value in row.items()})
        print(f"compare: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
