#!/usr/bin/env python3
"""Writes a level's late and early Liberty views of one corner from the timing model writer's view,
with every arc moved so that the pair, read with read_liberty -max and -min under the hand-off
constraints, gives the worst slack of the extracted netlist at every port bit."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "common" / "port_timing.tcl"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(")
VALUES = re.compile(r'values\((.*)\);')
LIBRARY = re.compile(r"^library \((\w+)\) \{", re.M)
COMMENT = re.compile(r'^(\s*comment\s*:\s*)"[^"]*";', re.M)
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
LAUNCHES = {"rising_edge", "falling_edge"}
LEFT_ALONE = {"min_clock_tree_path", "max_clock_tree_path"}
KINDS = {"input": "setup and hold (the same in both views)", "output": "clock to output", "slew": "output transition"}
# The moves are exact for a timer that reads each table linearly, so any difference left after
# them means an arc that does not act as the moves assume.
REMAINING_LIMIT_PS = 0.1


class ViewError(Exception):
    pass


class Table:
    """One values() line of the writer's view, and the port timing that each side's copy of it sets."""

    def __init__(self, line, pin, related, timing_type, name):
        self.line = line
        self.pin = pin
        self.related = related
        self.timing_type = timing_type
        self.name = name
        self.transition = "rise" if "rise" in name else "fall"
        if timing_type not in CHECKS and timing_type not in LAUNCHES and timing_type not in LEFT_ALONE:
            raise ViewError(f"no calibration for the {timing_type} arc of {pin}")

    def keys(self, clocks):
        """{side: (key, slope)}, the slope being the change of the view's slack or slew less the
        netlist's for a move of one"""
        if self.timing_type in LEFT_ALONE:
            return {}
        if self.related not in clocks:
            raise ViewError(f"{self.pin}: related pin {self.related} is no clock port")
        clock = clocks[self.related]
        if self.timing_type in CHECKS:
            key = ("input", self.pin, CHECKS[self.timing_type], self.transition, clock)
            return {"late": (key, 1.0), "early": (key, 1.0)}
        if self.name.startswith("cell_"):
            return {"late": (("output", self.pin, "setup", self.transition, clock), 1.0),
                    "early": (("output", self.pin, "hold", self.transition, clock), -1.0)}
        return {"late": (("slew", self.pin, "max", self.transition), -1.0),
                "early": (("slew", self.pin, "min", self.transition), -1.0)}


def tables(lines):
    found = []
    pin = related = timing_type = table = None
    for index, line in enumerate(lines):
        if match := PIN.match(line):
            pin = match.group(1)
        elif TIMING.match(line):
            related = timing_type = table = None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := TYPE.match(line):
            timing_type = match.group(1)
        elif match := TABLE.match(line):
            table = match.group(1)
        elif VALUES.search(line) and table:
            found.append(Table(index, pin, related, timing_type, table))
            table = None
    return found


def shifted(line, shift, floor=None):
    match = VALUES.search(line)
    rows = re.findall(r'"([^"]*)"', match.group(1))
    text = []
    for row in rows:
        numbers = [float(value) + shift for value in row.split(",")]
        if floor is not None:
            numbers = [max(floor, value) for value in numbers]
        text.append('"' + ",".join(f"{value:.5f}" for value in numbers) + '"')
    return line[:match.start(1)] + ", ".join(text) + line[match.end(1):]


def write_view(lines, model_tables, shifts, side, path, comment):
    text = list(lines)
    for table in model_tables:
        shift = shifts.get((side, table.line), 0.0)
        if shift:
            # transitions stay above zero
            floor = 0.1 if "transition" in table.name else None
            text[table.line] = shifted(text[table.line], shift, floor)
    joined = "\n".join(text) + "\n"
    joined = LIBRARY.sub(f"library ({Path(path).stem}) {{", joined, count=1)
    joined = COMMENT.sub(lambda match: f'{match.group(1)}"{comment}";', joined, count=1)
    Path(path).write_text(joined)


def wrapper(netlist, design, path):
    ports = []
    with open(netlist) as lines:
        started = False
        for line in lines:
            if not started:
                started = line.startswith(f"module {design} ")
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif ports:
                break
    if not ports:
        raise ViewError(f"no port declarations of {design} in {netlist}")
    text = [f"module {design}_view ({', '.join(name for _, _, name in ports)});"]
    text += [f"  {direction} {width}{name};" for direction, width, name in ports]
    text.append(f"  {design} view ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


def measure(log, out, libs, netlist, top, sdc, spef="", late=(), early=()):
    environment = dict(os.environ, LIBS=" ".join(map(str, libs)), LATE_LIBS=" ".join(map(str, late)),
                       EARLY_LIBS=" ".join(map(str, early)), NETLIST=str(netlist), TOP=top, SPEF=str(spef),
                       SDC=str(sdc), OUT=str(out))
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)],
                                stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=7200)
    if result.returncode:
        raise ViewError(f"sta stopped with status {result.returncode}, see {log}")
    text = Path(log).read_text()
    constraints = re.search(r"^section constraints\n(.*?)^end constraints$", text, re.M | re.S)
    if not constraints:
        raise ViewError(f"the constraints were not read, see {log}")
    if re.search(r"\b(warning|error)\b", constraints.group(1), re.I):
        raise ViewError(f"messages while reading the constraints, see {log}")
    clocks = {}
    values = {}
    for line in Path(out).read_text().splitlines():
        words = line.split()
        if words[0] == "clock":
            clocks[words[1]] = words[2]
        elif words[0] in ("input", "output"):
            if words[4] in ("through", "none"):
                raise ViewError(f"{line}: a port path without a clock on one side, see {log}")
            values[tuple(words[:5])] = float(words[5])
        elif words[0] == "slew":
            values[tuple(words[:4])] = float(words[4])
    return clocks, values


