#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import json
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import OWN_MODELS, ROOT, derive_cell_models, output_pins, plain, read_netlist, say  # noqa: E402

BENCH = [ROOT / "tb" / "caribou_bin_tb.sv", ROOT / "tests" / "xcheck" / "xcheck_tb.sv"]
FLOP = re.compile(r"^(DFFHQN|SDFH)")


def rtl_files():
    design = json.loads((ROOT / "designs" / "caribou_bin.json").read_text())
    return [ROOT / name for name in design["files"]]


def break_flop(netlist, level, port, copy):
    """Copy the netlist with the register behind PORT feeding itself, so it never leaves X."""
    modules = read_netlist(netlist, output_pins(None))
    module = modules[level]
    seen = set()
    nets = [port]
    flop = None
    while nets and flop is None:
        net = nets.pop(0)
        net = module.aliases.get(net, net)
        if net in seen or net not in module.drivers:
            continue
        seen.add(net)
        instance = module.drivers[net][0]
        cell, pins = module.instances[instance]
        if FLOP.match(cell):
            flop = instance
            break
        for pin, pin_nets in pins.items():
            if pin not in ("Y", "QN", "Q"):
                nets.extend(pin_nets)
    if flop is None:
        raise RuntimeError("no register drives %s" % port)

    text = Path(netlist).read_text()
    spelled = flop if re.fullmatch(r"\w+", flop) else "\\" + flop + " "
    found = re.search(r"^[ \t]*\S+[ \t]+" + re.escape(spelled) + r"\s*\(", text, re.M)
    if not found:
        raise RuntimeError("cannot find %s in %s" % (flop, netlist))
    start = found.start()
    end = text.find(";", start)
    statement = text[start:end]
    output = re.search(r"\.QN\(\s*(.*?)\s*\)", statement, re.S).group(1)
    changed = re.sub(r"\.D\(\s*.*?\s*\)", ".D(%s)" % output.replace("\\", "\\\\"), statement, count=1, flags=re.S)
    Path(copy).write_text(text[:start] + changed + text[end:])
    say("broken copy %s: %s takes its own QN as D" % (copy, flop))
    return flop


def main():
    parser = argparse.ArgumentParser(description="four-state run of the synthesized netlists, or others given; no control output may be unknown after reset")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and plusargs are added at its end")
    parser.add_argument("--source", choices=("netlist", "rtl"), default="netlist")
    parser.add_argument("--test", default="workload", help="testbench case that gives the traffic")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--break-port", help="make a copy of the top's netlist whose register behind this port never resets")
    parser.add_argument("--break-lane-port", help="the same in a copy of the lane's netlist")
    parser.add_argument("--work", help="run folder (default build/caribou_bin/xcheck/TEST)")
    parser.add_argument("--top-netlist", help="the top's netlist in place of the synthesized one, such as the ECO's final.v")
    parser.add_argument("--lane-netlist", help="the same for the lane's netlist")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    work = Path(args.work) if args.work else build / "caribou_bin" / ("xcheck" if args.source == "netlist" else "xcheck_rtl") / args.test
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Collect the design, as netlists or as RTL
    try:
        if args.source == "netlist":
            top = Path(args.top_netlist).resolve() if args.top_netlist else build / "caribou_bin" / "synth" / "caribou_bin.v"
            lane = Path(args.lane_netlist).resolve() if args.lane_netlist else build / "bin_lane" / "synth" / "bin_lane.v"
            for netlist in (top, lane):
                if not netlist.is_file():
                    raise RuntimeError("no netlist %s" % netlist)
                say("netlist %s (%s)" % (netlist, time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist.stat().st_mtime))))
            if args.break_port:
                broken = work / "caribou_bin.broken.v"
                break_flop(top, "caribou_bin", args.break_port, broken)
                top = broken
            if args.break_lane_port:
                broken = work / "bin_lane.broken.v"
                break_flop(lane, "bin_lane", args.break_lane_port, broken)
                lane = broken
            models = work / "cells.v"
            count = derive_cell_models([top, lane], models)
            say("%d kit cell types, models in %s" % (count, models))
            design = [models] + OWN_MODELS + [ROOT / "rtl" / "bin_pkg.sv", lane, top]
        else:
            if args.break_port or args.break_lane_port:
                raise RuntimeError("a broken copy needs the netlist")
            if args.top_netlist or args.lane_netlist:
                raise RuntimeError("a netlist was given for a run of the RTL")
            design = list(OWN_MODELS) + rtl_files()
        sources = design + BENCH
        for source in sources:
            if not Path(source).exists():
                raise RuntimeError("missing %s" % source)
        files = work / "files.f"
        files.write_text("".join("%s\n" % source for source in sources))
    except (OSError, KeyError, ValueError, AttributeError, RuntimeError) as error:
        say("XCHECK FAIL: %s" % error)
        return 1

    # Run the case, judging the control outputs in every cycle
    command = shlex.split(args.simulator) + ["-f", str(files), "+test=%s" % args.test, "+period_ns=0.714"]
    log = work / "simulation.log"
    say("running: %s" % " ".join(shlex.quote(part) for part in command))
    verdict = None
    bench = None
    start = time.time()
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        say("XCHECK FAIL: cannot start the simulator: %s" % error)
        return 1
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            text = line.strip()
            if "XCHECK" in text or "cycles checked" in text or "checking from" in text or text.startswith("checked"):
                say("  " + text)
            if "XCHECK PASS" in text or "XCHECK FAIL" in text:
                verdict = verdict if verdict and "FAIL" in verdict else text
            if text in ("BENCH PASS", "BENCH FAIL"):
                bench = text
        process.wait()
    watchdog.cancel()
    if time.time() - start >= args.timeout:
        say("XCHECK FAIL: simulation stopped after %d s, over the limit of %d s" % (time.time() - start, args.timeout))
        return 1
    seconds = time.time() - start
    say("simulation took %.0f s, %.0f s in all (log %s)" % (seconds, time.time() - started, log))

    if bench != "BENCH PASS":
        say("note: the testbench itself reported %s on this run, exit status %d" % (bench or "no verdict", process.returncode))
    if verdict is None:
        say("XCHECK FAIL: the run ended without a verdict (exit status %d)" % process.returncode)
        return 1
    if "FAIL" in verdict:
        say("x-check of the %s FAILED" % args.source)
        return 1
    say("x-check of the %s passed" % args.source)
    return 0


if __name__ == "__main__":
    sys.exit(main())
