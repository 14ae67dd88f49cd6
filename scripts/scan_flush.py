#!/usr/bin/env python3
# Scan chain flush

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("bin_lane", "caribou_bin")
LANE_COUNT = 4
LANE_CHAINS = 10
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
OWN_MODELS = [ROOT / "models" / "fakeregfile_128x64.sv", ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"]

CELL_NAME = re.compile(r"^\s*(\\?[A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL))\s", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SRAM_MACRO = "fakeregfile_128x64"
SRAM_COLLISION = re.compile(r"fakeregfile_128x64 \S+: row \d+ (read|written) [0-9.]+ ns after its (write|read)")
SRAM_SUMMARY = re.compile(r"^sram: (\d+) macros watched, (\d+) accessed in shift, in (\d+) clock cycles")


def say(text):
    print(text, flush=True)


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms" / "asap7"


def plain(name):
    # Compare names without Verilog escapes, as the database and the netlist spell them differently
    return name.strip().lstrip("\\").replace("\\", "").strip()


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}


def split_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [plain(part) for part in text[1:-1].split(",") if part.strip()]
    return [plain(text)] if text else []


def parse_connections(text):
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        index = open_paren
        while index < len(text):
            char = text[index]
            if char == "\\":
                # Skip an escaped name whole, since it may hold brackets
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = split_nets(text[open_paren + 1:index])
        position = index + 1
    return pins


def read_netlist(path, output_pins_of):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)endmodule", text, re.S):
        module = Module(plain(match.group(1)))
        body = match.group(2)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in declaration.group(5).split(","):
                    width = None
                    if declaration.group(2):
                        width = (int(declaration.group(3)), int(declaration.group(4)))
                    module.ports[plain(name)] = (declaration.group(1), width)
                continue
            if keyword in ("wire", "reg", "supply0", "supply1"):
                continue
            if keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.aliases[plain(left)] = plain(right)
                continue
            head = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not head:
                continue
            cell, instance = plain(head.group(1)), plain(head.group(2))
            pins = parse_connections(head.group(3))
            module.instances[instance] = (cell, pins)
            outputs = output_pins_of(cell)
            for pin, nets in pins.items():
                if pin in outputs:
                    for offset, net in enumerate(nets):
                        module.drivers[net] = (instance, pin, len(nets) - 1 - offset)
        modules[module.name] = module
    return modules


def output_pins(lane_module):
    def pins_of(cell):
        if cell == "bin_lane" and lane_module is not None:
            return {name for name, (direction, _) in lane_module.ports.items() if direction == "output"}
        if cell == "fakeregfile_128x64":
            return {"rdata_out"}
        return OUTPUT_PINS
    return pins_of


def bus_net(pins, pin, bit, width):
    nets = pins.get(pin, [])
    if not nets:
        return None
    msb = width[0] if width else len(nets) - 1
    return nets[msb - bit] if 0 <= msb - bit < len(nets) else None


def trace_chain(module, bit, lane_width):
    """Walk from scan_out[bit] back to a scan_in port; list flops, lanes and inverters."""
    net = "scan_out[%d]" % bit
    own_flops = []
    lanes = []
    inverters = 0
    for _ in range(200000):
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return {"from_bit": int(port.group(1)), "flops": own_flops[::-1], "lanes": lanes[::-1],
                    "inverters": inverters}
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in module.drivers:
            raise RuntimeError("scan_out[%d]: net %s has no driver" % (bit, net))
        instance, pin, pin_bit = module.drivers[net]
        cell, pins = module.instances[instance]
        if PASS_THROUGH.match(cell):
            net = pins["A"][0]
        elif INVERTER.match(cell):
            inverters += 1
            net = pins["A"][0]
        elif SCAN_FLOP.match(cell) and pin == "QN":
            own_flops.append(instance)
            net = pins["SI"][0]
        elif cell == "bin_lane" and pin == "scan_out":
            lanes.append((instance, pin_bit))
            net = bus_net(pins, "scan_in", pin_bit, lane_width)
            if net is None:
                raise RuntimeError("%s scan_in[%d] is not connected" % (instance, pin_bit))
        else:
            raise RuntimeError("scan_out[%d]: %s (%s) pin %s drives the chain" % (bit, instance, cell, pin))
    raise RuntimeError("scan_out[%d]: the chain does not end" % bit)


