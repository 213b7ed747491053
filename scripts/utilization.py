#!/usr/bin/env python3

import argparse
import sys

from layout_reader import read_def, read_lef
from verdict import CheckError, conclude, need


def areas(path, masters, sites):
    """Cell, tap and macro area, fill left out, and the core area, in um2."""
    components, (left, bottom, right, top) = read_def(path, sites)
    found = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name in components:
        if name not in masters:
            raise CheckError("%s: no LEF gives %s" % (path, name))
        kind, width, height = masters[name]
        if kind.startswith("BLOCK"):
            found["macros"] += width * height
        elif kind == "CORE WELLTAP":
            found["taps"] += width * height
        elif kind != "CORE SPACER":
            found["cells"] += width * height
    return found, (right - left) * (top - bottom)


def check(arguments):
    need(arguments.start_def, arguments.def_file, *arguments.lef)
    masters, sites = read_lef(arguments.lef)
    start, start_core = areas(arguments.start_def, masters, sites)
    placed, core = areas(arguments.def_file, masters, sites)
    if abs(core - start_core) > 1e-3 * core:
        raise CheckError("the core changed from %.1f to %.1f um2 after the floorplan" % (start_core, core))

    starting = sum(start.values()) / start_core
    now = sum(placed.values()) / core
    passed = abs(starting - arguments.target) <= arguments.tolerance
    figure = ("%.1f%% at the floorplan (target %.0f%% within %.0f%%), %.1f%% placed: cells %.0f, taps %.0f, "
              "macros %.0f of %.0f um2" % (100 * starting, 100 * arguments.target, 100 * arguments.tolerance, 100 * now,
                                           placed["cells"], placed["taps"], placed["macros"], core))
    return passed, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True, help="the floorplan with its taps, before placement")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target", type=float, required=True, help="starting utilization")
    parser.add_argument("--tolerance", type=float, default=0.01)
    arguments = parser.parse_args()
    return conclude("utilization", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
