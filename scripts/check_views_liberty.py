#!/usr/bin/env python3
"""Timing model of one mode and corner against flat timing of the routed netlist with its SPEF.

The flat side (scripts/check_views_liberty.tcl) reads the standalone SDC of the mode and corner in the model's
terms: no port delays, loads, derates or uncertainty, and no driving cell on the clock ports. It then gives
every arc that the model should hold, and this script compares them. Every flat arc must be in the model: one
that the model leaves out, or whose clock no port clock drives, is a failure.

Each clock stands for an edge of a port clock. A divide-by-1 clock keeps its master's edge, or takes the other
one when inverted, and a divided clock follows the rising edge that its divider counts. So in n30 clk_core is
clk_pll, and in n15 both edges of clk_core and clk_core_out come from rising edges of clk_pll.

Tolerances. An input's setup or hold value is one number of the timing graph on both sides (data arrival,
clock latency and the register's check), printed to 1e-5 ps in the model. INPUT_PS allows for rounding only.
An output's arc is a table over load, which reads the flat arrival at the port's own load (its capacitance
attribute). It is read here at that load by the same straight line through the nearest two points that the
timer uses. The late model must give the latest flat arrival and the early model, which differs from it only in
these arcs, the earliest. An output arrival is taken less the time of its clock edge, so it counts
from the port clock's edge. OUTPUT_PS allows 0.05 ps for the five digits of the tables. The clock port's
insertion is compared with the network latency of report_clock_latency, the arrival at a register less the
edge's time, which for a generated clock already holds its source latency. Every register takes the rising
edge, so only rise-to-rise is compared: under the sign-off clocks OpenSTA gives the divider flop a fall-to-fall
figure of minus half a period, which the model, with clk_core folded, does not repeat. CLOCK_PS allows for
rounding.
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
    """Each clock of the standalone SDC with the port clock and edge that each of its edges stands for."""
    port_clocks = set()
    generated = {}
    with open(sdc_path) as handle:
        for line in handle:
            match = re.match(r"create_clock -name (\S+) .*\[get_ports ", line)
            if match:
                port_clocks.add(match.group(1))
            match = re.match(r"create_generated_clock -name (\S+) .*-master_clock (\S+) -divide_by (\S+) (.*)$", line)
            if match:
                name, master, divide, rest = match.groups()
                generated[name] = (master, int(divide), "-invert" in rest)

    def root(clock, edge, depth=0):
        if clock in port_clocks:
            return clock, edge
        if clock not in generated or depth > 10:
            return None
        master, divide, invert = generated[clock]
        if divide != 1:
            edge = "rise"
        elif invert:
            edge = "fall" if edge == "rise" else "rise"
        return root(master, edge, depth + 1)

    return {clock: {edge: root(clock, edge) for edge in ("rise", "fall")} for clock in port_clocks | set(generated)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="standalone SDC of the mode and corner")
    parser.add_argument("--lib", required=True, help="late timing model to check")
    parser.add_argument("--early-lib", required=True, help="early timing model of the same mode and corner")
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
    unrelated = defaultdict(int)

    # Flat arcs
    inputs = defaultdict(lambda: float("-inf"))
    late = defaultdict(lambda: float("-inf"))
    early = defaultdict(lambda: float("inf"))
    bound = set()
    for line in open(dump):
        fields = line.split()
        if fields[0] == "input" and len(fields) == 9:
            port, check, edge, launch, clock, clock_edge, kind, value = fields[1:]
            root = roots.get(clock, {}).get(clock_edge)
            if root is None:
                unrelated[clock] += 1
                continue
            if root[0] != launch:
                continue
            key = (port, check, edge) + root
            if kind != "check":
                bound.add(port)
            inputs[key] = max(inputs[key], float(value))
        elif fields[0] == "output" and len(fields) == 8:
            port, edge, side, value, clock, clock_edge, edge_time = fields[1:]
            root = roots.get(clock, {}).get(clock_edge)
            if root is None:
                unrelated[clock] += 1
                continue
            key = (port, edge) + root
            delay = float(value) - float(edge_time)
            if side == "max":
                late[key] = max(late[key], delay)
            else:
                early[key] = min(early[key], delay)
        else:
            failures.append(f"unparsed flat line: {line.strip()}")
    for clock, count in sorted(unrelated.items()):
        failures.append(f"{count} flat arcs of {clock}, which no port clock drives, are missing from the model")

    # Model arcs. A key that several groups hold takes the largest check, and the latest or earliest delay.
    model_inputs = {}
    model_late = {}
    model_early = {}
    early_pins = parse_liberty(args.early_lib)
    for model, outputs, pick in ((pins, model_late, max), (early_pins, model_early, min)):
        clock_ports = {port for port, pin in model.items() if pin["attributes"].get("clock") == "true"}
        for port, pin in model.items():
            load = float(pin["attributes"].get("capacitance", 0.0))
            for timing in pin["timings"]:
                kind = timing.get("timing_type", "combinational")
                related = timing.get("related_pin")
                match = re.match(r"(setup|hold)_(rising|falling)$", kind)
                found = []
                if match and model is pins:
                    check, clock_edge = match.group(1), "rise" if match.group(2) == "rising" else "fall"
                    for table, edge in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                        if table in timing["tables"]:
                            key = (port, check, edge, related, clock_edge)
                            value = timing["tables"][table]["values"][0]
                            model_inputs[key] = max(model_inputs.get(key, float("-inf")), value)
                elif kind == "combinational" and related in clock_ports:
                    # A forwarded clock: rise follows the clock's rise and fall its fall
                    for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                        found.append(((port, edge, related, edge), at_load(timing["tables"][table], load)))
                elif kind in ("rising_edge", "falling_edge"):
                    clock_edge = "rise" if kind == "rising_edge" else "fall"
                    for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                        if table in timing["tables"]:
                            found.append(((port, edge, related, clock_edge), at_load(timing["tables"][table], load)))
                for key, value in found:
                    outputs[key] = pick(outputs[key], value) if key in outputs else value

    # The early model differs from the late one only in its clock-to-output arcs
    def other_groups(model):
        return {(port, str(sorted((key, value) for key, value in timing.items() if key != "tables")),
                 str(sorted((name, table["values"]) for name, table in timing["tables"].items())))
                for port, pin in model.items() for timing in pin["timings"]
                if timing.get("timing_type", "combinational") not in ("rising_edge", "falling_edge", "combinational")}
    if set(pins) != set(early_pins) or other_groups(pins) != other_groups(early_pins):
        failures.append("the early model's pins, checks or clock tree paths differ from the late model's")

    def compare(kind, flat, model, tolerance):
        largest = 0.0
        for key in sorted(set(flat) | set(model)):
            if key not in model:
                failures.append(f"{kind} arc {' '.join(key)} is missing from the model")
                continue
            if key not in flat:
                failures.append(f"{kind} arc {' '.join(key)} of the model has no flat path")
                continue
            difference = model[key] - flat[key]
            largest = max(largest, abs(difference))
            if abs(difference) > tolerance:
                failures.append(f"{kind} arc {' '.join(key)}: model {model[key]:.3f} ps, flat {flat[key]:.3f} ps")
        print(f"check_views_liberty: {len(model)} {kind} arcs, largest difference {largest:.4f} ps "
              f"(tolerance {tolerance} ps)")

    compare("input", inputs, model_inputs, INPUT_PS)
    compare("late output", late, model_late, OUTPUT_PS)
    compare("early output", early, model_early, OUTPUT_PS)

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
        root = roots.get(clock, {}).get("rise")
        if root is None or root[1] != "rise":
            message = f"the rise-to-rise insertion of {clock} has no rising port clock edge in the model"
            if message not in failures:
                failures.append(message)
            continue
        root = root[0]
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
    compare("clock", flat_clocks, model_clocks, CLOCK_PS)

    if bound:
        print(f"check_views_liberty: arcs of {len(bound)} inputs end on set_max_delay bounds: {' '.join(sorted(bound))}")
    missing = sum("is missing from the model" in failure for failure in failures)
    if missing:
        print(f"check_views_liberty: {missing} flat arcs are missing from the model")
    for failure in failures[:40]:
        print(f"check_views_liberty: FAIL {failure}")
    if len(failures) > 40:
        print(f"check_views_liberty: FAIL and {len(failures) - 40} more")
    print(f"check_views_liberty: {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
