#!/usr/bin/env python3

import argparse
import collections
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}


class DefError(Exception):
    pass


def read_lef_layers(paths):
    """Layer order and the layers of each fixed via, from the technology LEF."""
    layers = []
    vias = {}
    for path in paths:
        via = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    if words[1] not in layers:
                        layers.append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via is not None and words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
                elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return layers, vias


def split_sections(path):
    """Each section of a DEF as its lines, and the lines outside sections as the header."""
    sections = collections.OrderedDict()
    sections["header"] = []
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if current is None:
                if words and words[0] in SECTIONS:
                    current = words[0]
                    if current in sections:
                        raise DefError("%s has two %s sections" % (path, current))
                    sections[current] = [line]
                else:
                    sections["header"].append(line)
            else:
                sections[current].append(line)
                if words[:2] == ["END", current]:
                    current = None
    if current is not None:
        raise DefError("%s ends inside its %s section" % (path, current))
    return sections


def entries(lines):
    """The statements of a section, each from its dash to its semicolon, joined."""
    result = []
    text = []
    for line in lines[1:-1]:
        stripped = line.strip()
        if not text and not stripped.startswith("- "):
            raise DefError("unreadable line: %s" % stripped)
        text.append(stripped)
        if stripped.endswith(";"):
            result.append(" ".join(text))
            text = []
    if text:
        raise DefError("unfinished statement: %s" % " ".join(text)[:200])
    return result


def read_vias(lines):
    vias = {}
    for entry in entries(lines) if lines else []:
        words = entry.split()
        name = words[1]
        if "+ LAYERS" in entry:
            at = words.index("LAYERS")
            vias[name] = words[at + 1:at + 4]
        else:
            vias[name] = [words[at + 1] for at, word in enumerate(words) if word == "RECT"]
    return vias


def read_components(lines):
    cells = {}
    pattern = re.compile(r"^- (\S+) (\S+)(?: .*?)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)| \+ (UNPLACED))")
    for entry in entries(lines):
        match = pattern.match(entry)
        if not match:
            raise DefError("unreadable component: %s" % entry[:200])
        name, master, status, x, y, orient, unplaced = match.groups()
        cells[name] = (master, unplaced or status, (int(x), int(y)) if x else None, orient)
    return cells


def read_nets(lines):
    """Each net's connections and the text of its wiring."""
    nets = {}
    for entry in entries(lines):
        words = entry.rstrip(";").split()
        name = words[1]
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            end = words.index(")", at)
            pins.append(" ".join(words[at + 1:end]))
            at = end + 1
        wiring = []
        other = []
        in_wiring = False
        while at < len(words):
            word = words[at]
            if word == "+" and at + 1 < len(words):
                keyword = words[at + 1]
                in_wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                (wiring if in_wiring else other).append(keyword)
                at += 2
                continue
            (wiring if in_wiring else other).append(word)
            at += 1
        nets[name] = (tuple(sorted(pins)), " ".join(other), wiring)
    return nets


