#!/usr/bin/env python3
"""Timing model of one mode and corner against flat timing of the routed netlist with its SPEF.

The flat side (scripts/check_views_liberty.tcl) reads the standalone SDC of the mode and corner in the model's
terms: no port delays, loads, derates or uncertainty, and no driving cell on the clock ports. It then gives
every arc that the model should hold, and this script compares them.

Tolerances. An input's setup or hold value is one number of the timing graph on both sides (data arrival,
clock latency and the register's check), printed to 1e-5 ps in the model. The one difference is that the model
folds clk_core into clk_pll in n30, so its latency comes from propagating clk_pll through the rate mux rather
than from the generated clock. Both trace the same arcs with the same slews, so INPUT_PS allows for rounding
only. An output's arc is a table over load, the flat arrival at the port's own load plus the driver's delay
change from that load, at the driver's input slew. It is read here at the port's own load (its capacitance
attribute), below the table's first point, by the same straight line through the first two points that the
timer uses, so it differs from the flat arrival by rounding only. OUTPUT_PS allows 0.05 ps for the five digits
of the tables. The clock port's insertion is compared with the network latency of report_clock_latency, the
arrival at a register less the edge's time, which for a generated clock already holds its source latency.
Every register takes the rising edge, so only rise-to-rise is compared: under the sign-off clocks OpenSTA gives
the divider flop a fall-to-fall figure of minus half a period, which the model, with clk_core folded, does not
repeat. CLOCK_PS allows for rounding.

The model leaves out what write_timing_model cannot relate to a clock port: in n15 every arc of clk_core, whose
clock comes from the block's own divider. Those arcs are listed as waived, with their count.
"""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

INPUT_PS = 0.01
OUTPUT_PS = 0.05
CLOCK_PS = 0.01


