#!/usr/bin/env python3
"""Flat timing of the top and every tile instance, one sta session for each mode and corner."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LINKED = re.compile(r"^linked cells (\d+) tiles (\d+)$")
CLOCKS = re.compile(r"^clocks (propagated|ideal)$")
RELEASED = re.compile(r"^test enable released at (\d+) clock gates$")
FINDING = re.compile(r"^(unlinked|unannotated|unloaded|unconstrained|bounded) (.+)$")
SLACK = re.compile(r"^worst slack (max|min) (-?[\d.]+)$")
TNS = re.compile(r"^tns (max|min) (-?[\d.]+)$")
SECTION = re.compile(r"^=== (summary|boundary max|boundary min|worst|end)$")
NETWORK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay \((ideal|propagated)\)$")
PATH_SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
EDGE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)$")
PIN = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)")
CRPR = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism$")
EXTERNAL = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^]\s+)?(input|output) external delay$")


SESSIONS = []


def fail(message):
    for process in SESSIONS:
        if process.poll() is None:
            process.kill()
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


def require(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return path


def parse_paths(lines, label):
    paths = []
    current = None
    for line in lines:
        if line.startswith("Startpoint: "):
            current = {"start": line.split(None, 1)[1], "network": [], "port": False, "edges": [], "clock_pins": {}}
            paths.append(current)
        elif current is None:
            if line.strip() and line.strip() != "No paths found.":
                raise ValueError(f"{label}: cannot parse: {line}")
        elif line.startswith("Endpoint: "):
            current["end"] = line.split(None, 1)[1]
        elif line.startswith("Path Type: "):
            current["type"] = line.split()[2]
        else:
            match = NETWORK.match(line)
            if match:
                current["network"].append(float(match.group(1)))
            if EXTERNAL.match(line):
                current["port"] = True
            # with the clock paths expanded, a register's clock pin is the first line of its instance
            match = EDGE.match(line)
            if match:
                current["edges"].append(float(match.group(2)))
            match = PIN.match(line)
            if match and current["edges"] and "end" in current:
                phase = len(current["edges"])
                for side in ("start", "end"):
                    instance = current[side].split()[0]
                    key = (side, phase)
                    if match.group(3).startswith(instance + "/") and key not in current["clock_pins"]:
                        current["clock_pins"][key] = float(match.group(2)) - current["edges"][-1]
            match = CRPR.match(line)
            if match:
                current["crpr"] = float(match.group(1))
            match = PATH_SLACK.match(line)
            if match:
                current["slack"] = float(match.group(1))
    # A port's delay counts from a reference register, whose clock path is listed in full, so a
    # path from or to a port has no clock network line on that side and no skew across a tile.
    for path in paths:
        if "end" not in path or "slack" not in path:
            raise ValueError(f"{label}: incomplete path from {path['start']}")
        if path["port"]:
            path["skew"] = None
        elif len(path["network"]) == 2:
            path["skew"] = path["network"][1] - path["network"][0]
        elif ("start", 1) in path["clock_pins"] and ("end", 2) in path["clock_pins"]:
            path["skew"] = path["clock_pins"][("end", 2)] - path["clock_pins"][("start", 1)]
        else:
            raise ValueError(f"{label}: no launch and capture clock in the path from {path['start']}")
        # The common part of the launch and capture clock paths cannot be early and late at once. The
        # report gives its credit as a signed step of the required time, which moves with the capture
        # clock, so the step counts in the skew.
        if path["skew"] is not None:
            if "crpr" not in path:
                raise ValueError(f"{label}: no reconvergence line in the path from {path['start']}")
            path["skew"] += path["crpr"]
    return paths


def judge(text, label, tiles):
    result = {"findings": {}, "paths": {}}
    section = None
    sections = {}
    for line in text.splitlines():
        match = SECTION.match(line)
        if match:
            section = match.group(1)
            sections[section] = []
            continue
        if section is not None:
            sections[section].append(line)
            continue
        match = LINKED.match(line)
        if match:
            result["cells"] = int(match.group(1))
            result["tiles"] = int(match.group(2))
            continue
        match = CLOCKS.match(line)
        if match:
            result["clocks"] = match.group(1)
            continue
        match = RELEASED.match(line)
        if match:
            result["released"] = int(match.group(1))
            continue
        if line == "derate off":
            result["nominal"] = True
            continue
        match = FINDING.match(line)
        if match:
            result["findings"].setdefault(match.group(1), []).append(match.group(2))
    for name in ("summary", "boundary max", "boundary min", "end"):
        if name not in sections:
            raise ValueError(f"{label}: no section {name}")
    if "cells" not in result or "clocks" not in result or "released" not in result:
        raise ValueError(f"{label}: no link, clock or clock gate line")
    if result["tiles"] != tiles:
        raise ValueError(f"{label}: {result['tiles']} tile instances, not {tiles}")
    for line in sections["summary"]:
        match = SLACK.match(line) or TNS.match(line)
        if match:
            kind = "wns" if line.startswith("worst") else "tns"
            result[f"{kind}_{match.group(1)}"] = float(match.group(2))
        elif line.strip():
            raise ValueError(f"{label}: cannot parse: {line}")
    for key in ("wns_max", "tns_max", "wns_min", "tns_min"):
        if key not in result:
            raise ValueError(f"{label}: no {key.replace('_', ' ')}")
    # the worst path of each side, in the runs that report it, by its end points and slack alone,
    # since it may lie on either clock or start at a port
    if "worst" in sections:
        result["worst"] = {"max": None, "min": None}
        current = None
        for line in sections["worst"]:
            if line.startswith("Startpoint: "):
                current = {"start": line.split(None, 1)[1]}
            elif current is not None and line.startswith("Endpoint: "):
                current["end"] = line.split(None, 1)[1]
            elif current is not None and line.startswith("Path Type: "):
                current["type"] = line.split()[2]
            elif current is not None and PATH_SLACK.match(line):
                current["slack"] = float(PATH_SLACK.match(line).group(1))
                if "end" not in current or current.get("type") not in ("max", "min"):
                    raise ValueError(f"{label}: incomplete worst path from {current['start']}")
                # one path a path group: the worst of them stands
                held = result["worst"][current["type"]]
                if held is None or current["slack"] < held["slack"]:
                    result["worst"][current["type"]] = current
                current = None
        if current is not None:
            raise ValueError(f"{label}: incomplete worst path from {current['start']}")
    for side in ("max", "min"):
        paths = parse_paths(sections[f"boundary {side}"], f"{label} boundary {side}")
        if not paths:
            raise ValueError(f"{label}: no path through the tile ports ({side})")
        result["paths"][side] = paths
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="fea_array")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="may hold {corner} or {corner_lower}")
    parser.add_argument("--tile-module", default="fea_tile")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True, help="may hold {corner} or {corner_lower}")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--mode", action="append", required=True,
                        help="NAME=SDC; the SDC may hold {corner} or {corner_lower}")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME; its liberty files come from the variable LIBS_NAME")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--ideal-clocks", action="store_true", help="for layouts without a clock tree")
    parser.add_argument("--nominal", action="store_true",
                        help="take the on-chip variation derate off, to measure clock arrivals alone; never a sign-off")
    parser.add_argument("--max-skew-ps", type=float, default=30.0, help="largest skew across a tile boundary")
    parser.add_argument("--paths", type=int, default=10000,
                        help="boundary paths reported per side, up to four for each endpoint; above their number")
    parser.add_argument("--stage", default="final", help="layout stage of the netlists, for the report")
    parser.add_argument("--out", default="build/analysis/flat_timing")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--evaluate", action="store_true", help="judge the logs of the last run again, without sta")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    script = require(str(Path(__file__).with_name("flat_timing.tcl")))
    require(args.top_netlist)
    require(args.tile_netlist)
    for path in args.macro_lib:
        require(path)

    runs = []
    for mode in args.mode:
        if "=" not in mode:
            fail(f"--mode {mode}: expected NAME=SDC")
        mode_name, sdc_pattern = mode.split("=", 1)
        for corner in args.corner:
            sdc = require(sdc_pattern.format(corner=corner, corner_lower=corner.lower()))
            libs = os.environ.get(f"LIBS_{corner}", "").split()
            if not libs:
                fail(f"no liberty files in LIBS_{corner}")
            top_spef = require(args.top_spef.format(corner=corner, corner_lower=corner.lower()))
            tile_spef = require(args.tile_spef.format(corner=corner, corner_lower=corner.lower()))
            environment = dict(os.environ, FLAT_LIBS=" ".join(libs + args.macro_lib), FLAT_TOP=args.top,
                               FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=top_spef,
                               FLAT_TILE_MODULE=args.tile_module, FLAT_TILE_NETLIST=args.tile_netlist,
                               FLAT_TILE_SPEF=tile_spef, FLAT_SDC=sdc,
                               FLAT_PROPAGATED="0" if args.ideal_clocks else "1", FLAT_PATHS=str(args.paths),
                               FLAT_NOMINAL="1" if args.nominal else "0")
            runs.append((mode_name, corner, environment, out / f"{mode_name}_{corner}.log"))

    # one thread a session, at most two sessions at once
    pending = [] if args.evaluate else list(runs)
    active = []
    while pending or active:
        while pending and len(active) < args.jobs:
            mode_name, corner, environment, log = pending.pop(0)
            stream = open(log, "w")
            try:
                process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                           stdout=stream, stderr=subprocess.STDOUT, env=environment)
            except FileNotFoundError:
                fail("missing tool sta")
            SESSIONS.append(process)
            print(f"sta {mode_name} {corner} > {log}")
            active.append((process, stream, time.time(), log))
        time.sleep(2)
        for entry in list(active):
            process, stream, started, log = entry
            if process.poll() is None and time.time() - started > args.timeout:
                process.kill()
                fail(f"sta timed out after {args.timeout} s, see {log}")
            if process.poll() is not None:
                stream.close()
                active.remove(entry)
                if process.returncode != 0:
                    fail(f"sta exit status {process.returncode}, see {log}")

    results = {}
    for mode_name, corner, _, log in runs:
        if not log.is_file():
            fail(f"missing log {log}")
        text = log.read_text(errors="replace")
        if re.search(r"^Error", text, re.M):
            fail(f"sta reported an error, see {log}")
        try:
            results[(mode_name, corner)] = judge(text, str(log), args.tiles)
        except ValueError as error:
            fail(str(error))

    print(f"Flat timing of {args.top} with {args.tiles} x {args.tile_module}, {args.stage} netlists and parasitics.")
    print(f"Slack in ps; boundary figures cover up to four paths from distinct startpoints to each endpoint "
          f"through the tile ports, and at most {args.paths} a side.")
    if args.nominal:
        print("Derate off (--nominal): the figures measure clock arrivals alone and sign nothing off.")
    print(f"{'mode':6} {'corner':6} {'clocks':10} {'setup_wns':>10} {'setup_tns':>11} {'hold_wns':>9} {'hold_tns':>9} "
          f"{'edge_setup':>10} {'edge_hold':>9} {'edge_skew':>9}")
    problems = []
    worst = {"setup": None, "hold": None, "skew": 0.0}
    for (mode_name, corner), result in results.items():
        setup_paths = result["paths"]["max"]
        hold_paths = result["paths"]["min"]
        # The paths are up to four for each endpoint through the tile ports. A list as long as its limit
        # may have left paths out, and their skew unmeasured.
        for side, paths in (("setup", setup_paths), ("hold", hold_paths)):
            if len(paths) >= args.paths:
                problems.append(f"{mode_name} {corner}: {len(paths)} {side} paths through the tile ports, the limit "
                                f"of --paths, so some paths may be left out")
        skews = [abs(path["skew"]) for path in setup_paths + hold_paths if path["skew"] is not None]
        if not skews:
            fail(f"{mode_name} {corner}: no register-to-register path among the boundary paths")
        skew = max(skews)
        print(f"{mode_name:6} {corner:6} {result['clocks']:10} {result['wns_max']:10.1f} {result['tns_max']:11.1f} "
              f"{result['wns_min']:9.1f} {result['tns_min']:9.1f} {setup_paths[0]['slack']:10.1f} "
              f"{hold_paths[0]['slack']:9.1f} {skew:9.1f}")
        worst["setup"] = result["wns_max"] if worst["setup"] is None else min(worst["setup"], result["wns_max"])
        worst["hold"] = result["wns_min"] if worst["hold"] is None else min(worst["hold"], result["wns_min"])
        worst["skew"] = max(worst["skew"], skew)
        label = f"{mode_name} {corner}"
        for kind in ("unlinked", "unannotated", "unconstrained"):
            for item in result["findings"].get(kind, []):
                problems.append(f"{label}: {kind} {item}")
        if result["wns_max"] < 0:
            problems.append(f"{label}: setup slack {result['wns_max']:.1f} ps")
        if result["wns_min"] < 0:
            problems.append(f"{label}: hold slack {result['wns_min']:.1f} ps")
        if result["clocks"] == "ideal":
            problems.append(f"{label}: ideal clocks, so the boundary skew is not measured")
        elif skew > args.max_skew_ps:
            problems.append(f"{label}: boundary skew {skew:.1f} ps above {args.max_skew_ps:g} ps")

    for (mode_name, corner), result in results.items():
        for side, name in (("max", "setup"), ("min", "hold")):
            path = result["paths"][side][0]
            skew = "no skew (port path)" if path["skew"] is None else f"skew {path['skew']:.1f} ps"
            print(f"worst {name} across a tile boundary, {mode_name} {corner}: {path['slack']:.1f} ps, "
                  f"{skew}, {path['start']} to {path['end']}")
        for side, name in (("max", "setup"), ("min", "hold")):
            path = result.get("worst", {}).get(side)
            if path is not None:
                print(f"worst {name} path, {mode_name} {corner}: {path['slack']:.1f} ps, {path['start']} to {path['end']}")
        if result["released"]:
            print(f"test enable set to 0 at {result['released']} clock gates, {mode_name} {corner}")
        for kind, meaning in (("bounded", "bounded by set_max_delay alone"), ("unloaded", "ports that drive nothing")):
            items = result["findings"].get(kind, [])
            if items:
                print(f"{meaning}, {mode_name} {corner}: {', '.join(items)}")

    print(f"FIGURE flat_setup_slack_ps {worst['setup']:.1f}")
    print(f"FIGURE flat_hold_slack_ps {worst['hold']:.1f}")
    print(f"FIGURE flat_boundary_skew_ps {worst['skew']:.1f}")
    for (mode_name, corner), result in results.items():
        if args.nominal != bool(result.get("nominal")):
            problems.append(f"{mode_name} {corner}: the session's derate does not match --nominal")
    if args.nominal:
        problems.append("derate off: a nominal run measures and signs nothing off")
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    print("PASS: flat timing closes in every mode and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
