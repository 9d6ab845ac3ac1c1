#!/usr/bin/env python3
"""Netlist and SDF of the layout in the form the Icarus SDF reader takes"""
import glob
import gzip
import os
import re
import sys

# Escaped characters of the flat instance names, each with its own plain spelling
SPELLING = {".": "_D_", "$": "_S_", "[": "_L_", "]": "_R_", "/": "_F_", ":": "_C_"}
CELL_SUFFIX = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(?:SL|L)\b")
THRESHOLD = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

GENERATOR = ("u_clock_gen_D_", "u_core_reset_sync_D_")
RESET_GATE = "u_core_reset_gate"
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")

# With the option zero, every flop except those of the generator and the reset synchronizers starts at 0. Netlists
# made before the handshake fix need it, because their link state stays unknown after reset and takes the rate
# request with it. The generator and the synchronizers always start unknown, because coming up from that is part
# of what the bench checks.
FLOP_NAME = re.compile(r"_S__S?DFF\w*_$")
STARTING = ("u_clock_gen_D_", "u_core_reset_sync_D_", "u_dfe_reset_sync_D_", "u_ring_reset_sync_D_")

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^(),{}]*?)\s*\)")
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
TRIPLE = re.compile(r"\(([-0-9.:]*)\)")
DIVIDER = re.compile(r"(?<!\\)/")


def plain(name):
    return "".join(SPELLING.get(c, c) for c in name)


def netlist(source, zero):
    """Reads the netlist with plain names and kit cell names; returns its statements and the instances as
    name -> (cell, pins)"""
    escaped = re.compile(r"\\(\S+)")
    instances = {}
    statements = []
    statement = []
    started = 0
    with open(source) as inp:
        for line in inp:
            line = escaped.sub(lambda m: plain(m.group(1)), line)
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            match = INSTANCE.match(text)
            if match:
                pins = {pin: net for pin, net in CONNECTION.findall(match.group(3))}
                instances[match.group(2)] = (match.group(1), pins)
            text = CELL_SUFFIX.sub(r"\1_ASAP7_75t_R", text)
            if zero and match and FLOP_NAME.search(match.group(2)) and not match.group(2).startswith(STARTING):
                text = text.replace(" " + match.group(2), " #(.START(1'b0)) " + match.group(2), 1)
                started += 1
            statements.append((match.group(2) if match else None, text))
    statements.append((None, "".join(statement)))
    print(f"prepare_netlist: {started} flops outside the generator and reset synchronizers start at 0")
    return statements, instances


def split_clock_paths(statements, instances, kept, chains, target):
    """Writes the netlist with a private copy of the clock buffers ahead of the kept flops; returns original -> copy

    The buffers of a clk_core leaf also clock data path flops, which would then be the only ones of the domain with
    a clock delay and would race their zero-delay neighbours. The kept flops get their own copies, which carry the
    delays, and the shared buffers stay at zero delay."""
    copies = {cell: f"{cell}_kept" for chain in chains.values() for cell in chain}
    drivers = {instances[cell][1]["Y"]: cell for cell in copies}
    private = {net: f"{net}_kept" for net in drivers}
    header_done = False
    with open(target, "w") as out:
        for name, text in statements:
            if name in chains and chains[name]:
                net = instances[name][1]["CLK"]
                text = re.sub(r"\.CLK\(\s*" + re.escape(net) + r"\s*\)", f".CLK({private[net]})", text, count=1)
            if text.lstrip().startswith("endmodule"):
                for cell, copy in sorted(copies.items()):
                    master, pins = instances[cell]
                    source = private.get(pins["A"], pins["A"])
                    master = CELL_SUFFIX.sub(r"\1_ASAP7_75t_R", master)
                    out.write(f" {master} {copy} (.A({source}),\n    .Y({private[pins['Y']]}));\n")
            out.write(text)
            if not header_done and text.lstrip().startswith("module "):
                out.write("".join(f" wire {net};\n" for net in sorted(private.values())))
                header_done = True
    print(f"prepare_netlist: {len(copies)} clock buffers copied for the kept flops' own clock paths")
    return copies


