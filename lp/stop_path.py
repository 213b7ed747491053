#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import OUTPUT_PINS, read_netlist  # noqa: E402

COLUMNS = ["section", "stage", "item", "pin", "slack_ps", "startpoint", "levels", "cell_ps", "wire_ps", "hold_buffers",
           "master", "fanout", "slew_ps", "delay_ps", "arrival_ps", "x_um", "y_um"]
STAGES = ["synth", "place", "final"]
READ_PINS = ["ren_in", "raddr_in"]
MACROS = 8
REGISTERS = ("DFF", "SDF")
# registers that 3.0's patches add or whose input they change
PATCH_REGISTERS = re.compile(r"u_ctrl\.post_read_open|u_axi\.freeze|u_axi\.(codewords|failures|iterations|framing_errors|last_status)")


def fail(message):
    sys.exit(f"stop_path: {message}")


def read_report(path, stage):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames} are not {COLUMNS}")
        sections = collections.defaultdict(list)
        for line, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                fail(f"{path}:{line}: wrong number of fields")
            if row["stage"] != stage:
                fail(f"{path}:{line}: stage {row['stage']}, not {stage}")
            sections[row["section"]].append(row)
    ends = sections.get("end", [])
    points = sections.get("point", [])
    if len(ends) != MACROS * len(READ_PINS):
        fail(f"{path}: {len(ends)} rows in section end, not {MACROS * len(READ_PINS)}")
    if len(points) < 2:
        fail(f"{path}: no section point")
    try:
        for row in ends:
            row["slack"] = float(row["slack_ps"])
            row["levels"] = int(row["levels"])
            row["hold"] = int(row["hold_buffers"])
        for row in points:
            row["slack"] = float(row["slack_ps"])
            row["delay"] = float(row["delay_ps"])
    except ValueError as error:
        fail(f"{path}: {error}")
    return ends, points


