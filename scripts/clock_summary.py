#!/usr/bin/env python3
"""Clock tree figures of a routed level: runs clock_summary.tcl in OpenROAD and reads its output."""

import argparse
import os
import re
import subprocess
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+((?:[-\d.eE+]+\s+){3}[-\d.eE+]+)")
NEEDED = ("registers", "insertion_mean_ps", "insertion_min_ps", "insertion_max_ps", "insertion_spread_ps",
          "insertion_spread_98_ps", "clock_buffers", "clock_gates", "hold_buffers")


def parse(text):
    figures = {}
    power = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
            continue
        match = POWER_ROW.match(line.strip())
        if match:
            power[match.group(1)] = float(match.group(2).split()[3])
    missing = [name for name in NEEDED if name not in figures]
    if missing:
        raise ValueError(f"no figure {', '.join(missing)} in the session's output")
    for group in ("Clock", "Total"):
        if group not in power:
            raise ValueError(f"no {group} row in the power report")
    figures["clock_power_mw"] = power["Clock"] * 1e3
    figures["total_power_mw"] = power["Total"] * 1e3
    figures["clock_power_share_pct"] = 100.0 * power["Clock"] / power["Total"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--lib", action="append", default=[], help="Liberty of macros and tiles")
    parser.add_argument("--log", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--parse-only", action="store_true", help="read an existing log")
    args = parser.parse_args()
    if not args.parse_only:
        for path in (args.odb, args.spef, args.sdc, *args.lib):
            if not os.path.isfile(path):
                print(f"FAIL clock_summary: missing file {path}")
                return 1
        environment = dict(os.environ, ODB=args.odb, SPEF=args.spef, SDC=args.sdc, CORNER=args.corner,
                           EXTRA_LIBS=" ".join(args.lib), THREADS=args.threads)
        with open(args.log, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads,
                                     "scripts/clock_summary.tcl"], stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=3600)
        if result.returncode:
            print(f"FAIL clock_summary: openroad exit status {result.returncode}, see {args.log}")
            return 1
    try:
        with open(args.log) as log:
            figures = parse(log.read())
    except (OSError, ValueError) as error:
        print(f"FAIL clock_summary: {error}")
        return 1
    for name, value in figures.items():
        print(f"{name} {value:.3f}" if isinstance(value, float) and value % 1 else f"{name} {value:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
