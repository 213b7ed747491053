#!/usr/bin/env python3
"""The DRC windows that the wiring of the changed nets crosses, from the final DEF.

The die is cut into the sign-off's grid of windows (33 columns by 7 rows, numbered row x 33 +
column from the south-west corner). Every point of a net's routing statements counts, with '*'
taken from the point before; a RECT patch gives offsets from the point before, not a place, and
is left out. A point outside the die fails.
"""

import argparse
import re
import sys


def net_blocks(path):
    """{net: its text} of the NETS section."""
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError("%s has no NETS section" % path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("%s gives no distance units" % path)
    blocks = {}
    for block in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if match:
            blocks[match.group(1)] = block
    return blocks, int(units.group(1))


def windows(block, units, width, height, columns, rows):
    found = set()
    block = re.sub(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)", "", block)
    for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", block)[1:]:
        x = y = None
        for word_x, word_y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
            if (word_x == "*" and x is None) or (word_y == "*" and y is None):
                raise ValueError("a '*' with no point before it")
            x = x if word_x == "*" else int(word_x) / units
            y = y if word_y == "*" else int(word_y) / units
            column, row = int(x // (width / columns)), int(y // (height / rows))
            if not (0 <= column < columns and 0 <= row < rows):
                raise ValueError("a point at %.3f %.3f outside the die" % (x, y))
            found.add(row * columns + column)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", required=True, help="file with a net name first on each line")
    parser.add_argument("--also", nargs="*", default=[], help="more nets")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=(33, 7), metavar=("COLUMNS", "ROWS"))
    arguments = parser.parse_args()
    with open(arguments.nets) as stream:
        names = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    names = list(dict.fromkeys(names + arguments.also))
    try:
        blocks, units = net_blocks(arguments.def_path)
        crossed = {}
        for name in names:
            if name not in blocks:
                raise ValueError("no net %s in %s" % (name, arguments.def_path))
            for window in windows(blocks[name], units, *arguments.die, *arguments.grid):
                crossed.setdefault(window, []).append(name)
    except (ValueError, OSError) as error:
        print("net_windows: %s" % error, file=sys.stderr)
        return 1
    if not crossed:
        print("net_windows: the nets have no routing", file=sys.stderr)
        return 1
    print("%d nets cross %d windows: %s" % (len(names), len(crossed), " ".join(str(window) for window in sorted(crossed))))
    for window in sorted(crossed):
        print("window %d: %s" % (window, " ".join(sorted(crossed[window]))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
