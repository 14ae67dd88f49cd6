#!/usr/bin/env python3
"""Integration handoff of both levels"""

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

LEVELS = ("bin_lane", "caribou_bin")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
KITS = {"pre_eco": "kit", "post_eco": "kit_update"}
KIT_NAMES = {"pre_eco": "installed", "post_eco": "updated"}
REPORT_PATTERNS = ("**/*.rpt", "**/*.txt", "timing/*/*/effective.sdc")
CHUNK = 8 << 20


class Item:
    def __init__(self, path, source, level, phase, kind, **extra):
        self.path = path
        self.source = source
        self.level = level
        self.phase = phase
        self.kind = kind
        self.extra = extra
        self.sha256 = None
        self.size = None


class Handoff:
    def __init__(self, build, constraints):
        self.build = build
        self.constraints = constraints
        self.items = []
        self.problems = []
        self.notes = []
        self.reports = {}
        self.kits = {}

    def key(self, path):
        """The name by which the sign-off reports list a file"""
        try:
            return "build/" + path.relative_to(self.build).as_posix()
        except ValueError:
            return path.as_posix()

    def need(self, path, what):
        if path.is_file() and path.stat().st_size > 0:
            return True
        state = "empty" if path.is_file() else "missing"
        self.problem(f"{state}: {what}: {path}")
        return False

    def problem(self, text):
        if text not in self.problems:
            self.problems.append(text)

    def add(self, path, source, level, phase, kind, what, **extra):
        if self.need(source, what):
            self.items.append(Item(path, source, level, phase, kind, **extra))

    # The layouts and views of one level

    def plan_level(self, level):
        layout = self.build / level / "layout"
        eco = self.build / level / "eco"
        views = eco / "views"
        for phase, folder in (("pre_eco", layout), ("post_eco", eco)):
            for suffix, kind, what in ((".odb", "database", "database"), (".def", "database", "database as DEF"),
                                       (".gds", "gds", "GDS")):
                self.add(f"{level}/{phase}/{level}{suffix}", folder / f"final{suffix}", level, phase, kind,
                         f"{level} {phase} {what}", kit=KIT_NAMES[phase])
            self.check_kit(level, phase, folder / "final.sum")

        post = f"{level}/post_eco"
        self.add(f"{post}/{level}.lef", views / f"{level}.lef", level, "post_eco", "lef", f"{level} post_eco LEF",
                 kit="updated")
        for corner in CORNERS:
            self.add(f"{post}/{level}_{corner}.lib", views / f"{level}_{corner}.lib", level, "post_eco", "liberty",
                     f"{level} post_eco Liberty {corner}", kit="updated", corner=corner)
        self.add(f"{post}/{level}.v", eco / "final.v", level, "post_eco", "netlist", f"{level} post_eco netlist",
                 kit="updated")
        self.plan_spef(level, eco)
        for mode in MODES:
            self.add(f"{post}/constraints/{level}.{mode}.sdc", self.constraints / f"{level}.{mode}.sdc", level,
                     "post_eco", "sdc", f"{level} SDC {mode}", mode=mode)
        for shared in (f"{level}.common.sdc", "common.sdc"):
            self.add(f"{post}/constraints/{shared}", self.constraints / shared, level, "post_eco", "sdc",
                     f"{level} SDC, shared part {shared}")

        for phase, name in (("pre_eco", level), ("post_eco", f"{level}_eco")):
            self.plan_signoff(level, phase, self.build / "signoff" / name)

    # Take sign-off's SPEF of each corner, or else the ECO's one SPEF for all three
    def plan_spef(self, level, eco):
        parasitics = self.build / "signoff" / f"{level}_eco" / "parasitics"
        found = [corner for corner in CORNERS if (parasitics / f"{corner}.spef").is_file()]
        if found and len(found) < len(CORNERS):
            missing = ", ".join(corner for corner in CORNERS if corner not in found)
            self.problem(f"missing: {level} post_eco SPEF {missing} beside the others in {parasitics}")
            return
        for corner in CORNERS:
            source = parasitics / f"{corner}.spef" if found else eco / "final.spef"
            stands = (f"sign-off's extraction at {corner}" if found else
                      "the ECO's one extraction with the updated rules, taken for SS, TT and FF alike")
            self.add(f"{level}/post_eco/{level}_{corner}.spef", source, level, "post_eco", "spef",
                     f"{level} post_eco SPEF {corner}", kit="updated", corner=corner, stands_for=stands)
        if found:
            self.notes.append(f"{level}: each corner's SPEF is sign-off's extraction for that corner, "
                              f"from {parasitics}")
        else:
            self.notes.append(f"{level}: sign-off's folder holds no SPEF, so every corner's SPEF is the ECO's one "
                              f"extraction ({eco / 'final.spef'}) with the updated rules, which serve SS, TT and FF "
                              f"alike")

    def plan_signoff(self, level, phase, folder):
        report = folder / "report.json"
        target = f"{level}/signoff/{phase}"
        if not self.need(report, f"{level} {phase} sign-off report"):
            return
        try:
            data = json.loads(report.read_text())
            verdict = data["verdict"]
            summary = {"folder": str(folder), "name": data.get("name"), "version": data.get("version"),
                       "verdict": verdict, "release": data.get("release"), "not_run": data.get("not_run", []),
                       "inputs": data["inputs"]}
        except (OSError, ValueError, KeyError, TypeError) as error:
            self.problem(f"unreadable: {level} {phase} sign-off report {report}: {error}")
            return
        if verdict != "PASS":
            self.problem(f"not passed: {level} {phase} sign-off verdict {verdict} in {report}")
        if data.get("top") != level:
            self.problem(f"wrong level: {report} is a sign-off of {data.get('top')}, not {level}")
        self.reports[(level, phase)] = summary
        self.items.append(Item(f"{target}/report.json", report, level, phase, "signoff"))

        for mode in MODES:
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    self.need(folder / "timing" / mode / corner / f"{check}.rpt",
                              f"{level} {phase} sign-off {check} report {mode} {corner}")
        found = sorted({path for pattern in REPORT_PATTERNS for path in folder.glob(pattern) if path.is_file()})
        for path in found:
            relative = path.relative_to(folder).as_posix()
            self.items.append(Item(f"{target}/{relative}", path, level, phase, "signoff"))

    # Each database's stage record names the kit manifest that it was built from
    def check_kit(self, level, phase, record):
        kit = self.build / KITS[phase]
        manifest = kit / "manifest.json"
        found = [self.need(record, f"{level} {phase} stage record"), self.need(manifest, f"{KITS[phase]} manifest")]
        if not all(found):
            return
        expected = digest(manifest)
        try:
            data = json.loads(manifest.read_text())
        except ValueError as error:
            self.problem(f"unreadable: {manifest}: {error}")
            return
        pattern = re.compile(rf"^([0-9a-f]{{64}})\s+(?:.*/)?{KITS[phase]}/manifest\.json$")
        named = [match.group(1) for match in map(pattern.match, record.read_text().splitlines()) if match]
        if not named:
            self.problem(f"no kit: {record} names no {KITS[phase]}/manifest.json")
        elif named[0] != expected:
            self.problem(f"other kit: {record} was built from {KITS[phase]} {named[0][:12]}, "
                         f"but {manifest} is {expected[:12]}")
        if KIT_NAMES[phase] not in self.kits:
            self.kits[KIT_NAMES[phase]] = {
                "folder": self.key(kit),
                "manifest_sha256": expected,
                "platform": data.get("platform"),
                "corners": data.get("corners"),
                "sources": sorted({Path(entry["source"]).name for entry in data.get("files", {}).values()
                                   if entry.get("source", "").startswith("/")}),
                "updates": [{key: value for key, value in update.items() if key != "banned"}
                            | {"banned_cells": len(update.get("banned", []))}
                            for update in data.get("updates", [])],
            }

    # The handed-off files must be the ones that sign-off read

    def check_inputs(self):
        by_key = {(item.phase, self.key(item.source)): item for item in self.items if item.kind != "signoff"}
        for (level, phase), summary in sorted(self.reports.items()):
            inputs = summary["inputs"]
            for suffix in (".def", ".gds"):
                item = next((item for item in self.items if item.path == f"{level}/{phase}/{level}{suffix}"), None)
                if item is not None and self.key(item.source) not in inputs:
                    self.problem(f"not signed off: {level} {phase} sign-off did not read {self.key(item.source)}")
            for name, expected in sorted(inputs.items()):
                item = by_key.get((phase, name))
                if item is not None and item.sha256 != expected:
                    self.problem(f"differs: {item.source} is {item.sha256[:12]}, but {level} {phase} "
                                 f"sign-off read {name} as {expected[:12]}")


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        while block := stream.read(CHUNK):
            hasher.update(block)
    return hasher.hexdigest()


