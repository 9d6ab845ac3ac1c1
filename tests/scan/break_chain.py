#!/usr/bin/env python3
"""A copy of a layout netlist with one scan input moved, so that a chain skips one flop (a bad input for the shift check)."""

import argparse
import re
import sys

from scan_chains import Netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100, help="the flop whose SI is moved, counted from scan_in")
    arguments = parser.parse_args()

    # Walk the chain to the flop before the skipped one
    netlist = Netlist(arguments.netlist)
    target = netlist.find(f"scan_out[{arguments.chain}]")
    net = netlist.find(f"scan_in[{arguments.chain}]")
    members = []
    while len(members) <= arguments.position:
        found = netlist.reach(net, target)
        if len(found) != 1 or found[0][0] != "flop":
            print(f"break_chain: chain {arguments.chain} ends before position {arguments.position}", file=sys.stderr)
            return 1
        members.append(found[0][1])
        net = netlist.net(found[0][1], "QN")
    moved, skipped, source = members[arguments.position], members[arguments.position - 1], members[arguments.position - 2]
    new_net = netlist.pins[source]["QN"]

    # Rewrite the SI connection in the moved flop's instance only
    with open(arguments.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\s\\?" + re.escape(moved) + r"\s*\((?:[^;]*?))\.SI\(\s*(?:\\\S+\s|[^()\s]*)\s*\)", re.S)
    escaped = new_net if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", new_net) else "\\" + new_net + " "
    text, count = pattern.subn(lambda match: match.group(1) + ".SI(" + escaped + ")", text, count=1)
    if count != 1:
        print(f"break_chain: SI of {moved} not found", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break_chain: chain {arguments.chain} position {arguments.position}: SI of {moved} moved from the QN of "
          f"{skipped} to the QN of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
