#!/usr/bin/env python3
"""Reads a level's hand-off files back in plain sta sessions: every SDC file on the netlist, which must
clock every register and constrain every endpoint, and the port timing of the late and early Liberty views, read as one pair, against the extracted netlist under
the hand-off SDC, and of that SDC against the project's constraints."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).with_name("handoff_ports.tcl")
CLOCKING = re.compile(r"^(bounded|unconstrained) (\S+)$")
HOLD = re.compile(r"^hold (\S+) (\S+) derated (-?[\d.]+) library (-?[\d.]+)$")
GROUP = re.compile(r"^group (\S+)\s+(input|output)\s+setup (\S+) hold (\S+)$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")
WARNING = re.compile(r"\b(warning|error)\b", re.I)
SOURCE = re.compile(r"^\s*source\b|\[\s*source\b")


class CheckError(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return str(path)


def wrapper(netlist, design, path):
    """A top that holds the design as one cell, so that its Liberty view is timed in its place."""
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
        raise CheckError(f"no port declarations of {design} in {netlist}")
    text = [f"module {design}_view ({', '.join(name for _, _, name in ports)});"]
    text += [f"  {direction} {width}{name};" for direction, width, name in ports]
    text.append(f"  {design} view ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")


def session(log, libs, netlist, top, sdc, spef="", db="", report_ports=True, late=(), early=(), clocking=False,
            hold_cells=()):
    """A plain sta session, or an OpenROAD one on the final database with the project's constraints."""
    environment = dict(os.environ, LIBS=" ".join(libs), NETLIST=netlist, TOP=top, SPEF=spef, SDC=sdc, DB=db,
                       SOURCE_CONSTRAINTS="1" if db else "0", REPORT_PORTS="1" if report_ports else "0",
                       LATE_LIBS=" ".join(late), EARLY_LIBS=" ".join(early), CHECK_CLOCKING="1" if clocking else "0",
                       HOLD_CELLS=" ".join(hold_cells))
    tool = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"] if db else \
        ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    with open(log, "w") as stream:
        result = subprocess.run(tool + [str(SCRIPT)], stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=3600)
    text = Path(log).read_text()
    if result.returncode:
        raise CheckError(f"sta stopped with status {result.returncode}, see {log}")
    return text