def wire_shapes(words, via_layers):
    """Shapes of a net's wiring: (layer, kind, key) for every segment, patch and via."""
    shapes = collections.Counter()
    at = 0
    layer = None
    point = None

    def number(token, previous):
        if token == "*":
            if previous is None:
                raise DefError("'*' without a previous point")
            return previous
        return int(token)

    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[at + 1]
            point = None
            at += 2
            continue
        if word in ("TAPER",):
            at += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
            continue
        if word == "(":
            end = words.index(")", at)
            values = words[at + 1:end]
            if len(values) not in (2, 3):
                raise DefError("unreadable point %s" % " ".join(values))
            x = number(values[0], point[0] if point else None)
            y = number(values[1], point[1] if point else None)
            extension = values[2] if len(values) == 3 else ""
            new = (x, y, extension)
            if point is not None:
                ends = tuple(sorted([point, new]))
                shapes[(layer, "wire", ("segment",) + ends)] += 1
            point = new
            at = end + 1
            continue
        if word == "RECT":
            values = [int(value) for value in words[at + 2:at + 6]]
            if point is None or words[at + 1] != "(" or words[at + 6] != ")":
                raise DefError("unreadable patch")
            box = (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])
            shapes[(layer, "wire", ("patch",) + box)] += 1
            at += 7
            continue
        if word == "VIRTUAL":
            end = words.index(")", at)
            values = words[at + 2:end]
            point = (number(values[0], point[0]), number(values[1], point[1]), "")
            at = end + 1
            continue
        if word in via_layers:
            if point is None:
                raise DefError("via %s without a point" % word)
            orient = ""
            if at + 1 < len(words) and words[at + 1] in ORIENTS:
                orient = words[at + 1]
                at += 1
            for via_layer in via_layers[word]:
                shapes[(via_layer, "via", (word, point[0], point[1], orient))] += 1
            metals = [name for name in via_layers[word] if name != layer]
            if layer in via_layers[word] and metals:
                layer = metals[-1] if via_layers[word].index(layer) == 0 else metals[0]
            at += 1
            continue
        raise DefError("unreadable wiring word %s" % word)
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF")
    parser.add_argument("--held-wires", default="", help="layers on which no wire may change, as M1,M2")
    arguments = parser.parse_args()

    try:
        layer_order, via_layers = read_lef_layers(arguments.lef)
        start = split_sections(arguments.start)
        final = split_sections(arguments.final)
        for section in ("COMPONENTS", "NETS"):
            if section not in start or section not in final:
                raise DefError("a DEF has no %s section" % section)
        via_layers.update(read_vias(start.get("VIAS")))
        via_layers.update(read_vias(final.get("VIAS")))
        start_cells = read_components(start["COMPONENTS"])
        final_cells = read_components(final["COMPONENTS"])
        start_nets = read_nets(start["NETS"])
        final_nets = read_nets(final["NETS"])
    except (DefError, OSError, ValueError, IndexError) as error:
        print("compare: cannot read the layouts: %s" % error)
        return 2

    failed = False

    # cells
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved = []
    resized = []
    turned = []
    status = []
    for name in sorted(set(start_cells) & set(final_cells)):
        old = start_cells[name]
        new = final_cells[name]
        if old[0] != new[0]:
            resized.append(name)
        if old[2] != new[2]:
            moved.append(name)
        if old[3] != new[3]:
            turned.append(name)
        if old[1] != new[1]:
            status.append(name)
    print("cells: %d in %s, %d in %s" % (len(start_cells), arguments.start, len(final_cells), arguments.final))
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                         ("re-oriented", turned), ("status changed", status)):
        print("cells %-15s %d%s" % (label, len(names), (": " + " ".join(names[:20])) if names else ""))
        failed |= bool(names)

    # sections other than cells and nets
    changed_sections = []
    for section in sorted(set(start) | set(final)):
        if section in ("COMPONENTS", "NETS"):
            continue
        if start.get(section) != final.get(section):
            changed_sections.append(section)
    print("special nets changed: %s" % ("yes" if "SPECIALNETS" in changed_sections else "no"))
    print("other sections changed: %s" % (" ".join(changed_sections) if changed_sections else "none"))
    failed |= bool(changed_sections)

    # nets
    new_nets = sorted(set(final_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(final_nets))
    rewired = sorted(name for name in set(start_nets) & set(final_nets) if start_nets[name][0] != final_nets[name][0])
    print("nets: %d added, %d removed, %d with changed connections" % (len(new_nets), len(lost_nets), len(rewired)))
    for name in new_nets:
        print("  added %s" % name)
    for name in lost_nets:
        print("  removed %s" % name)

    rerouted = []
    reordered = []
    layer_wires = collections.Counter()
    layer_vias = collections.Counter()
    try:
        for name in sorted(set(start_nets) | set(final_nets)):
            old = start_nets.get(name, ((), "", []))
            new = final_nets.get(name, ((), "", []))
            if old[2] == new[2]:
                continue
            old_shapes = wire_shapes(old[2], via_layers)
            new_shapes = wire_shapes(new[2], via_layers)
            if old_shapes == new_shapes:
                reordered.append(name)
                continue
            rerouted.append(name)
            difference = (old_shapes - new_shapes) + (new_shapes - old_shapes)
            for layer, kind in {(layer, kind) for layer, kind, key in difference}:
                (layer_wires if kind == "wire" else layer_vias)[layer] += 1
    except DefError as error:
        print("compare: cannot read the wiring of %s: %s" % (name, error))
        return 2
    print("nets rerouted: %d" % len(rerouted))
    for name in rerouted:
        print("  %s" % name)
    if reordered:
        print("nets with reordered but equal wiring: %d" % len(reordered))

    print("nets changed on each layer (wires, vias touching the layer):")
    print("  %-6s %6s %6s" % ("layer", "wires", "vias"))
    for layer in layer_order:
        if not re.match(r"^(M\d+|V\d+)$", layer):
            continue
        print("  %-6s %6d %6d" % (layer, layer_wires[layer], layer_vias[layer]))

    for layer in filter(None, arguments.held_wires.split(",")):
        if layer_wires[layer]:
            print("wires changed on held layer %s in %d nets" % (layer, layer_wires[layer]))
            failed = True

    print("compare: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