def generator_cells(instances):
    """The clock generator, core reset gate and synchronizer, the cells on their nets, and the buffers of the clk_pll
    tree"""
    kept = {name for name in instances if name.startswith(GENERATOR) or name == RESET_GATE}
    for name, (cell, pins) in instances.items():
        if any(net.startswith("u_clock_gen_D_") for net in pins.values()):
            kept.add(name)

    # The clk_pll tree is followed from the port through every buffer and inverter, whatever the tree calls them.
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin != "Y":
                loads.setdefault(net, []).append(name)
    nets = ["clk_pll"]
    tree = set()
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if TREE_CELL.match(cell) and name not in tree and "Y" in pins:
                tree.add(name)
                nets.append(pins["Y"])
    # Clock paths of the kept flops: every buffer or inverter from a flop's clock pin back to the cell that makes
    # the clock (the rate mux for clk_core), so that each flop sees its own tree insertion.
    drivers = {pins["Y"]: name for name, (cell, pins) in instances.items() if "Y" in pins}

    def chain(net):
        found = []
        while net in drivers and TREE_CELL.match(instances[drivers[net]][0]):
            found.append(drivers[net])
            net = instances[drivers[net]][1].get("A")
        return found

    chains = {name: chain(instances[name][1].get("CLK")) for name in kept if "CLK" in instances[name][1]}
    leaves = set(cell for cells in chains.values() for cell in cells)
    print(f"prepare_netlist: {len(leaves - kept - tree)} clock tree cells on the clock paths of kept flops: "
          + " ".join(sorted(leaves - kept - tree)))

    # Both inputs of the core reset gate, back through the buffers and inverters to the port and the generator's
    # synchronizer, so that the release order is decided with the delays of both paths.
    if RESET_GATE not in instances:
        sys.exit(f"prepare_netlist: no {RESET_GATE} in the netlist")
    gate_inputs = set()
    for pin, net in instances[RESET_GATE][1].items():
        if pin != "Y":
            gate_inputs.update(chain(net))
    print(f"prepare_netlist: {len(gate_inputs - kept - tree - leaves)} buffers and inverters added ahead of "
          f"{RESET_GATE}: " + " ".join(sorted(gate_inputs - kept - tree - leaves)))
    return kept | tree | gate_inputs, chains, len(tree)


def read_senses(cells):
    """Timing sense or clock edge of every arc of the given cells, from the kit's Liberty"""
    senses = {}
    wanted = {}
    for cell in cells:
        match = re.match(r"(\w+)_ASAP7_75t_(\w+)$", cell)
        wanted.setdefault(THRESHOLD[match.group(2)], set()).add(cell)
    library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    for threshold, names in wanted.items():
        for path in sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_*_{threshold}_SS_nldm_*.lib*"))):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for name in names:
                start = text.find(f"cell ({name})")
                if start < 0:
                    continue
                senses[name] = cell_senses(text, start)
    missing = set(cells) - set(senses)
    if missing:
        raise SystemExit(f"prepare_netlist: no Liberty for {' '.join(sorted(missing))}")
    return senses


def cell_senses(text, start):
    """(related pin, output pin) -> positive_unate, negative_unate, non_unate, rising_edge or falling_edge"""
    depth = 0
    groups = []
    senses = {}
    # Some attributes of the kit's Liberty lack the semicolon, so an attribute ends at the line end too.
    token = re.compile(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"\n{}]*)\"?\s*;?")
    for match in token.finditer(text, start):
        if match.group(1):
            groups.append([match.group(1), match.group(2), {}])
            depth += 1
        elif match.group(0) == "}":
            kind, name, attributes = groups.pop()
            depth -= 1
            if kind == "timing":
                pin = next(group[1] for group in reversed(groups) if group[0] == "pin")
                timing_type = attributes.get("timing_type", "combinational")
                if timing_type in ("rising_edge", "falling_edge"):
                    sense = timing_type
                else:
                    sense = attributes.get("timing_sense", "non_unate")
                for related in attributes.get("related_pin", "").split():
                    senses[(related, pin)] = sense
            if depth == 0:
                return senses
        elif groups:
            groups[-1][2][match.group(3)] = match.group(4).strip()
    return senses


def values(text):
    """The delay triples of an IOPATH or INTERCONNECT as [rise, fall], each [min, typ, max] with None when empty"""
    triples = [[float(v) if v else None for v in (triple.split(":") * 3)[:3]] if triple else [None] * 3
               for triple in TRIPLE.findall(text)]
    if len(triples) == 1:
        triples = [triples[0], list(triples[0])]
    return triples[:2]


def add(delay, wire):
    return [None if d is None else d + (w or 0.0) for d, w in zip(delay, wire)]


def fold(arc, wire, sense):
    """Adds the wire delay to the input pin to a cell arc, matching the input transition to the output one"""
    rise, fall = wire
    if sense == "positive_unate":
        return [add(arc[0], rise), add(arc[1], fall)]
    if sense == "negative_unate":
        return [add(arc[0], fall), add(arc[1], rise)]
    if sense == "rising_edge":
        return [add(arc[0], rise), add(arc[1], rise)]
    if sense == "falling_edge":
        return [add(arc[0], fall), add(arc[1], fall)]
    worst = [max(r or 0.0, f or 0.0) for r, f in zip(rise, fall)]
    return [add(arc[0], worst), add(arc[1], worst)]


def latest(old, new):
    return [[max(x, y) if x is not None and y is not None else (x if y is None else y) for x, y in zip(a, b)]
            for a, b in zip(old, new)]