def traced(problems, module, bit, lane_width):
    try:
        return trace_chain(module, bit, lane_width)
    except (KeyError, IndexError, RuntimeError) as error:
        problems.append("%s: %s" % (module.name, error))
        return None


# A copy without the SRAM gating

def scan_enable_inversions(module, net):
    """Count the inverters from the scan_en port to net, or None when net is not on its tree."""
    inversions = 0
    for _ in range(1000):
        if net == "scan_en":
            return inversions
        if net in module.aliases:
            net = module.aliases[net]
            continue
        if net not in module.drivers:
            return None
        instance, _, _ = module.drivers[net]
        cell, pins = module.instances[instance]
        if INVERTER.match(cell):
            inversions += 1
        elif not PASS_THROUGH.match(cell):
            return None
        net = pins["A"][0]
    return None


def scan_enable_ties(module, output_pins_of):
    """Find every gate input that brings scan_en into the fan-in of an SRAM enable."""
    ties = {}
    for name, (cell, pins) in sorted(module.instances.items()):
        if cell != SRAM_MACRO:
            continue
        for enable in ("wen_in", "ren_in"):
            found = 0
            pending = list(pins.get(enable, []))
            seen = set()
            while pending:
                net = pending.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in module.aliases:
                    pending.append(module.aliases[net])
                    continue
                if net not in module.drivers:
                    continue
                instance, _, _ = module.drivers[net]
                driver, driver_pins = module.instances[instance]
                if driver in (SRAM_MACRO, "bin_lane") or SEQUENTIAL.match(driver):
                    continue
                for pin, nets in driver_pins.items():
                    if pin in output_pins_of(driver) or len(nets) != 1:
                        continue
                    inversions = scan_enable_inversions(module, nets[0])
                    if inversions is None:
                        pending.append(nets[0])
                    else:
                        ties[(instance, pin)] = "1'b1" if inversions % 2 else "1'b0"
                        found += 1
            if not found:
                raise RuntimeError("%s %s: no scan_en in its fan-in, so there is no gating to undo" % (name, enable))
    return ties


def write_ungated(netlist, module, output_pins_of, work):
    """Copy the netlist with scan_en tied to its functional value before every SRAM enable."""
    ties = scan_enable_ties(module, output_pins_of)
    text = netlist.read_text()
    for (instance, pin), value in sorted(ties.items()):
        head = re.search(r"^\s*\S+\s+\\?%s\s*\(" % re.escape(instance), text, re.M)
        if not head:
            raise RuntimeError("%s: instance %s not found in the text" % (netlist, instance))
        end = text.index(";", head.end())
        statement, count = re.subn(r"\.%s\s*\((?:\\\S+\s+|[^()\\])*\)" % re.escape(pin), ".%s(%s)" % (pin, value),
                                   text[head.start():end])
        if count != 1:
            raise RuntimeError("%s: pin %s of %s not found in the text" % (netlist, pin, instance))
        text = text[:head.start()] + statement + text[end:]
    copy = work / ("ungated_" + netlist.name)
    copy.write_text("// Copy of %s with scan_en tied off before the SRAM enables, by scripts/scan_flush.py\n%s"
                    % (netlist, text))
    say("ungated: %d gate inputs on the scan_en tree of %s tied to their functional value, in %s"
        % (len(ties), module.name, copy))
    return copy


# Inputs

def newer(path, than):
    return path.exists() and (not than.exists() or path.stat().st_mtime > than.stat().st_mtime)


def netlist_of(level, build, scratch):
    layout = build / level / "layout"
    final = layout / "final.v"
    placed = layout / "4_3_place.odb"
    placed_def = layout / "4_3_place.def"
    if newer(final, placed):
        return final, final
    if not placed_def.exists():
        raise RuntimeError("no netlist for %s: neither %s nor %s" % (level, final, placed_def))

    # Write the placed netlist from the DEF, which OpenROAD reads where it can't read the database
    written = scratch / ("%s_4_3_place.v" % level)
    if newer(written, placed_def):
        return written, placed_def
    scratch.mkdir(parents=True, exist_ok=True)
    lefs = (build / "kit" / "lefs").read_text().split()
    if level == "caribou_bin":
        lefs.append(str(build / "bin_lane" / "views" / "bin_lane.lef"))
    script = scratch / ("%s_write_verilog.tcl" % level)
    script.write_text("".join("read_lef %s\n" % lef for lef in lefs)
                      + "read_def %s\nwrite_verilog %s\n" % (placed_def, written))
    say("writing %s from %s" % (written, placed_def))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not written.exists():
        raise RuntimeError("openroad could not write %s:\n%s" % (written, result.stdout[-2000:] + result.stderr[-2000:]))
    return written, placed_def


