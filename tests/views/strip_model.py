#!/usr/bin/env python3
"""A copy of a timing model without the timing groups of the pins that a pattern names, a bad input for
scripts/check_views_liberty.py."""
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced group")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("pattern", help="regular expression of pin names")
    args = parser.parse_args()
    text = open(args.model).read()

    removed = 0
    pieces = []
    position = 0
    for match in re.finditer(r'pin\("([^"]+)"\)', text):
        if match.start() < position or not re.fullmatch(args.pattern, match.group(1)):
            continue
        start = match.start()
        finish = group_end(text, start)
        pin = text[start:finish + 1]
        kept = []
        cursor = 0
        for timing in re.finditer(r"timing\(\)", pin):
            if timing.start() < cursor:
                continue
            end = group_end(pin, timing.start())
            kept.append(pin[cursor:timing.start()])
            removed += 1
            cursor = end + 1
        kept.append(pin[cursor:])
        pieces.append(text[position:start])
        pieces.append("".join(kept))
        position = finish + 1
    pieces.append(text[position:])
    if removed == 0:
        sys.exit("strip_model: nothing was removed")
    open(args.output, "w").write("".join(pieces))
    print(f"strip_model: {removed} timing groups removed")


if __name__ == "__main__":
    main()
