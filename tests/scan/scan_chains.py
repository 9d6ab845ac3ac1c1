#!/usr/bin/env python3
"""Scan chains of a layout netlist: trace them from scan_in to scan_out, and judge a shift simulation against them."""

import argparse
import json
import re
import sys

import numpy

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def plain(name):
    """One spelling for escaped and plain names: no backslash, no escaped brackets."""
    return name.strip().lstrip("\\").replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.cells = {}
        self.pins = {}
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("assign "):
                left, _, right = statement[len("assign "):].partition("=")
                self.union(plain(left), plain(right))
                continue
            match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
            if not match or match.group(1) in KEYWORDS:
                continue
            name = plain(match.group(2))
            self.cells[name] = match.group(1)
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                if net.strip():
                    connections[pin] = plain(net)
            self.pins[name] = connections

        # Loads of each net
        self.loads = {}
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def net(self, name, pin):
        net = self.pins[name].get(pin)
        return None if net is None else self.find(net)

    def reach(self, net, target):
        """Scan inputs and the target reached from a net through buffers and inverters, with their inversion."""
        found = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(32):
            following = []
            for current, inverted in frontier:
                if current == target:
                    found.append(("port", None, inverted))
                for name, pin in self.loads.get(current, []):
                    cell = self.cells[name]
                    if pin == "SI" and SCAN_FLOP.match(cell):
                        found.append(("flop", name, inverted))
                    elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                        output = self.net(name, "Y")
                        if output is not None and output not in seen:
                            seen.add(output)
                            following.append((output, inverted ^ bool(INVERTER.match(cell))))
            frontier = following
        return found


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)}
    chains = []
    problems = []
    on_chain = set()
    for index in range(CHAINS):
        target = netlist.find(f"scan_out[{index}]")
        net = netlist.find(f"scan_in[{index}]")
        members = []
        inverters = 0
        while True:
            found = netlist.reach(net, target)
            if len(found) != 1:
                where = f"after {members[-1]}" if members else f"at scan_in[{index}]"
                what = "no scan input or scan_out" if not found else f"{len(found)} branches"
                problems.append(f"chain {index:2d}: {what} {where}")
                break
            kind, name, inverted = found[0]
            inverters += inverted
            if kind == "port":
                break
            if name in on_chain:
                problems.append(f"chain {index:2d}: {name} is reached twice")
                break
            on_chain.add(name)
            members.append(name)
            inverters += 1
            net = netlist.net(name, "QN")
            if net is None:
                problems.append(f"chain {index:2d}: {name} has no QN net")
                break
        chains.append({"index": index, "length": len(members), "inverted": inverters % 2,
                       "first": members[0] if members else "", "last": members[-1] if members else ""})

    # Flops that no chain reaches would shift unknown data
    off = sorted(scan_flops - on_chain)
    if off:
        problems.append(f"{len(off)} scan flops are on no chain, for example {off[0]}")

    # The flow's chain report must describe the same chains
    reported = {}
    try:
        with open(arguments.report) as handle:
            for line in handle:
                match = re.match(r"chain\s+(\d+)\s+domain\s+(\S+)\s+length\s+(\d+)\s+first\s+(\S+)\s+last\s+(\S+)",
                                 line)
                if match:
                    reported[int(match.group(1))] = {"domain": match.group(2), "length": int(match.group(3)),
                                                     "first": plain(match.group(4)), "last": plain(match.group(5))}
    except OSError as error:
        problems.append(f"chain report unreadable: {error}")
    for chain in chains:
        entry = reported.get(chain["index"])
        if entry is None:
            problems.append(f"chain {chain['index']:2d}: not in the chain report")
            continue
        chain["domain"] = entry["domain"]
        for key in ("length", "first", "last"):
            if entry[key] != chain[key]:
                problems.append(f"chain {chain['index']:2d}: {key} {chain[key]} in the netlist, "
                                f"{entry[key]} in the chain report")

    with open(arguments.output, "w") as handle:
        json.dump({"netlist": arguments.netlist, "scan_flops": len(scan_flops), "chains": chains,
                   "problems": problems}, handle, indent=1)
    for problem in problems:
        print(f"scan_trace: {problem}")
    print(f"scan_trace: {len(scan_flops)} scan flops, {sum(chain['length'] for chain in chains)} on the 16 chains, "
          f"{len(problems)} problems")
    return 1 if problems else 0


def check(arguments):
    with open(arguments.chains) as handle:
        traced = json.load(handle)
    inputs, outputs = [], []
    with open(arguments.stream) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and len(words[0]) == CHAINS and len(words[1]) == CHAINS:
                inputs.append(words[0][::-1])
                outputs.append(words[1][::-1])
    cycles = len(inputs)
    failed = bool(traced["problems"])
    longest = max(chain["length"] for chain in traced["chains"])
    if cycles < longest + arguments.window:
        print(f"scan_shift: {cycles} cycles recorded, {longest + arguments.window} needed")
        failed = True

    for chain in traced["chains"]:
        index = chain["index"]
        length = chain["length"]
        applied = numpy.array([word[index] == "1" for word in inputs])
        known = numpy.array([word[index] in "01" for word in outputs])
        seen = numpy.array([word[index] == "1" for word in outputs])

        # Latency: the first cycle from which scan_out is known, then every later cycle against the input
        first_known = int(numpy.argmax(known)) if known.any() else cycles
        expected = applied[:cycles - length] ^ bool(chain["inverted"]) if length < cycles else numpy.array([], bool)
        compared = slice(length, cycles)
        errors = int(numpy.count_nonzero(~known[compared] | (seen[compared] != expected)))
        unknown = int(numpy.count_nonzero(~known[compared]))

        # Measured delay, for the record when the expected one does not hold
        measured = "-"
        for delay in range(0, cycles - arguments.window):
            window = slice(delay, cycles)
            if not known[window].all():
                continue
            for inversion in (False, True):
                if numpy.array_equal(seen[window], applied[:cycles - delay] ^ inversion):
                    measured = f"{delay}{' inverted' if inversion else ''}"
                    break
            if measured != "-":
                break

        passed = errors == 0 and first_known == length and cycles >= length + arguments.window
        failed |= not passed
        print(f"chain {index:2d} {chain.get('domain', '?'):14s} length {length:5d} "
              f"inverted {'yes' if chain['inverted'] else 'no ':3s} known from cycle {first_known:5d} "
              f"delay {measured:14s} mismatches {errors:5d} unknown {unknown:5d} {'PASS' if passed else 'FAIL'}")
    print(f"scan_shift: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains in a netlist and compare them with the chain report")
    tracing.add_argument("netlist")
    tracing.add_argument("report")
    tracing.add_argument("-o", "--output", required=True)
    checking = commands.add_parser("check", help="judge a shift stream against the traced chains")
    checking.add_argument("chains")
    checking.add_argument("stream")
    checking.add_argument("--window", type=int, default=256, help="cycles compared after the longest chain")
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
