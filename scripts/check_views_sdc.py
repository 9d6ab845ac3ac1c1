#!/usr/bin/env python3
"""Standalone SDC of one mode and corner against the sign-off SDC, both timed on the routed netlist.

Both sessions read the same netlist, parasitics and libraries, and the standalone file names the reference
registers that the sign-off SDC picks at this corner, so each endpoint must have the same slack on both sides.
OpenSTA keeps times in single precision, which at an arrival of 10 ns (a scan period) is a step of about 1 fs,
and the two sessions may add a path's delays in a different order. The slack of each endpoint, and so the worst
slack per clock, may therefore differ by TOLERANCE_PS, twenty such steps.
"""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

TOLERANCE_PS = 0.02

# Nothing in a standalone file may reach outside it
COMMAND = r"(?:^|[;\[{])\s*"
FORBIDDEN = [COMMAND + r"source\b", COMMAND + r"read_sdc\b", COMMAND + r"include\b", COMMAND + r"set\s",
             COMMAND + r"if\b", r"::", r"\benv\(", r"clock_tree_built", r"scan_enable_free", r"SIGNOFF_", r"/opt/",
             r"at_mean_arrival", r"mean_clock_arrival"]


def dump(args, side, sdc, out):
    env = {key: value for key, value in os.environ.items() if not key.startswith("SIGNOFF_")}
    env.update(VIEWS_DB=args.db, VIEWS_SPEF=args.spef, VIEWS_CORNER=args.corner, CHECK_SDC=sdc, CHECK_OUT=out,
               THREADS="2")
    if side == "signoff":
        env["CHECK_MODE"] = args.mode
    log = out + ".log"
    status = 0
    if not args.reuse:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-exit", "scripts/check_views_sdc.tcl"], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    if status != 0 or not os.path.exists(out):
        sys.exit(f"check_views_sdc: the {side} session failed, log in {log}")
    slacks = {}
    with open(out) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"check_views_sdc: unparsed line in {out}: {line.strip()}")
            slacks[(fields[0], fields[1], fields[2])] = float(fields[3])
    if not slacks:
        sys.exit(f"check_views_sdc: no endpoints in {out}")
    return slacks


def worst(slacks):
    found = defaultdict(lambda: float("inf"))
    for (check, _, clock), slack in slacks.items():
        found[(check, clock)] = min(found[(check, clock)], slack)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="standalone SDC of the views")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--signoff-sdc", default="constraints/wetzlar_otas.sdc")
    parser.add_argument("--work", required=True, help="folder for the dumps and logs")
    parser.add_argument("--reuse", action="store_true", help="read the dumps of an earlier run again")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    failures = []
    with open(args.sdc) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for pattern in FORBIDDEN:
                if re.search(pattern, line):
                    failures.append(f"{args.sdc}:{number} reaches outside the file ({pattern})")

    tag = f"{args.mode}_{args.corner}"
    signoff = dump(args, "signoff", args.signoff_sdc, os.path.join(args.work, f"signoff_{tag}.txt"))
    views = dump(args, "views", args.sdc, os.path.join(args.work, f"views_{tag}.txt"))

    only_signoff = sorted(set(signoff) - set(views))
    only_views = sorted(set(views) - set(signoff))
    for key in only_signoff[:10]:
        failures.append(f"{' '.join(key)} is timed under the sign-off SDC only")
    for key in only_views[:10]:
        failures.append(f"{' '.join(key)} is timed under the standalone SDC only")
    if len(only_signoff) + len(only_views) > 20:
        failures.append(f"{len(only_signoff)} and {len(only_views)} endpoints differ in all")

    signoff_worst = worst(signoff)
    views_worst = worst(views)
    print(f"check_views_sdc: {args.mode} at {args.corner}, {len(signoff)} and {len(views)} endpoint checks")
    print(f"{'check':6} {'clock':14} {'sign-off ps':>12} {'standalone ps':>14} {'difference':>11}")
    for key in sorted(set(signoff_worst) | set(views_worst)):
        first = signoff_worst.get(key)
        second = views_worst.get(key)
        if first is None or second is None:
            failures.append(f"{key[0]} of {key[1]} is missing on one side")
            continue
        difference = second - first
        print(f"{key[0]:6} {key[1]:14} {first:12.3f} {second:14.3f} {difference:11.3f}")
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"worst {key[0]} slack of {key[1]} differs by {difference:.3f} ps")
    shared = set(signoff) & set(views)
    largest = max((abs(views[key] - signoff[key]) for key in shared), default=0.0)
    print(f"check_views_sdc: largest difference at one endpoint {largest:.3f} ps")
    if largest > TOLERANCE_PS:
        failures.append(f"slack differs by up to {largest:.3f} ps at one endpoint")

    for failure in failures:
        print(f"check_views_sdc: FAIL {failure}")
    print(f"check_views_sdc: {'FAILED' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
