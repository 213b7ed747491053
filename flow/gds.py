#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db as db


def layer_map(technology):
    """The DEF layer map of the platform's KLayout technology."""
    with open(technology) as stream:
        text = stream.read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not match:
        raise ValueError("%s has no LEF/DEF layer map" % technology)
    return db.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", match.group(1))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--technology", required=True, help="KLayout technology of the platform")
    parser.add_argument("--black-box", action="append", default=[], help="macro that has no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", required=True)
    arguments = parser.parse_args()

    # cell layouts, placed as they are
    library = db.Layout()
    for path in arguments.cells:
        library.read(path)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.layer_map = layer_map(arguments.technology)
    config.create_other_layers = False
    config.dbu = library.dbu
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    # cells come from the layouts given, never from their LEF abstracts
    config.macro_resolution_mode = 2
    config.macro_layouts = [library]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        raise ValueError("the DEF holds no cell %s" % arguments.top)

    # every cell placed must have its layout, but for the macros that are black boxes
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        empty = cell.bbox().empty()
        if cell.name in arguments.black_box:
            if not empty:
                raise ValueError("black box %s has shapes" % cell.name)
        elif empty:
            missing.append(cell.name)
    if missing:
        raise ValueError("no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:10])))

    write = db.SaveLayoutOptions()
    write.format = "GDS2"
    write.write_context_info = False
    top.write(arguments.gds, write)
    print("%s: %d instances, %d cells, black boxes %s" % (arguments.gds, top.child_instances(),
                                                         len(list(layout.each_cell())), " ".join(arguments.black_box)))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, RuntimeError, OSError) as error:
        print("gds: %s" % error, file=sys.stderr)
        sys.exit(1)