def parse_liberty(path):
    """Pins of the one cell, each with its timing groups as dictionaries."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return items
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                items.append((name, value))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments))
            else:
                raise ValueError(f"unparsed Liberty near token {position}: {name} {tokens[position]}")
        return items

    library = group()
    cells = [item for item in library[0][2] if item[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    members = []
    for item in cells[0][2]:
        if item[0] == "pin":
            members.append(item)
        elif item[0] == "bus":
            members.extend(entry for entry in item[2] if entry[0] == "pin")
    pins = {}
    for item in members:
        attributes = {entry[0]: entry[1] for entry in item[2] if len(entry) == 2}
        timings = []
        for entry in item[2]:
            if entry[0] != "timing":
                continue
            timing = {"tables": {}}
            for field in entry[2]:
                if len(field) == 2:
                    timing[field[0]] = field[1]
                else:
                    values = {sub[0]: [float(value) for value in ",".join(sub[1]).split(",")]
                              for sub in field[2] if len(sub) == 2}
                    timing["tables"][field[0]] = values
            timings.append(timing)
        pins[item[1][0]] = {"attributes": attributes, "timings": timings}
    return pins


def at_load(table, load):
    """Linear reading of a one-axis table, extended past its ends along the nearest segment."""
    values = table["values"]
    if "index_1" not in table:
        return values[0]
    axis = table["index_1"]
    index = 1
    while index < len(axis) - 1 and axis[index] < load:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (load - low) / (high - low)


def clock_roots(sdc_path):
    """Each clock of the standalone SDC with the port clock and edge that stand for it in the model."""
    roots = {}
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"create_clock -name (\S+) .*\[get_ports ", line)
            if match:
                roots[match.group(1)] = match.group(1)
            match = re.match(r"create_generated_clock -name (\S+) .*-master_clock (\S+) -divide_by (\S+) (.*)$", line)
            if match:
                name, master, divide, rest = match.groups()
                if divide == "1" and "-invert" not in rest and roots.get(master):
                    roots[name] = roots[master]
                else:
                    roots[name] = None
    return roots


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="standalone SDC of the mode and corner")
    parser.add_argument("--lib", required=True, help="timing model to check")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the flat dump of an earlier run again")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    dump = os.path.join(args.work, os.path.basename(args.lib) + ".flat")
    env = dict(os.environ, VIEWS_DB=args.db, VIEWS_SPEF=args.spef, VIEWS_CORNER=args.corner, CHECK_SDC=args.sdc,
               CHECK_OUT=dump, THREADS="2")
    status = 0
    if not args.reuse:
        with open(dump + ".log", "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/check_views_liberty.tcl"], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    if status != 0 or not os.path.exists(dump + ".latency"):
        sys.exit(f"check_views_liberty: the flat session failed, log in {dump}.log")

    pins = parse_liberty(args.lib)
    roots = clock_roots(args.sdc)
    failures = []
    waived = defaultdict(int)

    # Flat arcs
    inputs = defaultdict(lambda: float("-inf"))
    outputs = defaultdict(lambda: float("-inf"))
    bound = set()
    for line in open(dump):
        fields = line.split()
        if fields[0] == "input" and len(fields) == 9:
            port, check, edge, launch, clock, clock_edge, kind, value = fields[1:]
            root = roots.get(clock)
            if root is None:
                waived[clock] += 1
                continue
            if root != launch:
                continue
            key = (port, check, edge, root, clock_edge)
            if kind != "check":
                bound.add(port)
            inputs[key] = max(inputs[key], float(value))
        elif fields[0] == "output" and len(fields) >= 5:
            port, edge, value = fields[1:4]
            tag = line.split(maxsplit=4)[4]
            match = re.search(r"\s(\S+) ([\^v])\s", " " + tag.strip("{} \n") + " ")
            if not match:
                continue
            clock, mark = match.groups()
            root = roots.get(clock)
            if root is None:
                if clock in roots:
                    waived[clock] += 1
                continue
            outputs[(port, edge, root, "rise" if mark == "^" else "fall")] = max(
                outputs[(port, edge, root, "rise" if mark == "^" else "fall")], float(value))
        else:
            failures.append(f"unparsed flat line: {line.strip()}")

    # Model arcs
    model_inputs = {}
    model_outputs = {}
    clock_ports = {port for port, pin in pins.items() if pin["attributes"].get("clock") == "true"}
    for port, pin in pins.items():
        load = float(pin["attributes"].get("capacitance", 0.0))
        for timing in pin["timings"]:
            kind = timing.get("timing_type", "combinational")
            related = timing.get("related_pin")
            match = re.match(r"(setup|hold)_(rising|falling)$", kind)
            if match:
                check, clock_edge = match.group(1), "rise" if match.group(2) == "rising" else "fall"
                for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in timing["tables"]:
                        model_inputs[(port, check, edge, related, clock_edge)] = timing["tables"][table]["values"][0]
            elif kind == "combinational" and related in clock_ports:
                # A forwarded clock: rise follows the clock's rise and fall its fall
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    model_outputs[(port, edge, related, edge)] = at_load(timing["tables"][table], load)
            elif kind in ("rising_edge", "falling_edge"):
                clock_edge = "rise" if kind == "rising_edge" else "fall"
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in timing["tables"]:
                        model_outputs[(port, edge, related, clock_edge)] = at_load(timing["tables"][table], load)

    def compare(kind, flat, model, tolerance, edge_time):
        largest = 0.0
        for key in sorted(set(flat) | set(model)):
            if key not in model:
                failures.append(f"{kind} arc {' '.join(key)} is missing from the model")
                continue
            if key not in flat:
                failures.append(f"{kind} arc {' '.join(key)} of the model has no flat path")
                continue
            difference = model[key] - (flat[key] - edge_time(key))
            largest = max(largest, abs(difference))
            if abs(difference) > tolerance:
                failures.append(f"{kind} arc {' '.join(key)}: model {model[key]:.3f} ps, flat "
                                f"{flat[key] - edge_time(key):.3f} ps")
        print(f"check_views_liberty: {len(model)} {kind} arcs, largest difference {largest:.4f} ps "
              f"(tolerance {tolerance} ps)")

    # Edge times of the port clocks, from their periods in the SDC (waveforms are the default)
    periods = {}
    with open(args.sdc) as handle:
        for line in handle:
            match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))

    compare("input", inputs, model_inputs, INPUT_PS, lambda key: 0.0)
    compare("output", outputs, model_outputs, OUTPUT_PS,
            lambda key: periods[key[2]] / 2 if key[3] == "fall" else 0.0)

    # Clock ports: the earliest and latest arrival at a register, from report_clock_latency's network latency.
    # That is the arrival less the edge's time, which for a generated clock already holds its source latency.
    flat_clocks = {}
    clock = side = None
    for line in open(dump + ".latency"):
        match = re.match(r"Clock (\S+)", line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"(rise|fall) -> (rise|fall)", line)
        if match:
            side = (match.group(1), match.group(2))
            continue
        if "network latency" not in line or clock is None or side != ("rise", "rise"):
            continue
        root = roots.get(clock)
        if root is None:
            if clock in roots:
                waived[clock] += 1
            continue
        # Columns of seven: the minimum, then the maximum
        if line[:7].strip():
            key = (root, "rise", "min")
            flat_clocks[key] = min(flat_clocks.get(key, float("inf")), float(line[:7]))
        else:
            key = (root, "rise", "max")
            flat_clocks[key] = max(flat_clocks.get(key, float("-inf")), float(line[8:15]))
    model_clocks = {}
    for port, pin in pins.items():
        for timing in pin["timings"]:
            match = re.match(r"(min|max)_clock_tree_path$", timing.get("timing_type", ""))
            if match:
                if "cell_rise" in timing["tables"]:
                    model_clocks[(port, "rise", match.group(1))] = timing["tables"]["cell_rise"]["values"][0]
    compare("clock", flat_clocks, model_clocks, CLOCK_PS, lambda key: 0.0)

    if bound:
        print(f"check_views_liberty: arcs of {len(bound)} inputs end on set_max_delay bounds: {' '.join(sorted(bound))}")
    for clock, count in sorted(waived.items()):
        print(f"check_views_liberty: WAIVED {count} flat arcs of {clock}, which write_timing_model cannot relate "
              f"to a clock port")
    for failure in failures[:40]:
        print(f"check_views_liberty: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_views_liberty: FAIL and {len(failures) - 40} more")
    print(f"check_views_liberty: {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
