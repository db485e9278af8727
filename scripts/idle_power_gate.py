#!/usr/bin/env python3
"""Idle and full-load standard-cell power from a gate-level run of the final netlists."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)\s*$")
SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)$")
TOP_SCOPE = re.compile(r"^ \(INSTANCE (\S+)$")
REPORT_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
ANNOTATION = re.compile(r"^(saif|unannotated)\s+(\d+)$")
WINDOW_REPORT = re.compile(r"^=== window (\w+)$")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# The window module sits beside the bench as a second top, so the bench stays untouched. It dumps
# from time zero and each window is the difference of two dumps, because Verilator counts the first
# sample of a dump that starts later as a toggle.
WINDOW_MODULE = """module power_window;
  real to_ns;
  string file;
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_to_ns=%f", to_ns)) $fatal(1, "power_window: no +dump_to_ns");
      $dumpfile(file);
      $dumpvars(0);
      #(to_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
"""

# The tile stays a module of its own, as in the scan run. Only the window module is kept out of the
# dumps: a tracing_off on the bench's file also drops every signal of the netlist inlined into it.
CONFIG = """`verilator_config
no_inline -module "{tile}"
tracing_off -file "{window}"
"""


def fail(message):
    print(f"FAIL idle_power_gate: {message}")
    sys.exit(1)


def require(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return str(path)


def run(command, log, timeout, environment=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except FileNotFoundError:
            fail(f"missing tool {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exit status {result.returncode}, see {log}")
    return Path(log).read_text(errors="replace")


def cell_models(args, build, netlists):
    # Liberty functions of every flavour, since the kit's Verilog models are RVT only
    cells = build / "cells.v"
    reads = " ".join(f"read_liberty -ignore_miss_func {require(path)};" for path in args.lib)
    run(["yosys", "-q", "-l", str(build / "cells.log"), "-p", f"{reads} write_verilog -noattr {cells}"],
        build / "cells.stdout", args.build_timeout)
    known = set(re.findall(r"^module (\S+)\(", cells.read_text(), re.M))
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.M))
    wrappers = []
    for cell in sorted(used - known):
        if cell.startswith("ICG"):
            wrappers.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"  scan_clock_gate gate (.*);\nendmodule\n")
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            wrappers.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no model for {cell}")
    (build / "wrappers.v").write_text("".join(wrappers))


def build_simulation(args, build):
    design = json.loads(Path(require(args.design)).read_text())
    bench = design["bench"]
    if args.period_ns is None:
        args.period_ns = design["clocks"][0]["period_ns"]
    netlists = [require(args.tile_netlist), require(args.top_netlist)]
    window = build / "power_window.sv"
    window.write_text(WINDOW_MODULE)
    config = build / "power.vlt"
    bench_files = [require(name) for name in bench["files"]]
    packages = [name for name in design["files"] if re.match(r"\s*package\b", Path(require(name)).read_text())]
    config.write_text(CONFIG.format(tile=args.tile_module, window=window))
    sources = packages + [str(build / "cells.v"), str(build / "wrappers.v"), require(args.clock_gate_model)] + \
        netlists + [require(name) for name in args.model] + bench_files + [str(window)]
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
               "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
               "--timescale", bench.get("timescale", "1ns/1ps"), "--Mdir", str(build / "obj"),
               "--prefix", "Vbench", "-o", "bench", str(config)] + sources

    # The build takes about an hour, so it is kept while its inputs and command stay the same.
    binary = build / "obj" / "bench"
    stamp = build / "obj" / "inputs.sha"
    digest = hashlib.sha256((" ".join(command) + WINDOW_MODULE).encode())
    for name in [name for name in sources if not name.startswith(str(build))] + args.lib + \
            [args.design, str(config)]:
        digest.update(Path(name).read_bytes())
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"verilator build in {build / 'obj'} is up to date")
        return binary
    cell_models(args, build, netlists)
    print(f"verilator build in {build / 'obj'}")
    started = time_now()
    run(command, build / "build.log", args.build_timeout)
    if not binary.exists():
        fail(f"verilator wrote no {binary}")
    stamp.write_text(digest.hexdigest())
    print(f"verilator build took {time_now() - started:.0f} s")
    return binary


def time_now():
    return os.times().elapsed


def simulate(binary, args, log, extra=()):
    command = [str(binary), "+verilator+seed+1"] + args.plusargs.split() + [f"+period_ns={args.period_ns}"]
    return run(command + list(extra), log, args.run_timeout)


def window_times(text, name):
    figures = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    times = []
    for edge in ("start", "end"):
        key = f"{name}_{edge}_ns"
        if key not in figures:
            fail(f"the bench printed no FIGURE {key}")
        times.append(figures[key])
    if times[1] <= times[0]:
        fail(f"window {name} ends at {times[1]} ns, before it starts at {times[0]} ns")
    return tuple(times)


def window_saif(before, after, output, span_ps, top):
    # Both dumps come from one model, so they list the same scopes and nets in the same order. Only
    # the bench's tree is kept, since the timer cannot read Verilator's other top scopes ($rootio).
    nets = 0
    keep = True
    with open(before) as first, open(after) as second, open(output, "w") as stream:
        for number, (early, late) in enumerate(zip(first, second), 1):
            scope = TOP_SCOPE.match(late)
            if scope:
                keep = scope.group(1) == top
            elif not late.startswith(" "):
                keep = True
            match_early = SAIF_NET.match(early.rstrip("\n"))
            match_late = SAIF_NET.match(late.rstrip("\n"))
            if match_early and match_late and match_early.group(2) == match_late.group(2):
                indent, name = match_late.group(1, 2)
                low, high, toggles = (int(match_late.group(index)) - int(match_early.group(index))
                                      for index in (3, 4, 5))
                if min(low, high, toggles) < 0 or low + high != span_ps:
                    fail(f"{after}:{number}: {name} does not grow from {before} over {span_ps} ps")
                if keep:
                    stream.write(f"{indent}({name} (T0 {low}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                    nets += 1
            elif SAIF_DURATION.match(early.strip()) and SAIF_DURATION.match(late.strip()):
                stream.write(f"(DURATION {span_ps})\n")
            elif early == late and not match_early:
                if keep:
                    stream.write(late)
            else:
                fail(f"{before} and {after} differ in structure at line {number}")
        if first.readline() or second.readline():
            fail(f"{before} and {after} differ in length")
    if nets == 0:
        fail(f"no nets under {top} in {after}")
    return nets


def dump_duration(path):
    with open(path) as stream:
        for line in stream:
            match = SAIF_DURATION.match(line.strip())
            if match:
                return int(match.group(1))
    fail(f"{path}: no DURATION")


def parse_sta(text, windows, log):
    power = {}
    annotation = {}
    window = None
    for line in text.splitlines():
        match = WINDOW_REPORT.match(line)
        if match:
            window = match.group(1)
            continue
        if window is None:
            continue
        match = REPORT_ROW.match(line)
        if match:
            try:
                values = [float(value) * 1000 for value in match.group(2, 3, 4, 5)]
            except ValueError:
                fail(f"{log}: cannot parse: {line}")
            power.setdefault(window, {})[match.group(1)] = values
            continue
        match = ANNOTATION.match(line.strip())
        if match:
            annotation.setdefault(window, {})[match.group(1)] = int(match.group(2))
    for window in windows:
        missing = [group for group in GROUPS if group not in power.get(window, {})]
        if missing:
            fail(f"{log}: the power report of the {window} window has no {', '.join(missing)} row")
        if set(annotation.get(window, {})) != {"saif", "unannotated"}:
            fail(f"{log}: no annotation summary for the {window} window")
    return power, annotation


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/fea_array.json")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock-gate-model", default="tests/scan/clock_gate.sv")
    parser.add_argument("--plusargs", default="+test=stream")
    parser.add_argument("--period-ns", type=float, help="default: the design's first clock, as the bench runs it")
    parser.add_argument("--sustained", default="sustained", help="FIGURE name stem of the full-load window")
    parser.add_argument("--idle", default="idle", help="FIGURE name stem of the idle window")
    parser.add_argument("--scope", default="dut")
    parser.add_argument("--top", default="fea_array")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-module", default="fea_tile")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", default="constraints/fea_array.func.sdc")
    parser.add_argument("--lib", action="append", default=[], help="standard-cell liberty file at TT")
    parser.add_argument("--macro-lib", action="append", default=[], help="liberty file of a macro")
    parser.add_argument("--stage", default="final", help="layout stage of the netlists, for the report")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--min-annotated", type=float, default=100.0,
                        help="smallest share of cell pins, in percent, whose activity comes from the dump")
    parser.add_argument("--build", default="build/analysis/gate_power")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build-timeout", type=int, default=7200)
    parser.add_argument("--run-timeout", type=int, default=3600)
    parser.add_argument("--sta-timeout", type=int, default=3600)
    parser.add_argument("--evaluate", action="store_true",
                        help="judge the bench log and timer log already in the build folder, running nothing")
    args = parser.parse_args()

    if not args.lib or not args.macro_lib:
        fail("no standard-cell or macro liberty files given")
    for path in args.lib + args.macro_lib + [args.top_netlist, args.top_spef, args.tile_netlist,
                                             args.tile_spef, args.sdc]:
        require(path)
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    bench_top = json.loads(Path(require(args.design)).read_text())["bench"]["top"]
    bench_log = build / "run.log"
    sta_log = build / "sta.log"
    timings = {}

    # bench run on the netlists and its windows
    if not args.evaluate:
        binary = build_simulation(args, build)
        started = time_now()
        simulate(binary, args, bench_log)
        timings["bench run"] = time_now() - started
    log = Path(require(bench_log)).read_text(errors="replace")
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in log or not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"the bench run {args.plusargs} on the netlists did not pass, see {bench_log}")
    windows = {"sustained": window_times(log, args.sustained), "idle": window_times(log, args.idle)}
    earlier, later = sorted(windows.values())
    if later[0] < earlier[1]:
        fail(f"the windows overlap: {windows}")

    if not args.evaluate:
        # cumulative dumps at every window edge, three runs at a time
        edges = sorted({time for pair in windows.values() for time in pair})
        dumps = {time: build / f"at_{time:.3f}.saif" for time in edges}
        started = time_now()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = [pool.submit(simulate, binary, args, build / f"at_{time:.3f}.log",
                                [f"+dump_file={dumps[time]}", f"+dump_to_ns={time}"]) for time in edges]
            for job in jobs:
                job.result()
        timings["dump runs"] = time_now() - started
        for time, dump in dumps.items():
            if abs(dump_duration(require(dump)) - time * 1000) > 1:
                fail(f"{dump} does not last {time} ns")

        for window, (start, end) in windows.items():
            span_ps = dump_duration(dumps[end]) - dump_duration(dumps[start])
            nets = window_saif(dumps[start], dumps[end], build / f"{window}.saif", span_ps, bench_top)
            print(f"{window} window: {nets} nets over {span_ps} ps")

        # power of both windows at TT with the final parasitics
        environment = dict(os.environ, POWER_LIBS=" ".join(args.lib + args.macro_lib), POWER_TOP=args.top,
                           POWER_TOP_NETLIST=args.top_netlist, POWER_TOP_SPEF=args.top_spef,
                           POWER_TILE_MODULE=args.tile_module, POWER_TILE_NETLIST=args.tile_netlist,
                           POWER_TILE_SPEF=args.tile_spef, POWER_SDC=args.sdc, POWER_SAIF_DIR=str(build),
                           POWER_SCOPE="/".join([bench_top] + args.scope.split(".")),
                           POWER_WINDOWS="sustained idle")
        started = time_now()
        run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
             str(Path(__file__).with_name("idle_power_gate.tcl"))], sta_log, args.sta_timeout, environment)
        timings["timer"] = time_now() - started
    text = Path(require(sta_log)).read_text(errors="replace")
    if re.search(r"^Error", text, re.M):
        fail(f"the timer reported an error, see {sta_log}")
    power, annotation = parse_sta(text, windows, sta_log)

    cells = {}
    for window in windows:
        groups = power[window]
        cells[window] = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        if cells[window] <= 0:
            fail(f"no standard-cell power in the {window} window")
        counts = annotation[window]
        share = 100.0 * counts["saif"] / max(1, counts["saif"] + counts["unannotated"])
        if share < args.min_annotated:
            fail(f"{counts['unannotated']} pins of the {window} window have no activity in the dump, "
                 f"see {build / (window + '.unannotated')}")

    print(f"Power at the {args.stage} netlists, TT, with activity from a gate-level run of {args.plusargs}")
    print("in Verilator (zero delay) and the final parasitics of both levels.")
    for window in windows:
        counts = annotation[window]
        print(f"pins annotated from the dump, {window}: {counts['saif']} of {counts['saif'] + counts['unannotated']}")
    print(f"{'window':10} {'start_ns':>10} {'end_ns':>10} {'cells_mW':>10} {'clock_mW':>10} {'leakage_mW':>11} "
          f"{'macros_mW':>10}")
    for window, (start, end) in windows.items():
        groups = power[window]
        leakage = groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2]
        print(f"{window:10} {start:10.3f} {end:10.3f} {cells[window]:10.3f} {groups['Clock'][3]:10.3f} "
              f"{leakage:11.3f} {groups['Macro'][3]:10.3f}")
    for window in windows:
        print(f"clock network share of cell power, {window}: {100.0 * power[window]['Clock'][3] / cells[window]:.1f}%")
    for step, seconds in timings.items():
        print(f"time of the {step}: {seconds:.0f} s")
    share = 100.0 * cells["idle"] / cells["sustained"]
    print(f"FIGURE idle_power_gate_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL: idle power is {share:.2f}% of sustained power, above {args.limit:g}%")
        return 1
    print(f"PASS: idle power is {share:.2f}% of sustained power, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
