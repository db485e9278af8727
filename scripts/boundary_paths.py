#!/usr/bin/env python3
"""Breakdown of the paths through the tile ports in flat timing logs (make flat-timing).

For each log, mode and corner, the skew of the register-to-register paths through the tile ports
is listed by tile and direction (into the tile or out of it), and by whether the launch and
capture clocks still share the path down to a regional root of the top's tree
(clk_tree_region_N), or part above it. The skew is that of scripts/flat_timing.py: capture clock
arrival less launch clock arrival, with the reconvergence credit.

The last part of each log's listing bounds what a balance of the top's leaves could reach: a delay
added ahead of the clock buffer that drives a top register moves the skew of all that buffer's
boundary paths, setup and hold alike, by the same amount, so no such delay brings them nearer zero
than half their spread. The bound is taken at the log's corner alone.
"""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing  # noqa: E402

SECTIONS = re.compile(r"^=== (boundary max|boundary min|worst|summary|end)\s*$", re.M)
REGION = re.compile(r"\b(clk_tree_region_\d+)/Y\b")
TILE = re.compile(r"^(u_tile_\d+)/")


def sections(text, label):
    parts = SECTIONS.split(text)
    found = dict(zip(parts[1::2], parts[2::2]))
    for name in ("boundary max", "boundary min"):
        if name not in found:
            raise ValueError(f"{label}: no section {name}")
    return found


def classify(block_text, path):
    """Direction and tile of a path, and whether its two clock paths pass one regional root."""
    start, end = path["start"].split()[0], path["end"].split()[0]
    match = TILE.match(start)
    direction = "out"
    if not match:
        match = TILE.match(end)
        direction = "in"
    if not match:
        raise ValueError(f"path from {start} to {end} has no tile register")
    regions = REGION.findall(block_text)
    shared = len(regions) >= 2 and regions[0] == regions[-1]
    return match.group(1), direction, shared


def top_leaf(block_text, path, direction):
    """The clock buffer that drives the top register of a boundary path, from its clock path."""
    register = (path["start"] if direction == "in" else path["end"]).split()[0]
    previous = None
    for line in block_text.splitlines():
        fields = line.split()
        if "(rise edge)" in line or "(fall edge)" in line:
            previous = None
            continue
        pins = [field for field in fields if "/" in field]
        if pins and pins[0] == f"{register}/CLK":
            if previous is None:
                break
            return previous
        if len(fields) >= 4 and fields[2] in ("^", "v"):
            # a register clocked straight from the port has the port as its buffer
            previous = pins[0].rsplit("/", 1)[0] if pins else fields[3]
    raise ValueError(f"no clock buffer ahead of {register}/CLK in the path from {path['start'].split()[0]}")


def describe(values):
    return (f"n={len(values):5d} min {min(values):6.1f} median {statistics.median(values):6.1f} "
            f"max {max(values):6.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="flat timing session logs, MODE_CORNER.log")
    args = parser.parse_args()
    for log in args.logs:
        path = Path(log)
        if not path.is_file():
            print(f"FAIL boundary_paths: missing file {log}")
            return 1
        text = path.read_text(errors="replace")
        try:
            found = sections(text, log)
        except ValueError as error:
            print(f"FAIL boundary_paths: {error}")
            return 1
        nominal = "derate off" if re.search(r"^derate off$", text, re.M) else "with derate"
        print(f"{path.stem} ({nominal})")
        pairs = {}
        leaves = {}
        for side in ("max", "min"):
            body = found[f"boundary {side}"]
            blocks = body.split("Startpoint: ")[1:]
            try:
                paths = flat_timing.parse_paths(body.splitlines(), f"{log} boundary {side}")
            except ValueError as error:
                print(f"FAIL boundary_paths: {error}")
                return 1
            if len(blocks) != len(paths):
                print(f"FAIL boundary_paths: {log} boundary {side}: {len(blocks)} blocks, {len(paths)} paths")
                return 1
            groups = {}
            by_root = {True: [], False: []}
            for block, record in zip(blocks, paths):
                if record["skew"] is None:
                    continue
                tile, direction, shared = classify(block, record)
                try:
                    leaf = top_leaf(block, record, direction)
                except ValueError as error:
                    print(f"FAIL boundary_paths: {log} boundary {side}: {error}")
                    return 1
                # signed so that a delay ahead of the leaf adds to every value
                leaves.setdefault(leaf, []).append(record["skew"] if direction == "out" else -record["skew"])
                groups.setdefault((tile, direction), []).append(record["skew"])
                pairs.setdefault(side, {})[(record["start"], record["end"])] = (record["skew"], shared)
                by_root[shared].append(record["skew"])
            if not groups:
                print(f"FAIL boundary_paths: {log} boundary {side}: no register-to-register path")
                return 1
            print(f"  {side} paths, skew in ps")
            for key in sorted(groups):
                print(f"    {key[0]} {key[1]:3} {describe(groups[key])}")
            for shared, label in ((True, "clocks share a regional root"), (False, "clocks part above the regional roots")):
                if by_root[shared]:
                    print(f"    {label}: {describe(by_root[shared])}")
                else:
                    print(f"    {label}: none")
        # A pair of registers listed on both sides shows how far its hold skew lies above its setup
        # skew: the derate and the library's early and late pin capacitances part the two, and no
        # balance brings both nearer zero than half that gap.
        both = set(pairs.get("max", {})) & set(pairs.get("min", {}))
        print(f"  pairs on both sides, hold skew less setup skew, in ps")
        for shared, label in ((True, "clocks share a regional root"), (False, "clocks part above the regional roots")):
            gaps = [pairs["min"][key][0] - pairs["max"][key][0] for key in both if pairs["max"][key][1] == shared]
            print(f"    {label}: {describe(gaps) if gaps else 'none'}")
        bounds = sorted(((max(values) - min(values)) / 2, leaf, len(values)) for leaf, values in leaves.items())
        print(f"  best balance of each of the {len(bounds)} top clock buffers that drive boundary registers, "
              f"half the spread of its paths' skew, in ps")
        print(f"    {describe([bound for bound, _, _ in bounds])}")
        for bound, leaf, count in reversed(bounds[-5:]):
            print(f"    {leaf}: {bound:.1f} ({count} paths)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
