#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def masters_of_netlist(path):
    counts = Counter()
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                counts[match.group(1)] += 1
    return counts


def masters_of_def(path):
    counts = Counter()
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS" % path)
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest share of SLVT cells")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    counts = masters_of_def(arguments.design) if arguments.design.endswith(".def") else masters_of_netlist(arguments.design)
    flavors = Counter()
    registers = 0
    other = Counter()
    for master, count in counts.items():
        match = re.match(r"(\w+?)_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            other[master] += count
            continue
        if match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        flavors[FLAVORS[match.group(2)]] += count
        if re.match(r"(DFF|SDF)", match.group(1)):
            registers += count
    cells = sum(flavors.values())
    if not cells:
        print("cell_report: no cells of the kit in %s" % arguments.design, file=sys.stderr)
        return 1
    share = flavors["SLVT"] / cells
    lines = ["cells %d" % cells, "registers %d" % registers]
    lines += ["%s %d %.1f%%" % (flavor, flavors[flavor], 100 * flavors[flavor] / cells) for flavor in ("LVT", "RVT", "SLVT")]
    lines += ["macro %s %d" % (master, count) for master, count in sorted(other.items())]
    with open(arguments.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("; ".join(lines[:5]))
    if share > arguments.slvt_limit:
        print("cell_report: SLVT share %.1f%% is over %.1f%%" % (100 * share, 100 * arguments.slvt_limit), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("cell_report: %s" % error, file=sys.stderr)
        sys.exit(1)