def section(text, name, log):
    match = re.search(rf"^section {name}\n(.*?)^end {name}$", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {name} section in {log}")
    return match.group(1).splitlines()


def constraint_warnings(text, log):
    found = [line for line in section(text, "constraints", log) if WARNING.search(line)]
    if found:
        raise CheckError(f"{len(found)} messages while reading the constraints in {log}: {found[0]}")


def clocking(text, log):
    """Objects that check_setup lists as unclocked or unconstrained and that no path bounds."""
    found = []
    for line in section(text, "clocking", log):
        match = CLOCKING.match(line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        if match.group(1) == "unconstrained":
            found.append(match.group(2))
    return found


def hold_derates(text, log, cells, derate):
    """Failures where a listed macro's hold requirement is not its library value times the derate."""
    found = {}
    failures = []
    for line in section(text, "hold", log):
        match = HOLD.match(line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        name, pin, derated, library = match.group(1), match.group(2), float(match.group(3)), float(match.group(4))
        found[name] = (pin, derated, library)
        if abs(derated - derate * library) > 0.001 * max(1.0, abs(library)):
            failures.append(f"{name} {pin}: hold requirement {derated:.4f} ps, library {library:.4f} ps, "
                            f"not {derate:.2f} times")
    missing = [name for name in cells if name not in found]
    if missing:
        raise CheckError(f"no hold check read at {', '.join(missing)} in {log}")
    return found, failures


def ports(text, log):
    groups = {}
    for line in section(text, "ports", log):
        match = GROUP.match(line)
        if not match:
            raise CheckError(f"unparsed line in {log}: {line}")
        groups[match.group(1)] = {
            "direction": match.group(2),
            "setup": None if match.group(3) == "none" else float(match.group(3)),
            "hold": None if match.group(4) == "none" else float(match.group(4)),
        }
    if not groups:
        raise CheckError(f"no port groups in {log}")
    return groups


def difference(first, second):
    """second less first; a slack on one side alone is an infinite difference"""
    if first is None and second is None:
        return 0.0
    if first is None or second is None:
        return float("inf")
    return second - first


def number(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True, help="folder of the hand-off files")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--libs", required=True, help="the kit's Liberty files of the corner")
    parser.add_argument("--macro-libs", default="", help="Liberty files of macros that every session reads")
    parser.add_argument("--block-libs", default="", help="Liberty views of blocks inside the netlist")
    parser.add_argument("--source-sdc", required=True, help="the project's constraints of the mode")
    parser.add_argument("--db", required=True, help="the final database, for the project's constraints")
    parser.add_argument("--tolerance", type=float, required=True, help="ps, Liberty view against netlist")
    parser.add_argument("--sdc-tolerance", type=float, required=True,
                        help="ps, hand-off constraints against the project's on the netlist")
    parser.add_argument("--hold-cells", default="",
                        help="macros whose hold requirement the constraints derate, checked in this corner's files")
    parser.add_argument("--hold-derate", type=float, default=1.10)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()

    handoff = Path(arguments.handoff)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    design = arguments.design
    kit = arguments.libs.split()
    macros = arguments.macro_libs.split()
    blocks = arguments.block_libs.split()
    netlist = require(handoff / f"{design}.v")
    spef = require(handoff / f"{design}.spef")
    late = require(handoff / f"{design}_{arguments.corner}_late.lib")
    early = require(handoff / f"{design}_{arguments.corner}_early.lib")
    sdc = require(handoff / f"{design}.{arguments.mode}.{arguments.corner}.sdc")
    for path in kit + macros + blocks + [arguments.source_sdc, arguments.db]:
        require(path)
    lines = []
    failures = []
    hold_cells = arguments.hold_cells.split()

    # every hand-off SDC sources nothing and reads without a message on the netlist, clocks every register
    # and constrains every endpoint; this corner's files derate the listed macros' hold requirement
    sdc_files = sorted(handoff.glob("*.sdc"))
    if not sdc_files:
        raise CheckError(f"no SDC files in {handoff}")
    for path in sdc_files:
        for index, line in enumerate(path.read_text().splitlines(), 1):
            if SOURCE.search(line.split("#")[0]):
                raise CheckError(f"{path}:{index} sources a file")
    netlist_libs = kit + macros + blocks
    with ThreadPoolExecutor(arguments.threads) as pool:
        corner_files = [path for path in sdc_files if path.stem.endswith(f".{arguments.corner}")]
        jobs = {path: pool.submit(session, work / f"read_{path.stem}.log", netlist_libs, netlist, design,
                                  str(path), report_ports=False, clocking=True,
                                  hold_cells=hold_cells if path in corner_files else ())
                for path in sdc_files}
        for path, job in jobs.items():
            log = work / f"read_{path.stem}.log"
            text = job.result()
            constraint_warnings(text, log)
            lines.append(f"read without messages: {path.name}")
            unclocked = clocking(text, log)
            if unclocked:
                failures.append(f"{path.name}: {len(unclocked)} unclocked or unconstrained, the first {unclocked[0]}")
            else:
                lines.append(f"every register clocked, every endpoint constrained: {path.name}")
            if path in corner_files and hold_cells:
                found, misses = hold_derates(text, log, hold_cells, arguments.hold_derate)
                failures += [f"{path.name}: {miss}" for miss in misses]
                for name, (pin, derated, library) in sorted(found.items()):
                    lines.append(f"hold requirement {derated:.2f} ps at {pin} ({name}), library {library:.2f} ps: "
                                 f"{path.name}")

    # port timing of the netlist with both constraints, and of the Liberty view
    top = work / f"{design}_view.v"
    wrapper(netlist, design, top)
    runs = {
        "source": (netlist_libs, netlist, design, arguments.source_sdc, spef, arguments.db),
        "handoff": (netlist_libs, netlist, design, sdc, spef),
        "view": (kit + macros, str(top), f"{design}_view", sdc),
    }
    pairs = {"view": {"late": [late], "early": [early]}}
    with ThreadPoolExecutor(arguments.threads) as pool:
        jobs = {name: pool.submit(session, work / f"ports_{name}.log", *run, **pairs.get(name, {}))
                for name, run in runs.items()}
        results = {}
        for name, job in jobs.items():
            log = work / f"ports_{name}.log"
            text = job.result()
            constraint_warnings(text, log)
            results[name] = ports(text, log)
    names = set(results["source"])
    for name, groups in results.items():
        if set(groups) != names:
            raise CheckError(f"port groups differ between sessions: {sorted(names ^ set(groups))} in {name}")

    header = (f"{'group':16} {'dir':6} {'check':5} {'database, project SDC':>22} {'netlist, hand-off':>18} "
              f"{'views, hand-off':>16} {'SDC diff':>9} {'view diff':>10}")
    lines += ["", f"{design} {arguments.mode} at {arguments.corner.upper()}, worst slack in ps; the SDC difference is "
              "the hand-off SDC's slack less the project's, the view difference the views' less the netlist's", header]
    worst = {"sdc": (0.0, ""), "view": (0.0, "")}
    for group in sorted(names):
        for check in ("setup", "hold"):
            source, handed, viewed = (results[name][group][check] for name in ("source", "handoff", "view"))
            sdc_difference = difference(source, handed)
            view_difference = difference(handed, viewed)
            label = f"{group} {check}"
            for kind, value, limit in (("sdc", sdc_difference, arguments.sdc_tolerance),
                                       ("view", view_difference, arguments.tolerance)):
                if abs(value) > abs(worst[kind][0]):
                    worst[kind] = (value, label)
                if abs(value) > limit:
                    failures.append(f"{label}: {kind} difference {value:+.2f} ps over {limit} ps")
            lines.append(f"{group:16} {results['source'][group]['direction']:6} {check:5} {number(source):>22} "
                         f"{number(handed):>18} {number(viewed):>16} {sdc_difference:+9.2f} {view_difference:+10.2f}")
    lines += ["",
              f"worst difference, hand-off SDC against the project's: {worst['sdc'][0]:+.2f} ps ({worst['sdc'][1]}),"
              f" tolerance {arguments.sdc_tolerance} ps",
              f"worst difference, Liberty views against netlist: {worst['view'][0]:+.2f} ps ({worst['view'][1]}),"
              f" tolerance {arguments.tolerance} ps"]
    lines += [f"failed: {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} check_handoff {design}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"FAIL check_handoff: {error}")
        sys.exit(1)
