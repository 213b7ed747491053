#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def layer_names(technology):
    """GDS layer and datatype of each drawn layer, from the KLayout technology's DEF layer map."""
    with open(technology) as stream:
        text = stream.read()
    names = {}
    for layer_map in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for entry in re.findall(r"'([^']*)'", layer_map):
            found = re.match(r"^\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*$", entry)
            if found:
                names[(int(found.group(2)), int(found.group(3)))] = found.group(1)
    if not names:
        raise ValueError("%s has no layer map" % technology)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the released layout")
    parser.add_argument("--final", required=True, help="GDS of the changed layout")
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allowed", required=True, help="layers that may change, as M2,V2; every other must not")
    arguments = parser.parse_args()

    names = layer_names(arguments.technology)
    start = db.Layout()
    start.read(arguments.start)
    final = db.Layout()
    final.read(arguments.final)
    if start.dbu != final.dbu:
        print("gds_compare: the layouts have different database units")
        return 2
    start_top = start.top_cell()
    final_top = final.top_cell()

    # merged drawn shapes of each layer, flat, so that a via's enclosure inside a pin counts as no change
    layers = sorted({(info.layer, info.datatype) for layout in (start, final) for info in layout.layer_infos()})
    changed = []
    print("%-10s %-9s %10s %12s" % ("layer", "gds", "polygons", "area um2"))
    for layer, datatype in layers:
        regions = []
        for layout, top in ((start, start_top), (final, final_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        name = names.get((layer, datatype), "-")
        count = difference.count()
        area = difference.area() * start.dbu * start.dbu
        print("%-10s %-9s %10d %12.4f" % (name, "%d/%d" % (layer, datatype), count, area))
        if count:
            changed.append(name)

    print("layers changed: %s" % (" ".join(changed) if changed else "none"))
    allowed = [layer for layer in arguments.allowed.split(",") if layer]
    unknown = [layer for layer in allowed if layer not in names.values()]
    if unknown:
        print("gds_compare: no layer named %s" % " ".join(unknown))
        return 2
    broken = [layer for layer in changed if layer not in allowed]
    if broken:
        print("gds_compare: FAIL, layers changed outside the routing: %s" % " ".join(broken))
        return 1
    print("gds_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
