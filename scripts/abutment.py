#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

import klayout.db as db

from layout_reader import read_lef
from verdict import CheckError, conclude, need

EDGE_BAND_NM = 2000


def nm(text):
    return int(round(float(text) * 1000))


def read_macro(path, name):
    """The macro's size and {pin: [(layer, (x1, y1, x2, y2))]} in nm."""
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", "", stream.read())
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        raise CheckError("%s has no macro %s" % (path, name))
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise CheckError("%s: %s has no SIZE" % (path, name))
    if re.search(r"^\s*ORIGIN\s+(?!0(\.0*)?\s+0(\.0*)?\s*;)", body, re.M):
        raise CheckError("%s: %s has an ORIGIN other than 0 0" % (path, name))
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin.group(2), re.S | re.M):
            layer = None
            for line in port.group(1).split(";"):
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                    if layer is None or len(numbers) != 4:
                        raise CheckError("%s: pin %s has an unreadable RECT: %s" % (path, pin.group(1), line.strip()))
                    x1, y1, x2, y2 = (nm(number) for number in numbers)
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif words[0] in ("POLYGON", "VIA"):
                    raise CheckError("%s: pin %s has a %s, which this check does not read" % (path, pin.group(1), words[0]))
                elif words[0] not in ("CLASS", "WIDTH", "DESIGNRULEWIDTH"):
                    raise CheckError("%s: pin %s has an unreadable line: %s" % (path, pin.group(1), line.strip()))
        if not shapes:
            raise CheckError("%s: pin %s has no shape" % (path, pin.group(1)))
        pins[pin.group(1)] = shapes
    if not pins:
        raise CheckError("%s: %s has no pins" % (path, name))
    return (nm(size.group(1)), nm(size.group(2))), pins