def copy(item, staging):
    target = staging / item.path
    target.parent.mkdir(parents=True, exist_ok=True)
    hasher = hashlib.sha256()
    with item.source.open("rb") as source, target.open("wb") as sink:
        while block := source.read(CHUNK):
            hasher.update(block)
            sink.write(block)
    return hasher.hexdigest()


# Remove an earlier handoff too, since it no longer stands for this build
def fail(handoff, out):
    for problem in handoff.problems:
        print(f"handoff: {problem}")
    if out.exists():
        shutil.rmtree(out)
        print(f"handoff: removed the earlier {out}")
    count = len(handoff.problems)
    print(f"handoff: FAILED: {count} problem{'s' if count > 1 else ''}, nothing written")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Collect both levels' layouts, views and sign-off reports for the "
                                                 "chip team, with a manifest of sha256 sums.")
    parser.add_argument("--build", type=Path, required=True, help="the build folder")
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--out", type=Path, required=True, help="the handoff folder, replaced on success")
    parser.add_argument("--level", action="append", choices=LEVELS, help="one level; both by default")
    args = parser.parse_args()
    levels = args.level or list(LEVELS)

    handoff = Handoff(args.build, args.constraints)
    for level in levels:
        before = (len(handoff.items), len(handoff.problems))
        handoff.plan_level(level)
        print(f"handoff: {level}: {len(handoff.items) - before[0]} files found, "
              f"{len(handoff.problems) - before[1]} missing or wrong", flush=True)

    # Hash what was found, so that every problem is reported in one run
    total = sum(item.source.stat().st_size for item in handoff.items)
    print(f"handoff: hashing {len(handoff.items)} files, {total / 1e9:.2f} GB", flush=True)
    for item in handoff.items:
        item.sha256 = digest(item.source)
        item.size = item.source.stat().st_size
        if item.kind != "signoff" or item.path.endswith("report.json"):
            print(f"handoff:   {item.path} {item.sha256[:12]} ({item.size / 1e6:.1f} MB)", flush=True)
    handoff.check_inputs()
    if handoff.problems:
        return fail(handoff, args.out)

    staging = args.out.with_name(args.out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    print(f"handoff: copying into {staging}", flush=True)
    for item in handoff.items:
        if copy(item, staging) != item.sha256:
            handoff.problem(f"changed: {item.source} changed while it was copied")
    if handoff.problems:
        shutil.rmtree(staging)
        return fail(handoff, args.out)

    manifest = {
        "design": "caribou_bin",
        "levels": levels,
        "kits": handoff.kits,
        "signoff": {f"{level}/{phase}": {key: value for key, value in summary.items() if key != "inputs"}
                    for (level, phase), summary in sorted(handoff.reports.items())},
        "notes": handoff.notes + [
            "The SDC files source the sign-off helper /opt/signoff/sdc.tcl for the mean clock arrival that the port "
            "budgets count from. Each sign-off folder holds the SDC as sign-off resolved it for every mode and "
            "corner, in timing/<mode>/<corner>/effective.sdc.",
        ],
        "items": [{"path": item.path, "source": str(item.source), "sha256": item.sha256, "bytes": item.size,
                   "level": item.level, "phase": item.phase, "kind": item.kind} | item.extra
                  for item in handoff.items],
    }
    (staging / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    (staging / "SHA256SUMS").write_text("".join(f"{item.sha256}  {item.path}\n" for item in handoff.items))
    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)
    for (level, phase), summary in sorted(handoff.reports.items()):
        print(f"handoff: {level} {phase}: sign-off {summary['verdict']} ({summary['folder']})")
    print(f"handoff: wrote {args.out} with {len(handoff.items)} files and manifest.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