def given_netlist(name, role):
    netlist = Path(name).resolve()
    if not netlist.is_file():
        raise RuntimeError("no %s netlist %s" % (role, netlist))
    return netlist, netlist


def check_current(level, build, source):
    # Refuse a description stitched after the netlist was written, which means layout is running
    description = build / level / "layout" / "scan_chains.json"
    if description.exists() and description.stat().st_mtime > source.stat().st_mtime:
        raise RuntimeError("%s is newer than %s: the layout of %s is being rebuilt, run again when it is done"
                           % (description, source, level))


def load_chains(path, override):
    description = json.loads(Path(path).read_text())
    chains = {chain["bit"]: dict(chain) for chain in description["chains"]}
    if override:
        for change in json.loads(Path(override).read_text())["chains"]:
            chain = chains[change["bit"]]
            chain["length"] += change.get("length_offset", 0)
            say("description changed: chain %d now %d flops long" % (change["bit"], chain["length"]))
    return description, chains


def derive_cell_models(netlists, path):
    """Write the kit's RVT models once for each flavour that the netlists use."""
    wanted = set()
    for netlist in netlists:
        wanted.update(plain(name) for name in CELL_NAME.findall(Path(netlist).read_text()))
    own = {"ICGx1_ASAP7_75t_R"}
    sources = sorted((kit_dir() / "verilog" / "stdcell").glob("asap7sc7p5t_*.v"))
    sources.append(kit_dir() / "verilog" / "stdcell" / "empty.v")
    units = {}
    primitives = {}
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end(module|primitive)\b", text, re.M | re.S):
            table = units if match.group(1) == "module" else primitives
            table.setdefault(match.group(2), match.group(0))
    lines = ["// Cell models derived from the kit's RVT models by scripts/scan_flush.py; not committed",
             "`timescale 1ns/10ps", "`celldefine"]
    lines.extend(primitives.values())
    missing = []
    for name in sorted(wanted - own):
        base = re.sub(r"_(L|SL)$", "_R", name)
        if base not in units:
            missing.append(name)
            continue
        lines.append(re.sub(r"^module\s+\w+", "module " + name, units[base], count=1))
    lines.append("`endcelldefine")
    if missing:
        raise RuntimeError("no kit model for %s" % " ".join(missing))
    Path(path).write_text("\n".join(lines) + "\n")
    return len(wanted)


# Simulation

def run_simulation(command, work, timeout, srams):
    log = work / "simulation.log"
    say("running: %s" % " ".join(shlex.quote(part) for part in command))
    start = time.time()
    verdict = None
    try:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        say("cannot start the simulator: %s" % error)
        return False, 0.0

    # Kill a silent hang too, not only one that keeps printing
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    collisions = []
    other_errors = []
    sram_summary = None
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("chain", "core_clk", "raster_clk", "SCAN FLUSH", "ERROR chain", "SRAM ACCESS", "sram")):
                say("  " + line.rstrip())
            if line.startswith("SCAN FLUSH"):
                verdict = line.strip()
            elif SRAM_SUMMARY.match(line):
                sram_summary = [int(number) for number in SRAM_SUMMARY.match(line).groups()]
            elif SRAM_COLLISION.search(line):
                collisions.append(line.strip())
            elif re.search(r"\berror\b|\bfatal\b", line, re.I) and not line.startswith("ERROR chain"):
                other_errors.append(line.strip())
        process.wait()
    watchdog.cancel()
    seconds = time.time() - start
    if seconds >= timeout:
        say("simulation stopped after %d s, over the limit of %d s" % (seconds, timeout))
        return False, seconds

    for line in other_errors[:10]:
        say("  " + line)
    if process.returncode != 0:
        say("simulator exited with status %d (log %s)" % (process.returncode, log))

    # Every macro must have reported to the testbench, and none may see an enable in shift
    if sram_summary is None:
        say("the simulation printed no SRAM summary, so SRAM access in shift was not judged")
        return False, seconds
    watched, accessed, cycles = sram_summary
    if watched != srams:
        say("%d SRAM macros watched, but the netlists hold %d" % (watched, srams))
        return False, seconds
    if accessed:
        say("SRAM access in shift: %d of %d macros, in %d clock cycles" % (accessed, watched, cycles))
    if collisions:
        say("the SRAM model also reported %d read and write collisions, such as" % len(collisions))
        for line in collisions[:4]:
            say("  " + line)
    return verdict == "SCAN FLUSH PASS" and process.returncode == 0 and accessed == 0, seconds