def read_rules(path):
    """{layer: (kind, [(width, spacing)])} of the routing and cut layers, in nm."""
    with open(path) as stream:
        text = stream.read()
    rules = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        body = re.sub(r"#.*", "", match.group(2))
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        table = []
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if plain:
            table.append((0, nm(plain.group(1))))
        rows = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+\s+(.*?);", body, re.S | re.M)
        if rows:
            table += [(nm(width), nm(space)) for width, space in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", rows.group(1))]
        default = re.search(r"SPACINGTABLE\s+DEFAULT\s+([\d.]+)", body)
        if default:
            table.append((0, nm(default.group(1))))
        rules[match.group(1)] = (kind.group(1), sorted(table))
    return rules


def spacing(rules, layer, width):
    """The spacing that a shape of this width needs, or None where the LEF gives no rule."""
    if layer not in rules or not rules[layer][1]:
        return None
    return max(space for least, space in rules[layer][1] if least <= width)


def read_def(path):
    """Die box, rows [(site, x, y, orient, count, step)] and followpin rails {(layer, y): (net, width)}, in nm."""
    units = die = None
    rows, rails = [], {}
    net = None
    in_special = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                words = line.split()
                if len(words) < 11 or words[6] != "DO" or words[8] != "BY" or words[9] != "1":
                    raise CheckError("%s: unreadable row: %s" % (path, line.strip()))
                rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                if "FOLLOWPIN" in line:
                    shape = re.search(r"(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+FOLLOWPIN\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                                      r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                    if not shape:
                        if re.search(r"FOLLOWPIN\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+\s*;?\s*$", line):
                            continue
                        raise CheckError("%s: unreadable rail: %s" % (path, line.strip()))
                    rails[(shape.group(1), int(shape.group(4)))] = (net, int(shape.group(2)))
    if units is None or die is None or len(die) != 4 or not rows:
        raise CheckError("%s has no UNITS, DIEAREA or ROW" % path)
    scale = 1000 / units
    rows = [(site, round(x * scale), round(y * scale), orient, count, round(step * scale))
            for site, x, y, orient, count, step in rows]
    rails = {(layer, round(y * scale)): (name, round(width * scale)) for (layer, y), (name, width) in rails.items()}
    return [round(value * scale) for value in die], rows, rails


def layer_map(technology):
    """{name: (layer, datatype)} from the KLayout technology's LEF/DEF layer map."""
    with open(technology) as stream:
        text = stream.read()
    found = {}
    for block in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*(\S+)\s*:\s*(\d+)/(\d+)\s*'", block):
            found[name] = (int(layer), int(datatype))
    for name in ("M1", "M1.PIN", "M1.LABEL"):
        if name not in found:
            raise CheckError("%s maps no layer %s" % (technology, name))
    return found


def check_lef(arguments, width, pins, report):
    """Chain pins of the west copy against those of the east copy, and no other pin at the shared edge."""
    failures = []
    outputs = sorted(name for name in pins if name.startswith(arguments.east_prefix))
    inputs = sorted(name for name in pins if name.startswith(arguments.west_prefix))
    if not outputs:
        raise CheckError("the LEF has no %s* pins" % arguments.east_prefix)
    for name in inputs:
        if arguments.east_prefix + name[len(arguments.west_prefix):] not in pins:
            failures.append("%s has no %s twin" % (name, arguments.east_prefix))
    span, met = [], 0
    for name in outputs:
        twin = arguments.west_prefix + name[len(arguments.east_prefix):]
        if twin not in pins:
            failures.append("%s has no %s twin" % (name, arguments.west_prefix))
            continue
        west = [(layer, box) for layer, box in pins[name] if box[2] == width]
        east = [(layer, box) for layer, box in pins[twin] if box[0] == 0]
        if not west or not east:
            failures.append("%s or %s does not reach its edge" % (name, twin))
            continue
        west_edges = sorted((layer, box[1], box[3]) for layer, box in west)
        east_edges = sorted((layer, box[1], box[3]) for layer, box in east)
        if west_edges != east_edges:
            failures.append("%s %s against %s %s" % (name, describe(west_edges), twin, describe(east_edges)))
        else:
            met += 1
        span += [box[1] for _, box in west] + [box[3] for _, box in west]
    nearest = None
    for name, shapes in pins.items():
        for layer, box in shapes:
            if not name.startswith(arguments.east_prefix):
                gap = width - box[2]
                if gap <= 0:
                    failures.append("%s reaches the east edge on %s" % (name, layer))
                nearest = gap if nearest is None else min(nearest, gap)
            if not name.startswith(arguments.west_prefix):
                gap = box[0]
                if gap <= 0:
                    failures.append("%s reaches the west edge on %s" % (name, layer))
                nearest = gap if nearest is None else min(nearest, gap)
    layers = sorted({layer for name in outputs for layer, _ in pins[name]})
    report.append("LEF: %d of %d chain pins meet their twins on %s, y %.3f to %.3f um; nearest other pin %.3f um "
                  "from the edge" % (met, len(outputs), " ".join(layers), min(span or [0]) / 1000, max(span or [0]) / 1000,
                     (nearest or 0) / 1000))
    return failures


def describe(edges):
    return ", ".join("%s y %.3f to %.3f" % (layer, low / 1000, high / 1000) for layer, low, high in edges)


def merge(arguments, width):
    """Writes the two copies into one GDS and reads it back."""
    layout = db.Layout()
    layout.read(arguments.gds)
    block = layout.cell(arguments.macro)
    if block is None:
        raise CheckError("%s holds no cell %s" % (arguments.gds, arguments.macro))
    top = layout.create_cell(arguments.macro + "_pair")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(round(width / (layout.dbu * 1000)), 0)))
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    os.makedirs(os.path.dirname(os.path.abspath(arguments.pair_gds)), exist_ok=True)
    top.write(arguments.pair_gds, options)

    merged = db.Layout()
    merged.read(arguments.pair_gds)
    pair = merged.cell(arguments.macro + "_pair")
    if pair is None or pair.child_instances() != 2:
        raise CheckError("%s does not hold the two copies" % arguments.pair_gds)
    return merged, pair


def edge_shapes(layout, top, layer_index, box, max_depth=None):
    """(polygon, None) or (None, text) for each shape of a layer that touches the box, in the top's coordinates."""
    found = []
    iterator = top.begin_shapes_rec_touching(layer_index, box)
    if max_depth is not None:
        iterator.max_depth = max_depth
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            found.append((None, shape.text.transformed(iterator.trans())))
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            found.append((shape.polygon.transformed(iterator.trans()), None))
        iterator.next()
    return found


def distance(first, second):
    dx = max(0, second.left - first.right, first.left - second.right)
    dy = max(0, second.bottom - first.top, first.bottom - second.top)
    return math.hypot(dx, dy)