def errors(keyed, view, netlist):
    """view less netlist for every table and side, where both give a value"""
    return {place: view[key] - netlist[key] for place, (key, _) in keyed.items() if key in view and key in netlist}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--model", required=True, help="the writer's view of the corner")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off constraints of the functional mode and corner")
    parser.add_argument("--libs", required=True, help="the kit's Liberty files of the corner")
    parser.add_argument("--macro-libs", default="")
    parser.add_argument("--block-libs", default="")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = arguments.design
    kit = arguments.libs.split() + arguments.macro_libs.split()
    lines = Path(arguments.model).read_text().splitlines()
    model_tables = tables(lines)
    top = work / f"{design}_view.v"
    wrapper(arguments.netlist, design, top)

    # the netlist and the writer's view, side by side
    with ThreadPoolExecutor(arguments.threads) as pool:
        netlist_job = pool.submit(measure, work / "netlist.log", work / "netlist.ports",
                                  kit + arguments.block_libs.split(), arguments.netlist, design, arguments.sdc,
                                  arguments.spef)
        model_job = pool.submit(measure, work / "model.log", work / "model.ports", kit + [arguments.model], top,
                                f"{design}_view", arguments.sdc)
        clocks, netlist = netlist_job.result()
        _, model = model_job.result()

    # each table's copy on each side sets one port timing, and every port timing has its table
    keyed = {(side, table.line): value for table in model_tables for side, value in table.keys(clocks).items()}
    counted = {}
    for (side, _), (key, _) in keyed.items():
        counted[(side, key)] = counted.get((side, key), 0) + 1
    doubled = sorted(key for key, count in counted.items() if count > 1)
    if doubled:
        raise ViewError(f"{len(doubled)} port timings set by more than one table, such as {doubled[0]}")
    set_keys = {key for _, key in counted}
    missing = sorted(key for key in netlist if key not in set_keys)
    if missing:
        raise ViewError(f"{len(missing)} netlist timings without an arc in the writer's view, such as {missing[0]}")

    # first move: each table by the difference it sets, as if the reading session scaled nothing
    first_errors = errors(keyed, model, netlist)
    first = {place: error / keyed[place][1] for place, error in first_errors.items()}
    late_first, early_first = work / "first_late.lib", work / "first_early.lib"
    write_view(lines, model_tables, first, "late", late_first, "")
    write_view(lines, model_tables, first, "early", early_first, "")
    clocks, moved = measure(work / "first.log", work / "first.ports", kit, top, f"{design}_view", arguments.sdc,
                            late=[late_first], early=[early_first])

    # The reading session derates the delay arcs, so the second move takes each table's slope from
    # the first. Check arcs and slews keep a slope of one.
    final = {}
    second_errors = errors(keyed, moved, netlist)
    for place, shift in first.items():
        remaining = second_errors.get(place, 0.0)
        if abs(shift) > 0.1:
            slope = (first_errors[place] - remaining) / shift
            final[place] = first_errors[place] / slope
        else:
            final[place] = shift + remaining / keyed[place][1]
    comments = {
        "late": f"{design} late view: read with -max, the delay arcs before the block's derate",
        "early": f"{design} early view: read with -min, the delay arcs before the block's derate",
    }
    write_view(lines, model_tables, final, "late", arguments.late, comments["late"])
    write_view(lines, model_tables, final, "early", arguments.early, comments["early"])
    _, read_back = measure(work / "final.log", work / "final.ports", kit, top, f"{design}_view", arguments.sdc,
                           late=[arguments.late], early=[arguments.early])

    # report
    residual = errors(keyed, read_back, netlist)
    report = [f"{design} views from {Path(arguments.model).name} under {Path(arguments.sdc).name}, "
              f"{len(netlist)} port timings of the netlist"]
    failed = []
    for kind, title in KINDS.items():
        for side in ("late",) if kind == "input" else ("late", "early"):
            places = [place for place in final if place[0] == side and keyed[place][0][0] == kind]
            if not places:
                continue
            largest = max(places, key=lambda place: abs(final[place]))
            remaining = [place for place in places if place in residual]
            worst = max(remaining, key=lambda place: abs(residual[place]))
            name = title if kind == "input" else f"{side} {title}"
            report.append(f"{name}: {len(places)} tables, largest move {final[largest]:+.2f} ps "
                          f"({' '.join(keyed[largest][0][1:])}), largest difference left {residual[worst]:+.3f} ps "
                          f"({' '.join(keyed[worst][0][1:])})")
            failed += [place for place in remaining if abs(residual[place]) > REMAINING_LIMIT_PS]
    unset = sorted({key for key, _ in keyed.values() if key not in netlist})
    report.append(f"{len(unset)} port timings without a netlist path keep the writer's value"
                  + (f", such as {' '.join(unset[0])}" if unset else ""))
    if failed:
        report.append(f"{len(failed)} tables differ from the netlist by more than {REMAINING_LIMIT_PS} ps")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, subprocess.TimeoutExpired, OSError) as error:
        print(f"timing_views: {error}")
        sys.exit(1)
