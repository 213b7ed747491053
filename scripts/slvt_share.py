#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

from layout_reader import read_def, read_lef
from verdict import CheckError, conclude, need

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def check(arguments):
    need(arguments.def_file, *arguments.lef)
    masters, sites = read_lef(arguments.lef)
    components, _ = read_def(arguments.def_file, sites)
    flavors = Counter()
    for name in components:
        if name not in masters:
            raise CheckError("no LEF gives %s" % name)
        kind = masters[name][0]
        if kind.startswith("BLOCK") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        match = FLAVOR.search(name)
        if not match:
            raise CheckError("%s has no threshold flavor in its name" % name)
        flavors[match.group(1)] += 1
    cells = sum(flavors.values())
    if not cells:
        raise CheckError("%s holds no standard cells" % arguments.def_file)
    share = flavors["SL"] / cells
    figure = "SLVT %.1f%% of %d cells (at most %.0f%%), LVT %.1f%%, RVT %.1f%%" % (
        100 * share, cells, 100 * arguments.limit, 100 * flavors["L"] / cells, 100 * flavors["R"] / cells)
    return share <= arguments.limit, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest share of SLVT cells")
    arguments = parser.parse_args()
    return conclude("SLVT share", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