def check_gds(arguments, width, height, lef_pins, layers, rules, report):
    failures = []
    layout, top = merge(arguments, width)
    scale = layout.dbu * 1000
    edge = round(width / scale)
    band = db.Box(edge - round(EDGE_BAND_NM / scale), 0, edge + round(EDGE_BAND_NM / scale), round(height / scale))

    # pins and their labels at the shared edge
    pins = {"west": {}, "east": {}}
    for name, (number, datatype) in layers.items():
        if not name.endswith(".PIN"):
            continue
        metal = name[:-4]
        index = layout.find_layer(number, datatype)
        label = layers.get(metal + ".LABEL")
        label_index = layout.find_layer(*label) if label else None
        if index is None:
            continue
        shapes = [polygon for polygon, _ in edge_shapes(layout, top, index, band) if polygon is not None]
        texts = [text for _, text in edge_shapes(layout, top, label_index, band)] if label_index is not None else []
        texts += [text for _, text in edge_shapes(layout, top, index, band) if text is not None]
        for polygon in shapes:
            box = polygon.bbox()
            side = "west" if box.right <= edge else "east"
            names = {text.string for text in texts if text is not None and box.contains(text.trans.disp.to_p())}
            touching = box.right == edge if side == "west" else box.left == edge
            if len(names) != 1:
                if touching:
                    failures.append("a %s pin shape at y %.3f um on the shared edge has labels %s"
                                    % (metal, box.bottom * scale / 1000, sorted(names) or "none"))
                continue
            if touching:
                pins[side].setdefault(names.pop(), []).append((metal, box))

    chain = {"west": arguments.east_prefix, "east": arguments.west_prefix}
    for side, prefix in chain.items():
        for name in pins[side]:
            if not name.startswith(prefix):
                failures.append("pin %s of the %s copy reaches the shared edge" % (name, side))
    matched = 0
    for name, west in sorted(pins["west"].items()):
        if not name.startswith(arguments.east_prefix):
            continue
        twin = arguments.west_prefix + name[len(arguments.east_prefix):]
        east = pins["east"].get(twin)
        west_edges = sorted((metal, box.bottom, box.top) for metal, box in west)
        east_edges = sorted((metal, box.bottom, box.top) for metal, box in (east or []))
        if west_edges != east_edges:
            failures.append("GDS %s against %s: %s, %s" % (name, twin, west_edges, east_edges or "no pin"))
            continue
        matched += 1
    agreed = 0
    for side, prefix, reach in (("west", arguments.east_prefix, width), ("east", arguments.west_prefix, 0)):
        for name in sorted(lef_pins):
            if not name.startswith(prefix):
                continue
            lef = sorted((layer, box[1], box[3]) for layer, box in lef_pins[name] if reach in (box[0], box[2]))
            drawn = sorted((metal, round(box.bottom * scale), round(box.top * scale))
                           for metal, box in pins[side].get(name, []))
            if lef != drawn:
                failures.append("the GDS pin of %s differs from the LEF" % name)
            else:
                agreed += 1
    expected = sorted(name for name in lef_pins if name.startswith(arguments.east_prefix))
    if matched != len(expected):
        failures.append("%d of %d chain pins meet in the GDS" % (matched, len(expected)))

    # every other shape keeps clear of the shared edge, and the two copies keep their spacing
    chain_boxes = {side: [(metal, box, name) for name, shapes in pins[side].items() for metal, box in shapes]
                   for side in pins}
    clearances = []
    for name, (number, datatype) in sorted(layers.items()):
        if "." in name or name in ("BOUNDARY", "DIEAREA"):
            continue
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = {"west": [], "east": []}
        for polygon, _ in edge_shapes(layout, top, index, band):
            if polygon is None:
                continue
            box = polygon.bbox()
            if box.left < edge < box.right:
                failures.append("a %s shape crosses the shared edge at y %.3f um" % (name, box.bottom * scale / 1000))
                continue
            side = "west" if box.right <= edge else "east"
            owner = [pin for metal, pin_box, pin in chain_boxes[side] if metal == name and box.touches(pin_box)]
            touching = box.right == edge if side == "west" else box.left == edge
            if touching and not owner:
                failures.append("a %s shape of the %s copy reaches the shared edge at y %.3f um"
                                % (name, side, box.bottom * scale / 1000))
            shapes[side].append((box, owner[0] if owner else None))
        if name not in rules:
            continue
        # pairs sorted by their clearance from the edge, which bounds their distance from below
        west = sorted(((edge - box.right) * scale, box, pin) for box, pin in shapes["west"])
        east = sorted(((box.left - edge) * scale, box, pin) for box, pin in shapes["east"])
        widest = max(space for _, space in rules[name][1]) if rules[name][1] else 0
        least = None
        for west_gap, west_box, west_pin in west:
            if least is not None and west_gap + east[0][0] >= max(widest, least):
                break
            for east_gap, east_box, east_pin in east:
                if least is not None and west_gap + east_gap >= max(widest, least):
                    break
                if west_pin and east_pin and west_pin[len(arguments.east_prefix):] == east_pin[len(arguments.west_prefix):]:
                    continue
                gap = distance(west_box, east_box) * scale
                wide = max(min(west_box.width(), west_box.height()), min(east_box.width(), east_box.height())) * scale
                rule = spacing(rules, name, wide)
                if rule is not None and gap < rule:
                    failures.append("%s shapes at y %.3f and %.3f um stand %.3f um apart across the edge, rule %.3f"
                                    % (name, west_box.bottom * scale / 1000, east_box.bottom * scale / 1000,
                                       gap / 1000, rule / 1000))
                least = gap if least is None else min(least, gap)
        if least is not None:
            clearances.append("%s %.3f" % (name, least / 1000))
    report.append("GDS: %d of %d chain pins meet pin for pin, %d of %d pins agree with the LEF; closest shapes of the "
                  "two copies within %.1f um of the edge, other than a chain pin and its twin (um): %s"
                  % (matched, len(expected), agreed, 2 * len(expected), EDGE_BAND_NM / 1000,
                     ", ".join(clearances) or "none"))
    return failures, layout, top, edge, scale


