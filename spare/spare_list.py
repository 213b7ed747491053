#!/usr/bin/env python3
"""The spare list of the hand-off: every spare cell of the final layout with its cluster, cell,
place, clock and scan chain, for the next metal-only fix.

usage: spare_list.py --def FINAL.def --lef LEF... --chains scan_chains.txt --prefix spare_ --out FILE.csv
         [--release 2.2 --mark-used]
"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

import layout  # noqa: E402

NAME = re.compile(r"^(?P<prefix>\w+?_)(?P<cluster>(lane|channel|grid)\d+)_(?P<index>\d+)$")


def read_chains(path):
    """Chain index and place in the chain of every flop, from the stitch's list."""
    places = {}
    chain = None
    position = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                chain = int(words[1])
                position = 0
            elif len(words) == 1 and chain is not None and line.startswith("  "):
                places[words[0]] = (chain, position)
                position += 1
            else:
                raise layout.LayoutError("%s:%d: unreadable line" % (path, number))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", default="2.1")
    parser.add_argument("--mark-used", action="store_true",
                        help="add a column that marks the spares whose inputs have left their cluster's tie net")
    arguments = parser.parse_args()

    technology, masters = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.def_file, nets=True)
    chains = read_chains(arguments.chains)
    pin_net = {}
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance != "PIN" and instance in design.components:
                master = masters[design.components[instance].master]
                if pin in master.pins and master.pins[pin].direction == "OUTPUT":
                    drivers[net] = instance

    def clock_port(net):
        """The port at the root of a clock net, through the tree's buffers."""
        for _ in range(64):
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN":
                    return pin
            driver = drivers.get(net)
            if driver is None or not design.components[driver].master.startswith(("BUF", "INV")):
                break
            net = pin_net.get((driver, "A"))
        raise layout.LayoutError("no clock port behind %s" % net)

    rows = []
    for name, component in sorted(design.components.items()):
        if not name.startswith(arguments.prefix):
            continue
        match = NAME.match(name)
        if not match or match.group("prefix") != arguments.prefix:
            raise layout.LayoutError("spare %s has no cluster in its name" % name)
        box = layout.placed_box(component, masters[component.master])
        clock = chain = position = ""
        if component.master.startswith("SDFH"):
            clock = clock_port(pin_net.get((name, "CLK")))
            if name not in chains:
                raise layout.LayoutError("spare flop %s is in no scan chain" % name)
            chain, position = chains[name]
        row = [match.group("cluster"), name, component.master, "%.3f" % box[0], "%.3f" % box[1],
               layout.DEF_ORIENT.get(component.orient, component.orient), clock, chain, position]
        if arguments.mark_used:
            tie = "%s%s_tie" % (arguments.prefix, match.group("cluster"))
            inputs = [pin for pin, terminal in masters[component.master].pins.items()
                      if terminal.direction == "INPUT" and pin not in ("SI", "SE", "CLK") and (name, pin) in pin_net]
            row.append("used" if any(pin_net[(name, pin)] != tie for pin in inputs) else "")
        rows.append(row)
    if not rows:
        raise layout.LayoutError("the layout has no cell named %s*" % arguments.prefix)

    with open(arguments.out, "w", newline="") as stream:
        stream.write("# spare cells of release %s, written by spare/spare_list.py from the final layout\n" % arguments.release)
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["cluster", "instance", "cell", "x_um", "y_um", "orient", "clock", "chain", "chain_position"] +
                        (["used"] if arguments.mark_used else []))
        writer.writerows(rows)
    print("spare list: %d cells in %d clusters, %d flops%s" % (
        len(rows), len({row[0] for row in rows}), sum(1 for row in rows if row[6]),
        ", %d used" % sum(1 for row in rows if row[-1] == "used") if arguments.mark_used else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.LayoutError, OSError, KeyError, ValueError) as error:
        print("spare_list: %s" % error, file=sys.stderr)
        sys.exit(1)
