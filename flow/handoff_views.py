#!/usr/bin/env python3

import argparse
import csv
import re
import sys

SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYER = "M7"
BLOCKED_LAYERS = ["M%d" % number for number in range(1, 8)]
FREE_LAYERS = ("M8", "M9")
TREE_TABLES = {("min_clock_tree_path", "cell_rise"): 0, ("max_clock_tree_path", "cell_rise"): 1,
               ("min_clock_tree_path", "cell_fall"): 2, ("max_clock_tree_path", "cell_fall"): 3}
TREE_TOLERANCE = 0.5


class ViewError(Exception):
    pass


def writer_line(line):
    return "generated-by:" in line


def read_latency(path):
    """{clock: {set: [(slew, [min rise, max rise, min fall, max fall])]}}, falls counted from the falling edge."""
    tables, falls = {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["registers"] and len(words) == 5:
                if int(words[2]) == 0:
                    raise ViewError("%s: no port registers on %s" % (path, words[1]))
                falls[words[1]] = float(words[4])
            elif words[:1] == ["latency"] and len(words) == 8 and words[1] in falls:
                times = [float(word) for word in words[4:]]
                times[2] -= falls[words[1]]
                times[3] -= falls[words[1]]
                tables.setdefault(words[1], {}).setdefault(words[2], []).append((float(words[3]), times))
            else:
                raise ViewError("%s:%d: unreadable line" % (path, number))
    if not tables:
        raise ViewError("%s holds no latency" % path)
    return tables


def number(value):
    return ("%.2f" % value).rstrip("0").rstrip(".")


def liberty(arguments):
    """Takes the writer's line out, and sets the clock tree tables to the port registers' latency."""
    latency = read_latency(arguments.latency)
    with open(arguments.raw) as stream:
        lines = stream.read().split("\n")
    out, pin, kind, table, replaced = [], None, None, None, set()
    for line in lines:
        if writer_line(line):
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, kind, table = match.group(1), None, None
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        match = re.match(r"\s*(cell_rise|cell_fall)\(\w+\)", line)
        if match:
            table = match.group(1)
        if pin in latency and (kind, table) in TREE_TABLES and line.strip().startswith("values("):
            column = TREE_TABLES[(kind, table)]
            given = [float(value) for value in re.search(r'values\("([^"]+)"\)', line).group(1).split(",")]
            every = [times[column] for _, times in latency[pin]["all"]]
            ports = [times[column] for _, times in latency[pin]["port"]]
            if len(given) != len(every) or len(given) != len(ports):
                raise ViewError("%s %s %s: %d values in the model, %d measured" % (pin, kind, table, len(given), len(ports)))
            for model, measured in zip(given, every):
                if abs(model - measured) > TREE_TOLERANCE:
                    raise ViewError("%s %s %s: the model gives %.2f ps, every sink measures %.2f ps"
                                    % (pin, kind, table, model, measured))
            line = line[:line.index("values(")] + 'values("%s");' % ",".join(number(value) for value in ports)
            replaced.add((pin, kind, table))
        out.append(line)
    missing = [(clock, kind, table) for clock in latency for kind, table in TREE_TABLES if (clock, kind, table) not in replaced]
    if missing:
        raise ViewError("no clock tree table %s in %s" % (" ".join(missing[0]), arguments.raw))
    if not any(re.match(r'\s*cell \("sdfec"\)', line) for line in out):
        raise ViewError("%s has no cell sdfec" % arguments.raw)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(out))


def read_lef(path):
    """(size, {pin: (direction, use, [(layer, x0, y0, x1, y1)])}, {layer: [rects]})"""
    size, pins, blocked = None, {}, {}
    pin, layer, inside = None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, inside = words[1], "pin"
                pins[pin] = ["", "", []]
            elif words[0] == "OBS":
                inside, pin = "obs", None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin, inside = None, None
            elif words[0] == "END" and inside == "obs" and len(words) == 1:
                inside = None
            elif words[0] == "DIRECTION" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin][1] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if inside == "pin":
                    pins[pin][2].append((layer,) + rect)
                elif inside == "obs":
                    blocked.setdefault(layer, []).append(rect)
    if size is None:
        raise ViewError("%s has no SIZE" % path)
    return size, pins, blocked


def lef(arguments):
    """Takes the writer's line out and holds the abstract to what the top needs of it."""
    with open(arguments.raw) as stream:
        lines = [line for line in stream if not writer_line(line)]
    with open(arguments.out, "w") as stream:
        stream.writelines(lines)
    (width, height), pins, blocked = read_lef(arguments.out)
    if not pins:
        raise ViewError("%s has no pins" % arguments.out)
    for name, (direction, use, shapes) in pins.items():
        if not shapes:
            raise ViewError("pin %s has no shape" % name)
        layers = {shape[0] for shape in shapes}
        if layers & set(FREE_LAYERS):
            raise ViewError("pin %s lies on %s, which the top keeps" % (name, " ".join(sorted(layers))))
        if name in SUPPLIES and layers != {SUPPLY_LAYER}:
            raise ViewError("supply pin %s lies on %s, not %s alone" % (name, " ".join(sorted(layers)), SUPPLY_LAYER))
    for supply in SUPPLIES:
        if supply not in pins:
            raise ViewError("no supply pin %s" % supply)
    for layer in BLOCKED_LAYERS:
        if (0.0, 0.0, width, height) not in blocked.get(layer, []):
            raise ViewError("%s is not blocked over the whole block" % layer)
    for layer in FREE_LAYERS:
        if layer in blocked:
            raise ViewError("%s is blocked, but the top routes over the block there" % layer)


def pins(arguments):
    """Every pin with its edge, its offset from the south-west corner along that edge, layer and width."""
    (width, height), found, _ = read_lef(arguments.lef)
    rows = []
    for name, (direction, use, shapes) in found.items():
        for layer, x0, y0, x1, y1 in shapes:
            if name in SUPPLIES:
                rows.append((name, direction, "strap", (x0 + x1) / 2, layer, x1 - x0))
                continue
            if y0 <= 0:
                edge, offset, extent = "south", (x0 + x1) / 2, x1 - x0
            elif y1 >= height:
                edge, offset, extent = "north", (x0 + x1) / 2, x1 - x0
            elif x0 <= 0:
                edge, offset, extent = "west", (y0 + y1) / 2, y1 - y0
            elif x1 >= width:
                edge, offset, extent = "east", (y0 + y1) / 2, y1 - y0
            else:
                raise ViewError("pin %s at %.3f %.3f touches no edge" % (name, x0, y0))
            rows.append((name, direction, edge, offset, layer, extent))
    order = {"west": 0, "south": 1, "east": 2, "north": 3, "strap": 4}
    rows.sort(key=lambda row: (order[row[2]], row[3], row[0]))
    with open(arguments.out, "w", newline="") as stream:
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["pin", "direction", "edge", "offset_um", "layer", "width_um"])
        for name, direction, edge, offset, layer, extent in rows:
            table.writerow([name, direction.lower(), edge, "%.3f" % offset, layer, "%.3f" % extent])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("liberty")
    command.add_argument("--raw", required=True)
    command.add_argument("--latency", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("lef")
    command.add_argument("--raw", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("pins")
    command.add_argument("--lef", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"liberty": liberty, "lef": lef, "pins": pins}[arguments.command](arguments)
    except (ViewError, OSError, ValueError) as error:
        print("handoff_views.py %s: %s" % (arguments.command, error), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