def check_rows(arguments, width, rows, rails, layout, top, edge, scale, layers, report):
    failures = []
    _, sites = read_lef(arguments.cell_lef)
    heights = {sites[site][1] for site, *_ in rows if site in sites}
    if len(heights) != 1:
        raise CheckError("the rows use sites of %d heights" % len(heights))
    row_height = nm(heights.pop())
    first = min(x for _, x, *_ in rows)
    last = max(x + count * step for _, x, _, _, count, step in rows)
    west_end = sorted((y, orient) for _, x, y, orient, count, step in rows if x + count * step == last)
    east_end = sorted((y, orient) for _, x, y, orient, count, step in rows if x == first)
    base = min(y for _, _, y, *_ in rows)
    off_grid = [y for _, _, y, *_ in rows if (y - base) % row_height]
    if off_grid:
        failures.append("%d rows stand off the %.3f um grid" % (len(off_grid), row_height / 1000))
    if west_end != east_end:
        failures.append("rows at the east end of a copy (%d) differ from those at its west end (%d)"
                        % (len(west_end), len(east_end)))
    report.append("rows: %d at each side of the edge, at y = %.3f + %.3fk um with the same orientations, "
                  "their ends %.3f um apart" % (len(west_end), base / 1000, row_height / 1000,
                                                (width - last + first) / 1000))

    # rails drawn in the GDS, named by the DEF's followpins
    parts = []
    for metal in sorted({layer for layer, _ in rails}):
        widths = {rail_width for (layer, _), (_, rail_width) in rails.items() if layer == metal}
        index = layout.find_layer(*layers[metal])
        band = db.Box(edge - round((width - last + 1000) / scale), 0, edge + round((first + 1000) / scale),
                      top.bbox().top)
        found = {"west": set(), "east": set()}
        for polygon, _ in edge_shapes(layout, top, index, band, max_depth=1):
            if polygon is None:
                continue
            box = polygon.bbox()
            if round(box.height() * scale) not in widths or box.width() * scale < 1000:
                continue
            centre = round(box.center().y * scale)
            if box.right <= edge and round(box.right * scale) == last:
                found["west"].add(centre)
            elif box.left >= edge and round(box.left * scale) == width + first:
                found["east"].add(centre)
        named = {side: sorted((y, rails.get((metal, y), ("?",))[0]) for y in ys) for side, ys in found.items()}
        if not named["west"] or named["west"] != named["east"]:
            failures.append("%s rails: %d at the east end of the west copy and %d at the west end of the east copy "
                            "do not line up" % (metal, len(named["west"]), len(named["east"])))
        unnamed = [y for y, net in named["west"] + named["east"] if net == "?"]
        if unnamed:
            failures.append("%d %s rail shapes match no followpin of the DEF" % (len(unnamed), metal))
        parts.append("%s %d" % (metal, len(named["west"])))
    report.append("rails: %s at each side, at the same y with the same nets" % ", ".join(parts))
    return failures