class Netlist:
    def __init__(self, path):
        self.instances = read_netlist(path)
        if not self.instances:
            fail(f"no instances read from {path}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.driver[net] = name
                    else:
                        self.loads[net].append(name)
        self.macros = {}
        for name, (master, pins) in self.instances.items():
            found = re.match(r"\\?gen_post\[(\d)\]\.u_post\.u_macro$", name)
            if found and master.startswith("fake"):
                if not all(pin in pins for pin in READ_PINS):
                    fail(f"{path}: {name} has no {' or '.join(READ_PINS)}")
                self.macros[int(found.group(1))] = name
        if len(self.macros) != MACROS:
            fail(f"{path}: {len(self.macros)} posterior macros, not {MACROS}")
        self.memo = {}

    def is_start(self, name):
        master = self.instances[name][0]
        return master.startswith(REGISTERS) or master.startswith(("ICG", "fake", "TIE"))

    # deepest chain of cells behind a net, as (cells, [start, cell, ...])
    def depth(self, net):
        if net in self.memo:
            return self.memo[net]
        name = self.driver.get(net)
        if name is None:
            result = (0, [net])
        elif self.is_start(name):
            result = (0, [name])
        else:
            result = (-1, [])
            for pin, nets in self.instances[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                for source in nets:
                    cells, chain = self.depth(source)
                    if cells + 1 > result[0]:
                        result = (cells + 1, chain + [name])
        self.memo[net] = result
        return result

    def cone(self, nets):
        starts = set()
        gates = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            name = self.driver.get(net)
            if name is None:
                continue
            master = self.instances[name][0]
            if master.startswith("ICG"):
                gates.add(name)
            if self.is_start(name):
                starts.add(name.lstrip("\\"))
                continue
            for pin, sources in self.instances[name][1].items():
                if pin not in OUTPUT_PINS:
                    stack.extend(sources)
        return starts, gates

    def fanout(self, name):
        pins = self.instances[name][1]
        return sum(len(self.loads[net]) for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets)


def placed(def_path, wanted):
    places = {}
    units = None
    in_components = False
    try:
        with open(def_path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components:
                    found = re.match(r"\s*- (\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", line)
                    if found and found.group(1) in wanted:
                        places[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    missing = sorted(set(wanted) - set(places))
    if missing or units is None:
        fail(f"{def_path}: no units or no placed {missing[:3]}")
    return {name: (master, x / units, y / units) for name, (master, x, y) in places.items()}


def main():
    parser = argparse.ArgumentParser(description="stop path to the posterior read pins in two releases")
    parser.add_argument("--names", nargs=2, required=True)
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="synthesized netlists")
    for stage in STAGES:
        parser.add_argument(f"--{stage}", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                            help=f"reports of lp/stop_path.tcl at {stage}")
    parser.add_argument("--place-def", nargs=2, required=True, metavar=("BEFORE", "AFTER"), help="placed DEFs")
    args = parser.parse_args()
    names = args.names

    reports = {stage: [read_report(path, stage) for path in getattr(args, stage)] for stage in STAGES}
    netlists = [Netlist(path) for path in args.netlist]

    print(f"worst setup path to the posterior read pins at SS, {names[0]}/{names[1]}")
    for stage in STAGES:
        worst = [min(ends, key=lambda row: row["slack"]) for ends, _ in reports[stage]]
        line = "  ".join(f"{row['slack']:.1f} ps, {row['levels']} cells of {row['cell_ps']} ps, {row['hold']} hold buffers, "
                         f"to {row['item']}/{row['pin']};" for row in worst)
        print(f"  {stage:6} {line}")
    print()

    print(f"each macro's read enable at SS: slack, cells after the register and hold buffers, {names[0]}/{names[1]}")
    for stage in STAGES:
        cells = []
        for (ends_before, _), (ends_after, _) in [reports[stage]]:
            for before, after in zip(ends_before, ends_after):
                if before["pin"] == "ren_in":
                    label = re.sub(r"gen_post\[(\d)\].*", r"p\1", before["item"])
                    cells.append(f"{label} {before['slack']:.0f}/{after['slack']:.0f} {before['levels']}/{after['levels']} "
                                 f"{before['hold']}/{after['hold']}")
        print(f"  {stage:6} " + ", ".join(cells))
    print()

    for stage in ("place", "final"):
        print(f"worst path at {stage}, cell by cell (delay in ps, fanout)")
        for name, (_, points) in zip(names, reports[stage]):
            outputs = [row for row in points[1:] if row["fanout"] != "-"]
            chain = " > ".join(f"{row['master'].replace('_ASAP7_75t', '')} {row['pin'].split('/')[0]} "
                               f"{row['delay_ps']} ({row['fanout']})" for row in outputs)
            print(f"  {name}: {points[0]['pin']} > {chain} > {points[-1]['pin']}")
        print()

    print(f"synthesized netlists: cells behind each read pin, {names[0]}/{names[1]}")
    for index in range(MACROS):
        depths = []
        for pin in READ_PINS:
            values = []
            for netlist in netlists:
                nets = netlist.instances[netlist.macros[index]][1][pin]
                values.append(max(netlist.depth(net)[0] for net in nets))
            depths.append(f"{pin} {values[0]}/{values[1]}")
        print(f"  posterior {index}: " + ", ".join(depths))

    cones = []
    for netlist in netlists:
        nets = [net for name in netlist.macros.values() for pin in READ_PINS for net in netlist.instances[name][1][pin]]
        cones.append(netlist.cone(nets))
    for name, (starts, gates) in zip(names, cones):
        patched = sorted(start for start in starts if PATCH_REGISTERS.search(start))
        print(f"  {name}: {len(starts)} start points in the cone of the 8 macros' read pins, {len(gates)} clock gates, "
              f"{len(patched)} registers that 3.0's patches add or change {patched}")
    only = [sorted(cones[0][0] - cones[1][0]), sorted(cones[1][0] - cones[0][0])]
    print(f"  start points in one cone alone: {names[0]} {only[0]}, {names[1]} {only[1]}")
    print()

    print("synthesized netlists: the deepest chain to the worst read pin at placement, with each cell's fanout")
    wanted = []
    for name, netlist, (ends, _) in zip(names, netlists, reports["place"]):
        worst = min(ends, key=lambda row: row["slack"])
        macro = int(re.match(r"gen_post\[(\d)\]", worst["item"]).group(1))
        pin = worst["pin"]
        cells, chain = max(netlist.depth(net) for net in netlist.instances[netlist.macros[macro]][1][pin])
        text = " > ".join(f"{netlist.instances[cell][0].replace('_ASAP7_75t', '')} {cell} ({netlist.fanout(cell)})"
                          for cell in chain[1:])
        print(f"  {name} posterior {macro} {pin}, {cells} cells: {chain[0].lstrip(chr(92))} > {text}")
        widest = max(chain[1:], key=netlist.fanout)
        wanted.append((name, netlist, widest))
    print()

    # the same net in each placement, before the placement's own buffering of it
    print("the widest net of that chain in the placed layout")
    for (name, netlist, widest), def_path in zip(wanted, args.place_def):
        pins = netlist.instances[widest][1]
        net = next(nets[0] for pin, nets in pins.items() if pin in OUTPUT_PINS)
        loads = netlist.loads[net]
        places = placed(def_path, set(loads) | {widest})
        xs = [places[load][1] for load in loads]
        ys = [places[load][2] for load in loads]
        master, x, y = places[widest]
        print(f"  {name}: {widest} ({master} at {x:.1f}, {y:.1f} um) drives {len(loads)} loads over "
              f"x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um")


if __name__ == "__main__":
    main()