def main():
    parser = argparse.ArgumentParser(description="shift patterns through every scan chain of a level's netlist")
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--simulator", required=True,
                        help="simulator command; the file list and plusargs are added at its end")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--override", help="JSON that changes chain lengths of the level's description")
    parser.add_argument("--lane-override", help="the same for the lane's chains in a top run")
    parser.add_argument("--work", help="run folder (default build/LEVEL/scan_flush)")
    parser.add_argument("--ungate-srams", action="store_true",
                        help="simulate copies of the netlists with scan_en tied off before every SRAM enable")
    parser.add_argument("--lane-netlist", help="the lane's netlist in place of its layout's, such as the ECO's final.v")
    parser.add_argument("--top-netlist", help="the same for the top's netlist")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    work = Path(args.work) if args.work else build / args.level / "scan_flush"
    work.mkdir(parents=True, exist_ok=True)
    scratch = build / "scratch" / "ownchecks"
    started = time.time()
    problems = []

    try:
        # Find the netlists and chain descriptions
        if args.top_netlist and args.level != "caribou_bin":
            raise RuntimeError("--top-netlist is for the top's run")
        if args.lane_netlist:
            lane_netlist, lane_source = given_netlist(args.lane_netlist, "lane")
        else:
            lane_netlist, lane_source = netlist_of("bin_lane", build, scratch)
        check_current("bin_lane", build, lane_source)
        _, lane_chains = load_chains(build / "bin_lane" / "layout" / "scan_chains.json",
                                                    args.override if args.level == "bin_lane" else args.lane_override)
        netlists = [lane_netlist]
        if args.level == "caribou_bin":
            if args.top_netlist:
                top_netlist, top_source = given_netlist(args.top_netlist, "top")
            else:
                top_netlist, top_source = netlist_of("caribou_bin", build, scratch)
            check_current("caribou_bin", build, top_source)
            top_description, top_chains = load_chains(build / "caribou_bin" / "layout" / "scan_chains.json", args.override)
            netlists.insert(0, top_netlist)
        for netlist in netlists:
            say("netlist %s (%s)" % (netlist, time.strftime("%Y-%m-%d %H:%M", time.localtime(netlist.stat().st_mtime))))

        # Trace the lane's chains in its own netlist
        lane_modules = read_netlist(lane_netlist, output_pins(None))
        lane_module = lane_modules["bin_lane"]
        lane_width = lane_module.ports["scan_in"][1]
        srams = sum(cell == SRAM_MACRO for cell, _ in lane_module.instances.values())
        lane_traces = {}
        for bit in sorted(lane_chains):
            trace = traced(problems, lane_module, bit, None)
            if trace is None:
                continue
            lane_traces[bit] = trace
            described = [plain(name) for name in lane_chains[bit].get("flops", [])]
            if trace["from_bit"] != bit:
                problems.append("lane chain %d starts at scan_in[%d]" % (bit, trace["from_bit"]))
            if described and trace["flops"] != described:
                problems.append("lane chain %d: the netlist holds %d flops in another order than the description's %d"
                                % (bit, len(trace["flops"]), len(described)))

        # Expected length and polarity of each chain at the ports
        rows = []
        if args.level == "bin_lane":
            for bit in sorted(lane_traces):
                chain = lane_chains[bit]
                trace = lane_traces[bit]
                rows.append((bit, chain["clock"], chain["length"], (chain["length"] + trace["inverters"]) % 2,
                             "%d flops, %d inverters" % (chain["length"], trace["inverters"])))
        else:
            top_modules = read_netlist(top_netlist, output_pins(lane_module))
            top_module = top_modules["caribou_bin"]
            lanes = sum(cell == "bin_lane" for cell, _ in top_module.instances.values())
            srams = lanes * srams + sum(cell == SRAM_MACRO for cell, _ in top_module.instances.values())
            described_stages = {plain(name) for name in top_description.get("pipeline_stages", [])}
            for lane in range(LANE_COUNT):
                for lane_bit in range(LANE_CHAINS):
                    bit = lane * LANE_CHAINS + lane_bit
                    trace = traced(problems, top_module, bit, lane_width)
                    if trace is None or lane_bit not in lane_traces:
                        continue
                    # Every top flop on a lane's path is a pipeline stage of that chain
                    stages = trace["flops"]
                    if trace["lanes"] != [("u_lane%d" % lane, lane_bit)]:
                        problems.append("scan_out[%d] passes %s, not u_lane%d chain %d" % (bit, trace["lanes"], lane, lane_bit))
                    if "pipeline_stages" in top_description and not set(stages) <= described_stages:
                        problems.append("scan_out[%d] passes top flops that the description lists as no pipeline stage: %s"
                                        % (bit, " ".join(sorted(set(stages) - described_stages))))
                    if trace["from_bit"] != bit:
                        problems.append("scan_out[%d] comes from scan_in[%d]" % (bit, trace["from_bit"]))
                    chain = lane_chains[lane_bit]
                    length = chain["length"] + len(stages)
                    inverters = trace["inverters"] + lane_traces[lane_bit]["inverters"]
                    rows.append((bit, chain["clock"], length, (length + inverters) % 2,
                                 "u_lane%d chain %d: %d flops, %d pipeline stages, %d inverters"
                                 % (lane, lane_bit, chain["length"], len(stages), inverters)))
            for bit in sorted(top_chains):
                chain = top_chains[bit]
                trace = traced(problems, top_module, bit, lane_width)
                if trace is None:
                    continue
                described = [plain(name) for name in chain.get("flops", [])]
                if trace["from_bit"] != bit:
                    problems.append("top chain %d starts at scan_in[%d]" % (bit, trace["from_bit"]))
                if described and trace["flops"] != described:
                    problems.append("top chain %d: the netlist holds %d flops in another order than the description's %d"
                                    % (bit, len(trace["flops"]), len(described)))
                rows.append((bit, chain["clock"], chain["length"], (chain["length"] + trace["inverters"]) % 2,
                             "%d flops, %d inverters" % (chain["length"], trace["inverters"])))

        for problem in problems:
            say("trace: " + problem)
        if srams == 0:
            raise RuntimeError("no %s in the netlists, so SRAM access in shift can't be judged" % SRAM_MACRO)
        say("%d SRAM macros in the netlists, each watched for its enables in shift" % srams)

        # Undo the SRAM gating in copies of the netlists
        if args.ungate_srams:
            parsed = {lane_netlist: (lane_module, output_pins(None))}
            if args.level == "caribou_bin":
                parsed[top_netlist] = (top_module, output_pins(lane_module))
            netlists = [write_ungated(netlist, *parsed[netlist], work) for netlist in netlists]

        # Write the chain table, cell models and file list
        table = work / "chains.hex"
        with open(table, "w") as handle:
            for index, (bit, clock, length, invert, _) in enumerate(rows):
                word = (bit << 56) | ((1 if clock == "raster_clk" else 0) << 48) | (invert << 40) | (index << 32) | length
                handle.write("%016x\n" % word)
        for bit, clock, length, invert, note in rows:
            say("chain %2d %-10s %5d shifts, %s out: %s" % (bit, clock, length, "inverted" if invert else "true", note))
        models = work / "cells.v"
        count = derive_cell_models(netlists, models)
        say("%d kit cell types, models in %s" % (count, models))
        files = work / "files.f"
        sources = [models] + OWN_MODELS + netlists + [BENCH]
        for source in sources:
            if not Path(source).exists():
                raise RuntimeError("missing %s" % source)
        files.write_text("".join("%s\n" % source for source in sources))
    except (OSError, KeyError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        say("SCAN FLUSH FAIL: %s" % error)
        return 1

    # Shift
    command = shlex.split(args.simulator)
    if args.level == "caribou_bin":
        command.append("+define+SCAN_FLUSH_TOP")
    command.append("+define+SRAM_SHIFT_WATCH=scan_flush_tb")
    command += ["-f", str(files), "+chains=%s" % table, "+chain_count=%d" % len(rows)]
    passed, seconds = run_simulation(command, work, args.timeout, srams)
    say("simulation took %.0f s, %.0f s in all" % (seconds, time.time() - started))
    if problems:
        say("%d differences between the netlist and the chain descriptions" % len(problems))
    if passed and not problems:
        say("scan flush of %s passed: %d chains" % (args.level, len(rows)))
        return 0
    say("scan flush of %s FAILED" % args.level)
    return 1


if __name__ == "__main__":
    sys.exit(main())