def sdf(source, target, kept, instances, copies):
    """Writes the IOPATHs of the kept cells and the clock buffer copies with the wire delays to their inputs folded
    in, and nothing else"""
    escaped = re.compile(r"\\(.)")
    read = kept | set(copies)
    arcs = {}
    wires = {}
    name = None
    conditional = False
    with open(source) as inp:
        for line in inp:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                name = plain(escaped.sub(r"\1", stripped[len("(INSTANCE"):].rstrip(")").strip()))
                continue
            if stripped.startswith("(COND"):
                conditional = True
                continue
            if stripped.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(stripped)
                sink = DIVIDER.split(match.group(2))
                owner = plain(escaped.sub(r"\1", "/".join(sink[:-1])))
                if len(sink) > 1 and owner in read:
                    wires[(owner, sink[-1])] = values(match.group(3))
                continue
            if stripped.startswith("(IOPATH") and name in read:
                match = IOPATH.match(stripped[:-1] if conditional else stripped)
                key = (match.group(1), match.group(2))
                delay = values(match.group(3))
                cell_arcs = arcs.setdefault(name, {})
                # Icarus takes no COND, so each arc keeps the unconditional IOPATH or else the latest COND one.
                if key not in cell_arcs or (cell_arcs[key][0] and not conditional):
                    cell_arcs[key] = (conditional, delay)
                elif cell_arcs[key][0] == conditional:
                    cell_arcs[key] = (conditional, latest(cell_arcs[key][1], delay))
            conditional = False

    # Arcs from pins on tie cells never switch, and Icarus merges such a pin with any other pin on the same tie net,
    # so the reader would not find the arc.
    ties = {pins.get("H", pins.get("L")) for cell, pins in instances.values() if cell.startswith("TIE")}
    tied = 0
    for name, cell_arcs in arcs.items():
        for key in [key for key in cell_arcs if instances[name][1].get(key[0]) in ties]:
            del cell_arcs[key]
            tied += 1

    senses = read_senses({instances[name][0] for name in arcs})
    folded = 0
    dropped = []
    for (name, pin), wire in wires.items():
        cell = instances[name][0]
        hits = [key for key in arcs.get(name, {}) if key[0] == pin]
        if not hits:
            dropped.append((max(v for triple in wire for v in triple if v is not None), f"{name}/{pin}"))
            continue
        for key in hits:
            conditional, delay = arcs[name][key]
            arcs[name][key] = (conditional, fold(delay, wire, senses[cell].get(key, "non_unate")))
        folded += 1
    unate = sum(1 for (name, pin) in wires for key in arcs.get(name, {})
                if key[0] == pin and senses[instances[name][0]].get(key, "non_unate") == "non_unate")

    # The copies take the delays of their originals, which keep theirs only where they are kept for another reason.
    for original, copy in copies.items():
        instances[copy] = instances[original]
        arcs[copy] = arcs.get(original, {})
        if original not in kept:
            arcs.pop(original, None)

    # Icarus reads SDF values in the time unit of the cell models (1 ns) whatever the TIMESCALE line says,
    # so the delays are written in ns.
    def text(triple):
        return ":".join("" if v is None else f"{v / 1000.0:.6f}" for v in triple)

    with open(target, "w") as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "wetzlar_otas")\n (DIVIDER /)\n (TIMESCALE 1ns)\n')
        for name in sorted(arcs):
            cell = CELL_SUFFIX.sub(r"\1_ASAP7_75t_R", instances[name][0])
            out.write(f' (CELL\n  (CELLTYPE "{cell}")\n  (INSTANCE {name})\n  (DELAY\n   (ABSOLUTE\n')
            for (pin, output), (conditional, delay) in arcs[name].items():
                out.write(f"    (IOPATH {pin} {output} ({text(delay[0])}) ({text(delay[1])}))\n")
            out.write("   )\n  )\n )\n")
        out.write(")\n")
    print(f"prepare_netlist: annotating {len(arcs)} cells, {sum(len(a) for a in arcs.values())} IOPATHs, "
          f"{folded} wire delays folded into them ({unate} on non-unate arcs at their larger value), "
          f"{tied} arcs from tie cells left out")
    dropped.sort(reverse=True)
    print(f"prepare_netlist: {len(dropped)} wire delays to pins without an arc left out, the largest "
          + ", ".join(f"{pin} {delay:.3f} ps" for delay, pin in dropped[:3]))


if __name__ == "__main__":
    if len(sys.argv) not in (5, 6) or sys.argv[5:] not in ([], ["zero"]):
        sys.exit("usage: prepare_netlist.py NETLIST SDF NETLIST_OUT SDF_OUT [zero]")
    statements, instances = netlist(sys.argv[1], sys.argv[5:] == ["zero"])
    kept, chains, tree = generator_cells(instances)
    print(f"prepare_netlist: {len(kept)} instances of the clock generator, core reset gate and synchronizer "
          f"and clk_pll tree ({tree} tree cells)")
    if tree == 0 or not any(name.startswith("u_clock_gen_D_u_mux_out_nand") for name in kept):
        sys.exit("prepare_netlist: clock generator or clk_pll tree not found")
    copies = split_clock_paths(statements, instances, kept, chains, sys.argv[3])
    sdf(sys.argv[2], sys.argv[4], kept, instances, copies)
