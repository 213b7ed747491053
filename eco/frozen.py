#!/usr/bin/env python3
"""The [frozen] table of the 1.1 sign-off, from the routed 1.0 and 1.1 DEF files."""

import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

REASON = ("the cells named are the gates of the 1.0 read path and register decode that the LAST_STATUS change "
          "leaves without a load, and the u_axi.last_status flops, which are the clock tree's added sinks; "
          "eco/cones.py gives the patch, and runs/11_eco_last_status.rst the record")


class FrozenError(Exception):
    pass


def components(path, physical):
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise FrozenError("%s has no COMPONENTS section" % path)
    found = {}
    for match in COMPONENT.finditer(section.group(1)):
        name, master, rest = match.groups()
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in physical):
            continue
        place = PLACE.search(rest)
        if not place:
            raise FrozenError("%s: %s is not placed" % (path, name))
        found[name.replace("\\", "")] = (master, place.group(2), place.group(3), place.group(4))
    if not found:
        raise FrozenError("%s lists no cells" % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--physical", default="", help="masters of fill and taps, which the table leaves out")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    physical = arguments.physical.split()
    start = components(arguments.start, physical)
    final = components(arguments.final, physical)
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1:] != final[name][1:]]
    stray = [name for name in added if not name.startswith(("eco_", "u_axi.last_status["))]
    if stray:
        raise FrozenError("added cell %s has no name of the patch" % stray[0])

    names = ["u_axi.last_status*"] + removed + resized
    with open(arguments.out, "w") as stream:
        stream.write("# written by eco/frozen.py from the routed 1.0 and 1.1 DEF files: %d cells added, %d removed, "
                     "%d resized, %d moved\n" % (len(added), len(removed), len(resized), len(moved)))
        stream.write("[frozen]\n")
        stream.write('start = "%s"\n' % arguments.start)
        stream.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        stream.write('reason = "%s"\n' % REASON)
        stream.write("except = [\n")
        for name in names:
            stream.write('  "%s",\n' % name)
        stream.write("]\n")
    print("frozen: %d cells added, %d removed, %d resized, %d moved" % (len(added), len(removed), len(resized), len(moved)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, FrozenError) as error:
        print("frozen: %s" % error, file=sys.stderr)
        sys.exit(1)
