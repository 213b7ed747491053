#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--dx", type=int, default=54, help="shift in database units, one site by default")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pattern = re.compile(r"^(    - %s \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$" % re.escape(arguments.cell))
    moved = 0
    with open(arguments.def_file) as source, open(arguments.out, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                line = "%s%d%s\n" % (match.group(1), int(match.group(2)) + arguments.dx, match.group(3))
                moved += 1
            target.write(line)
    if moved != 1:
        print("move_cell: %s found %d times" % (arguments.cell, moved), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
