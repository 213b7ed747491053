#!/usr/bin/env python3

import argparse
import math
import re
import sys
from collections import Counter

import layout

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def netlist_masters(path):
    counts = Counter()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    if not counts:
        raise layout.LayoutError("%s: no cell instances found" % path)
    return counts


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="width over height")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--width-step", type=float, required=True, help="die width is a multiple of this")
    parser.add_argument("--margin-rows", type=int, default=4)
    parser.add_argument("--margin-x", type=float, required=True)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen die, which replaces the sizing from utilization and aspect")
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    technology, masters = layout.read_lef(arguments.lef)
    site_width, row_height = technology.sites[arguments.site]
    counts = netlist_masters(arguments.netlist)
    missing = sorted(name for name in counts if name not in masters)
    if missing:
        raise layout.LayoutError("cells without LEF: %s" % ", ".join(missing[:10]))

    cell_area = sum(masters[name].width * masters[name].height * count
                    for name, count in counts.items() if masters[name].cls.split()[0] != "BLOCK")
    macro_area = sum(masters[name].width * masters[name].height * count
                     for name, count in counts.items() if masters[name].cls.split()[0] == "BLOCK")
    cells = sum(count for name, count in counts.items() if masters[name].cls.split()[0] != "BLOCK")
    macros = sum(counts.values()) - cells

    # core from the target utilization, rows in pairs so rails alternate evenly
    margin_y = arguments.margin_rows * row_height
    if arguments.die:
        die_width, die_height = arguments.die
        core_height = die_height - 2 * margin_y
        if abs(core_height / (2 * row_height) - round(core_height / (2 * row_height))) > 1e-6:
            raise layout.LayoutError("frozen die height %.3f gives no whole number of row pairs" % die_height)
    else:
        core_area = (cell_area + macro_area) / arguments.utilization
        core_height = snap_up(math.sqrt(core_area / arguments.aspect), 2 * row_height)
        die_width = snap_up(core_area / core_height + 2 * arguments.margin_x, arguments.width_step)
        die_height = core_height + 2 * margin_y
    core_width = die_width - 2 * arguments.margin_x
    if abs(core_width / site_width - round(core_width / site_width)) > 1e-6:
        raise layout.LayoutError("core width %.3f is no multiple of the site" % core_width)

    utilization = (cell_area + macro_area) / (core_width * core_height)
    with open(arguments.tcl, "w") as stream:
        stream.write("set die_area {0 0 %.3f %.3f}\n" % (die_width, die_height))
        stream.write("set core_area {%.3f %.3f %.3f %.3f}\n" % (arguments.margin_x, margin_y,
                                                               arguments.margin_x + core_width, margin_y + core_height))
    print("cells %d, cell area %.1f um2, macros %d, macro area %.1f um2" % (cells, cell_area, macros, macro_area))
    print("die %.3f x %.3f um, core %.3f x %.3f um, aspect %.2f, utilization %.1f%%"
          % (die_width, die_height, core_width, core_height, die_width / die_height, 100 * utilization))


if __name__ == "__main__":
    try:
        main()
    except (layout.LayoutError, OSError, KeyError) as error:
        print("outline: %s" % error, file=sys.stderr)
        sys.exit(1)
