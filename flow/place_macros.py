#!/usr/bin/env python3

import argparse
import math
import re
import sys

import layout


def snap(value, step):
    return round(value / step) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def query(design, master, pattern, count):
    found = design.find(master=master, name=pattern)
    if len(found) != count:
        raise layout.LayoutError("%d instances of %s match %s, expected %d" % (len(found), master, pattern, count))
    return found


def index_of(component):
    match = re.search(r"gen_post\[(\d+)\]", component.name)
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, required=True, help="keep-out round every macro")
    parser.add_argument("--channel", type=float, required=True, help="room on the pin side of a macro")
    parser.add_argument("--middle", type=float, required=True, help="gap at the middle of the spine")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    technology, masters = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.def_file)
    site_width, row_height = technology.sites["asap7sc7p5t"]
    left, bottom, right, top = layout.core_box(design, technology)
    middle_x = (left + right) / 2
    middle_y = (bottom + top) / 2

    posteriors = sorted(query(design, "fakeregfile_64x64", "gen_post[[]*[]].u_post.u_macro", 8), key=index_of)
    edge = query(design, "fakeregfile_128x64", "u_edge.u_macro", 1)[0]
    check = query(design, "fakeram7_64x256", "u_check.u_macro", 1)[0]

    # the posterior macros face the shifters at the middle of the spine, the check memory
    # closes the spine at the west end facing the west wing, the edge memory the east end
    # facing the east wing. Each pin side gets a channel, each back side a halo.
    east = [(component, "R0") for component in posteriors[4:]] + [(edge, "MY")]
    west = [(component, "MY") for component in reversed(posteriors[:4])] + [(check, "R0")]

    placements = []
    cursor = middle_x + arguments.middle / 2
    for component, orient in east:
        facing_middle = orient == "R0"
        x = snap_up(cursor + (arguments.channel if facing_middle else arguments.halo), site_width)
        placements.append((component, x, orient))
        cursor = x + masters[component.master].width + (arguments.halo if facing_middle else arguments.channel)
    cursor = middle_x - arguments.middle / 2
    for component, orient in west:
        facing_middle = orient == "MY"
        width = masters[component.master].width
        x = snap_down(cursor - (arguments.channel if facing_middle else arguments.halo) - width, site_width)
        placements.append((component, x, orient))
        cursor = x - (arguments.halo if facing_middle else arguments.channel)

    # the macros' M4 pins lie on the 48 nm track pitch from their origin, so the origin must
    # sit on a multiple of both that pitch and the row height (2.16 um), or the router
    # finds every macro pin off its track grid
    pin_pitch_nm = 48
    row_nm = round(row_height * 1000)
    origin_step = row_nm * pin_pitch_nm // math.gcd(row_nm, pin_pitch_nm) / 1000

    lines = []
    for component, x, orient in sorted(placements, key=lambda placement: placement[1]):
        master = masters[component.master]
        y = snap(middle_y - master.height / 2, origin_step)
        if x - arguments.halo < left or x + master.width + arguments.halo > right:
            raise layout.LayoutError("%s does not fit in the core at x %.3f" % (component.name, x))
        if y - arguments.halo < bottom or y + master.height + arguments.halo > top:
            raise layout.LayoutError("%s does not fit in the core at y %.3f" % (component.name, y))
        lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s -exact"
                     % (component.name, x, y, orient))
        print("%-28s %-20s %8.3f %8.3f %s pins %s" % (component.name, component.master, x, y, orient,
                                                    layout.facing(master, orient)))
    with open(arguments.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (layout.LayoutError, OSError, KeyError) as error:
        print("place_macros: %s" % error, file=sys.stderr)
        sys.exit(1)
