#!/usr/bin/env python3
"""Clock-tree targets from the clock reports of every mode and corner (clock_MODE_CORNER.rpt)."""

import re
import sys
from pathlib import Path

MODES = ("n30", "n15", "shift")
CORNERS = ("SS", "FF", "TT")
CLOCKS = ("clk_core", "clk_dfe", "clk_ring")

# Limits in ns; clock slew at the register clock pins is judged at TT, as in sign-off
INSERTION_LIMITS = {"clk_core": 0.420, "clk_dfe": 0.350}
SKEW_LIMIT = 0.080
CLOCK_SLEW_LIMIT = 0.060

NUMBER = r"(-?\d+\.\d+)"


def read_report(path, mode, corner):
    """Figures of one report, or a list of reasons why it cannot be read."""
    if not path.is_file():
        return None, [f"{path}: missing"]
    text = path.read_text(errors="replace")
    problems = []
    if not re.search(rf"^end {mode} {corner}$", text, re.MULTILINE):
        problems.append(f"{path}: no end line, the report is truncated or its session failed")
    figures = {}
    for clock in CLOCKS:
        for kind in ("min", "max"):
            match = re.search(rf"^insertion {clock} {mode} {corner} {kind} {NUMBER} \S+$", text, re.MULTILINE)
            if match:
                figures[(clock, kind)] = float(match.group(1))
            else:
                problems.append(f"{path}: no {kind} insertion for {clock}")
        match = re.search(rf"^skew {clock} {mode} {corner} {NUMBER}$", text, re.MULTILINE)
        if match:
            figures[(clock, "skew")] = float(match.group(1))
        else:
            problems.append(f"{path}: no skew for {clock}")
        match = re.search(rf"^clock_slew {clock} {mode} {corner} max {NUMBER} \S+$", text, re.MULTILINE)
        if match:
            figures[(clock, "slew")] = float(match.group(1))
        else:
            problems.append(f"{path}: no clock slew for {clock}")
    for check in ("setup_wns", "hold_wns"):
        match = re.search(rf"^slack {mode} {corner} {check} {NUMBER}$", text, re.MULTILINE)
        if match:
            figures[check] = float(match.group(1))
        else:
            problems.append(f"{path}: no {check}")
    return figures, problems


def check(folder):
    misses = []
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"clock_{mode}_{corner}.rpt"
            figures, problems = read_report(path, mode, corner)
            misses.extend(problems)
            if problems:
                continue
            where = f"{mode} {corner}"
            for clock, limit in INSERTION_LIMITS.items():
                value = figures[(clock, "max")]
                if value > limit:
                    misses.append(f"{where}: {clock} insertion {value:.3f} ns over {limit:.3f}")
            for clock in CLOCKS:
                value = figures[(clock, "skew")]
                if value > SKEW_LIMIT:
                    misses.append(f"{where}: {clock} skew {value:.3f} ns over {SKEW_LIMIT:.3f}")
                # Skew must agree with the two insertion figures it comes from.
                spread = figures[(clock, "max")] - figures[(clock, "min")]
                if abs(spread - value) > 0.0015:
                    misses.append(f"{where}: {clock} skew {value:.3f} ns disagrees with insertion {spread:.3f}")
            if corner == "TT":
                for clock in CLOCKS:
                    value = figures[(clock, "slew")]
                    if value > CLOCK_SLEW_LIMIT:
                        misses.append(f"{where}: {clock} clock slew {value:.4f} ns over {CLOCK_SLEW_LIMIT:.3f}")
            if corner == "SS" and figures["setup_wns"] < 0:
                misses.append(f"{where}: setup WNS {figures['setup_wns']:.3f} ns")
            if corner == "FF" and figures["hold_wns"] < 0:
                misses.append(f"{where}: hold WNS {figures['hold_wns']:.3f} ns")
    return misses


def main():
    if len(sys.argv) != 2:
        print("usage: check_clock.py REPORT_FOLDER", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        print(f"check_clock: {folder} is not a folder")
        return 1
    misses = check(folder)
    for miss in misses:
        print(miss)
    if misses:
        print(f"check_clock: FAIL, {len(misses)} misses")
        return 1
    print(f"check_clock: PASS, {len(MODES) * len(CORNERS)} reports in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
