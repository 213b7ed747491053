#!/usr/bin/env python3

import argparse
import re
import sys


class SourceError(Exception):
    pass


def read_straps(path, layer):
    """Vertical special wires on layer for each supply net, as (x, y_low, y_high) in um, and the die's top."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not (units and die and section):
        raise SourceError("%s has no units, die area or special nets" % path)
    scale = float(units.group(1))

    straps = {}
    for body in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        net = body.split()[0]
        found = straps.setdefault(net, [])
        wire = r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s+(?:\+\s+\w+\s+\w+\s+)*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)"
        for match in re.finditer(wire % re.escape(layer), body):
            x0, y0 = int(match.group(2)), int(match.group(3))
            x1 = x0 if match.group(4) == "*" else int(match.group(4))
            y1 = y0 if match.group(5) == "*" else int(match.group(5))
            if x0 == x1 and y0 != y1:
                found.append((x0 / scale, min(y0, y1) / scale, max(y0, y1) / scale))
    return straps, int(die.group(4)) / scale


def crossings(straps, first, pitch, top):
    """Points where horizontal top straps at first + k * pitch cross the given vertical straps."""
    points = set()
    y = first
    while y < top:
        for x, low, high in straps:
            if low <= y <= high:
                points.add((round(x, 4), round(y, 4)))
        y += pitch
    return sorted(points, key=lambda point: (point[1], point[0]))


def toml_lines(layer, sources):
    lines = []
    for net, points in sources.items():
        lines.append("sources.%s = [" % net)
        for y in sorted({y for _, y in points}):
            row = ", ".join('["%s", %s, %s]' % (layer, x, y) for x, at in points if at == y)
            lines.append("  %s," % row)
        lines.append("]")
    return lines


def replace_sources(path, lines):
    """Swap the sources.* arrays of the file's [power] table for new lines, keeping its other keys."""
    with open(path) as stream:
        old = stream.read().split("\n")
    try:
        start = old.index("[power]")
    except ValueError:
        raise SourceError("%s has no [power] table" % path)
    end = start + 1
    while end < len(old) and not old[end].startswith("["):
        end += 1
    kept = []
    skipping = False
    for line in old[start + 1:end]:
        if re.match(r"\s*sources\.\w+\s*=\s*\[", line):
            skipping = not line.rstrip().endswith("]")
            continue
        if skipping:
            skipping = line.strip() != "]"
            continue
        kept.append(line)
    with open(path, "w") as stream:
        stream.write("\n".join(old[:start + 1] + lines + kept + old[end:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M7", help="the block's supply pin layer")
    parser.add_argument("--pitch", type=float, default=20.0, help="pitch of the top's straps for each net")
    parser.add_argument("--first", action="append", required=True, metavar="NET=Y",
                        help="height of a net's first top strap")
    parser.add_argument("--toml", help="configuration whose [power] sources are rewritten")
    arguments = parser.parse_args()

    straps, top = read_straps(arguments.def_file, arguments.layer)
    sources = {}
    for entry in arguments.first:
        net, _, first = entry.partition("=")
        if not straps.get(net):
            raise SourceError("%s has no vertical %s straps on %s" % (arguments.def_file, arguments.layer, net))
        sources[net] = crossings(straps[net], float(first), arguments.pitch, top)
        if not sources[net]:
            raise SourceError("no top strap of %s crosses its %s straps" % (net, arguments.layer))
        print("%s: %d points on %d straps" % (net, len(sources[net]), len(straps[net])), file=sys.stderr)

    lines = toml_lines(arguments.layer, sources)
    if arguments.toml:
        replace_sources(arguments.toml, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (SourceError, OSError, ValueError) as error:
        sys.exit("power_sources: %s" % error)
