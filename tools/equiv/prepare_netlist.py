#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import re
import sys
from pathlib import Path


def split_module(text, top):
    start = re.search(rf"^module {re.escape(top)}\s*\(", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"prepare_netlist: no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise SystemExit(f"prepare_netlist: module {top} has no end")
    return text[:start.start()], text[start.start():end], text[end:]


def remove_ports(module, ports):
    header_end = module.index(");") + 2
    header, body = module[:header_end], module[header_end:]
    names = re.search(r"\((.*)\);", header, re.DOTALL).group(1)
    kept = [name.strip() for name in names.split(",") if name.strip() not in ports]
    missing = set(ports) - {name.strip() for name in names.split(",")}
    if missing:
        raise SystemExit(f"prepare_netlist: no port {' '.join(sorted(missing))}")
    header = header[:header.index("(") + 1] + ",\n    ".join(kept) + ");"

    # Keep each removed output as a plain wire, so that its drivers stay connected
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.MULTILINE)
        if not count:
            raise SystemExit(f"prepare_netlist: {port} is no output")
    return header + body


def drop_unconnected(module):
    # Fill, tap and decap cells have no signal pins and some have no Liberty model
    lines = module.split("\n")
    kept = [line for line in lines if not re.fullmatch(r"\s*[A-Za-z_][\w$]*\s+\S+\s*\(\s*\)\s*;\s*", line)]
    return "\n".join(kept), len(lines) - len(kept)


def break_driver(module, port):
    # Turn the buffer that drives the output into an inverter, or the inverter into a buffer
    pattern = re.compile(rf"^(\s*)(BUF|INV)(x\w+)(\s+\S+\s*\([^;]*\.Y\(\s*{re.escape(port)}\s*\)\s*\)\s*;)",
                         re.MULTILINE)
    found = pattern.search(module)
    if not found:
        raise SystemExit(f"prepare_netlist: no buffer or inverter drives {port}")
    other = "INV" if found.group(2) == "BUF" else "BUF"
    changed = f"{found.group(1)}{other}{found.group(3)}{found.group(4)}"
    print(f"prepare_netlist: {found.group(2)}{found.group(3)} before {port} is now {other}{found.group(3)}")
    return module[:found.start()] + changed + module[found.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for the equivalence check.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[], help="output to turn into a wire")
    parser.add_argument("--break-driver", metavar="PORT", help="invert the buffer before this output")
    args = parser.parse_args()

    source = Path(args.netlist)
    if not source.is_file():
        raise SystemExit(f"prepare_netlist: missing {source}")
    before, module, after = split_module(source.read_text(), args.top)

    module, dropped = drop_unconnected(module)
    if args.remove_port:
        module = remove_ports(module, args.remove_port)
    if args.break_driver:
        module = break_driver(module, args.break_driver)

    Path(args.out).write_text(before + module + after)
    print(f"prepare_netlist: {args.top} from {source}, {dropped} unconnected cells dropped, "
          f"ports removed: {' '.join(args.remove_port) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