def check_straps(arguments, width, lef_pins, layout, top, edge, scale, layers, rules, report):
    """The supply straps of the two copies: identical offsets, and their spacing across the edge."""
    failures = []
    layer = arguments.strap_layer
    straps = {}
    for net in arguments.supply:
        boxes = [box for metal, box in lef_pins.get(net, []) if metal == layer]
        if not boxes:
            raise CheckError("the LEF gives %s no %s shape" % (net, layer))
        straps[net] = sorted(boxes)
    index = layout.find_layer(*layers[layer + ".PIN"])
    drawn = {"west": [], "east": []}
    for polygon, _ in edge_shapes(layout, top, index, top.bbox()):
        if polygon is None:
            continue
        box = polygon.bbox()
        side = "west" if box.right <= edge else "east"
        shift = 0 if side == "west" else edge
        drawn[side].append(tuple(round(value * scale) for value in (box.left - shift, box.bottom, box.right - shift, box.top)))
    lef = sorted(box for boxes in straps.values() for box in boxes)
    for side in drawn:
        if sorted(drawn[side]) != lef:
            failures.append("the %s pins of the %s copy in the GDS differ from the LEF's supply pins" % (layer, side))

    lines = []
    for net, boxes in straps.items():
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        pitches = sorted({round(second - first) for first, second in zip(centres, centres[1:])})
        lines.append("%s %d at %.3f + %s um" % (net, len(boxes), centres[0] / 1000,
                                                 "/".join("%.3fk" % (pitch / 1000) for pitch in pitches)))
    west_last = max((box[2], net, box) for net, boxes in straps.items() for box in boxes)
    east_first = min((box[0], net, box) for net, boxes in straps.items() for box in boxes)
    gap = width + east_first[0] - west_last[0]
    rule = spacing(rules, layer, min(east_first[2][2] - east_first[2][0], west_last[2][2] - west_last[2][0]))
    if rule is None:
        raise CheckError("the technology LEF gives %s no spacing" % layer)
    if gap < rule:
        failures.append("%s straps stand %.3f um apart across the edge, rule %.3f" % (layer, gap / 1000, rule / 1000))
    across = []
    for net, boxes in straps.items():
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        across.append("%s %.3f" % (net, (width + centres[0] - centres[-1]) / 1000))
    report.append("%s straps in each copy: %s; across the edge %s of the west copy (right side at %.3f um) and %s of "
                  "the east copy (left side at %.3f um) stand %.3f um apart (rule %.3f), and the same-net pitch "
                  "across the edge is %s um" % (layer, ", ".join(lines), west_last[1], west_last[0] / 1000,
                                                 east_first[1], (width + east_first[0]) / 1000, gap / 1000,
                                                 rule / 1000, ", ".join(across)))
    return failures


def check(arguments):
    need(arguments.lef, arguments.gds, arguments.def_file, arguments.technology, arguments.tech_lef, *arguments.cell_lef)
    (width, height), lef_pins = read_macro(arguments.lef, arguments.macro)
    die, rows, rails = read_def(arguments.def_file)
    if die[:2] != [0, 0] or die[2:] != [width, height]:
        raise CheckError("the LEF size %.3f x %.3f um differs from the DEF die" % (width / 1000, height / 1000))
    layers = layer_map(arguments.technology)
    rules = read_rules(arguments.tech_lef)
    report = ["two copies of %s, %.3f x %.3f um, the east one at x = %.3f um, both R0"
              % (arguments.macro, width / 1000, height / 1000, width / 1000)]

    failures = check_lef(arguments, width, lef_pins, report)
    gds_failures, layout, top, edge, scale = check_gds(arguments, width, height, lef_pins, layers, rules, report)
    failures += gds_failures
    failures += check_rows(arguments, width, rows, rails, layout, top, edge, scale, layers, report)
    failures += check_straps(arguments, width, lef_pins, layout, top, edge, scale, layers, rules, report)

    for line in report + ["fault: " + failure for failure in failures[:20]]:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(report + ["fault: " + failure for failure in failures]) + "\n")
    if failures:
        return False, "faults %d, the first: %s" % (len(failures), failures[0])
    return True, "the chain pins meet pin for pin in the LEF and the GDS, nothing else reaches the shared edge, " \
                 "rows, rails and straps line up (%s)" % arguments.pair_gds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF, for rows and rails")
    parser.add_argument("--technology", required=True, help="KLayout technology with the GDS layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for spacing rules")
    parser.add_argument("--cell-lef", action="append", required=True, help="LEF with the row site")
    parser.add_argument("--pair-gds", required=True, help="the two copies, written here")
    parser.add_argument("--report")
    parser.add_argument("--macro", default="sdfec")
    parser.add_argument("--east-prefix", default="chain_e_", help="pins on the east edge")
    parser.add_argument("--west-prefix", default="chain_w_", help="pins on the west edge")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--strap-layer", default="M7")
    arguments = parser.parse_args()
    return conclude("abutment", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
