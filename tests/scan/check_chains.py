#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
DECLARATION = ("module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1")


def name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [name(part) for part in expression[1:-1].split(",")]
        return list(reversed(parts))
    return [name(expression)] if expression else []


class Netlist:
    def __init__(self, path, macros):
        text = open(path).read()
        text = re.sub(r"//.*", "", text)
        self.cells = {}
        self.outputs = {}
        self.loads = collections.defaultdict(list)
        self.module = None
        for statement in text.split(";"):
            stripped = statement.strip()
            if not stripped:
                continue
            keyword = stripped.split()[0]
            if keyword == "module":
                if self.module:
                    raise ValueError(f"{path}: more than one module, expected a flat netlist")
                self.module = stripped.split()[1].split("(")[0]
                stripped = stripped.split(");", 1)[-1]
                continue
            if keyword in DECLARATION:
                continue
            match = ASSIGN.match(stripped)
            if match:
                self.loads[name(match.group(2))].append(("assign", name(match.group(1))))
                continue
            match = STATEMENT.match(stripped)
            if not match:
                raise ValueError(f"{path}: cannot parse '{stripped[:80]}'")
            cell, instance, body = match.group(1), name(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in PIN.findall(body):
                for index, net in enumerate(bits(expression)):
                    key = pin if cell not in macros else f"{pin}[{index}]"
                    pins[key] = net
            self.cells[instance] = (cell, pins)
            for pin, net in pins.items():
                if pin.startswith("scan_in[") if cell in macros else pin in ("A", "SI"):
                    self.loads[net].append((instance, pin))
        if not self.module:
            raise ValueError(f"{path}: no module")

    def reach(self, net):
        # every scan input, macro pin or port reached through buffers and inverters
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append(("net", current))
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    pending.append(pin)
                    continue
                cell, pins = self.cells[instance]
                if pin == "SI" and cell.startswith("SDF"):
                    found.append((instance, pin))
                elif pin == "A" and PASS_THROUGH.match(cell):
                    pending.append(pins["Y"])
                elif pin.startswith("scan_in["):
                    found.append((instance, pin))
        return found


def read_chains(path):
    chains = collections.defaultdict(list)
    clocks = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n")
        if header != "chain\tclock\tposition\tinstance":
            raise ValueError(f"{path}: bad header '{header}'")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or int(fields[2]) != len(chains[int(fields[0])]):
                raise ValueError(f"{path}:{number}: bad line '{line.rstrip()}'")
            chains[int(fields[0])].append(fields[3])
            clocks[int(fields[0])] = fields[1]
    return chains, clocks


def trace(netlist, start, port, tile_instances):
    # follow one chain from its scan input to its scan output
    order = []
    net = start
    for _ in range(len(netlist.cells) + 1):
        reached = netlist.reach(net)
        flops = [instance for instance, pin in reached if pin == "SI"]
        macros = [(instance, pin) for instance, pin in reached if instance in tile_instances]
        ends = [value for kind, value in reached if kind == "net" and value == port]
        if len(flops) + len(macros) > 1:
            raise ValueError(f"{net} reaches {len(flops) + len(macros)} scan inputs")
        if flops:
            order.append(flops[0])
            net = netlist.cells[flops[0]][1]["QN"]
        elif macros:
            instance, pin = macros[0]
            order.append(f"{instance}/{pin}")
            net = netlist.cells[instance][1]["scan_out" + pin[len("scan_in"):]]
        elif ends:
            return order
        else:
            raise ValueError(f"{net} reaches neither a scan input nor {port}")
    raise ValueError(f"chain from {start} loops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-module", default="fea_tile")
    parser.add_argument("--tile-chains", type=int, default=2)
    parser.add_argument("--write", help="write the chains traced in the netlist as a chain file")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, {arguments.tile_module})
        listed, clocks = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    tiles = {}
    for instance, (cell, _) in netlist.cells.items():
        if cell == arguments.tile_module:
            match = re.search(r"(\d+)$", instance)
            if not match:
                print(f"FAIL tile instance {instance} has no index")
                return 1
            tiles[instance] = int(match.group(1))
    flops = {instance for instance, (cell, _) in netlist.cells.items() if cell.startswith("SDF")}
    first_listed = len(tiles) * arguments.tile_chains

    # chains through the tiles, then the chains of flops
    failures = 0
    traced = {}
    for chain in range(first_listed):
        tile, index = divmod(chain, arguments.tile_chains)
        expected = [f"{instance}/scan_in[{index}]" for instance, number in tiles.items() if number == tile]
        try:
            order = trace(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]", tiles)
        except ValueError as error:
            print(f"FAIL chain {chain}: {error}")
            failures += 1
            continue
        if order != expected:
            print(f"FAIL chain {chain} passes {order}, expected {expected}")
            failures += 1
    if first_listed and not failures:
        print(f"chains 0 to {first_listed - 1} pass through the chains of {len(tiles)} tiles")
    for chain in sorted(listed):
        try:
            traced[chain] = trace(netlist, f"scan_in[{chain}]", f"scan_out[{chain}]", tiles)
        except ValueError as error:
            print(f"FAIL chain {chain}: {error}")
            failures += 1
            continue
        if traced[chain] == listed[chain]:
            print(f"chain {chain} {len(traced[chain])} flops as listed")
            continue
        failures += 1
        differ = next((position for position, pair in enumerate(zip(traced[chain], listed[chain]))
                       if pair[0] != pair[1]), min(len(traced[chain]), len(listed[chain])))
        print(f"FAIL chain {chain} has {len(traced[chain])} flops in the netlist, {len(listed[chain])} in "
              f"the chain file, first difference at position {differ}")
    if min(listed, default=first_listed) < first_listed:
        print(f"FAIL the chain file lists chain {min(listed)}, which passes through a tile")
        failures += 1
    stitched = [instance for order in traced.values() for instance in order]
    if len(set(stitched)) != len(stitched) or set(stitched) != flops:
        print(f"FAIL {len(flops)} scan flops in the netlist, {len(set(stitched))} in the traced chains")
        failures += 1

    if arguments.write:
        with open(arguments.write, "w") as listing:
            listing.write("chain\tclock\tposition\tinstance\n")
            for chain in sorted(traced):
                for position, instance in enumerate(traced[chain]):
                    listing.write(f"{chain}\t{clocks[chain]}\t{position}\t{instance}\n")
    if failures:
        print(f"FAIL {failures} chain checks of {netlist.module} against {arguments.chains}")
        return 1
    print(f"{netlist.module}: {len(traced)} chains of {len(flops)} flops as listed in {arguments.chains}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
