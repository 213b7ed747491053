#!/usr/bin/env python3

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from verdict import CheckError, conclude, need, run, tool_command

CLOCKS = ("clk", "axi_clk")
INPUT_ARCS = (("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall"))
OUTPUT_ARCS = (("clock-to-output max", "rise"), ("clock-to-output max", "fall"),
               ("clock-to-output min", "rise"), ("clock-to-output min", "fall"))
LATENCY_ARCS = (("latency min", "rise"), ("latency max", "rise"), ("latency min", "fall"), ("latency max", "fall"))
TREE_TABLES = {("min_clock_tree_path", "cell_rise"): 0, ("max_clock_tree_path", "cell_rise"): 1,
               ("min_clock_tree_path", "cell_fall"): 2, ("max_clock_tree_path", "cell_fall"): 3}


def netlist_ports(path):
    """[(bit, direction)] of module sdfec, buses by bit."""
    with open(path) as stream:
        text = stream.read()
    start = text.find("module sdfec ")
    if start < 0:
        start = text.find("module sdfec(")
    if start < 0:
        raise CheckError("%s has no module sdfec" % path)
    end = text.find("endmodule", start)
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", text[start:end], re.M):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            ports += [("%s[%d]" % (name, bit), direction) for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append((name, direction))
    if not ports:
        raise CheckError("%s declares no ports of sdfec" % path)
    return ports


def wrapper(ports, path):
    """A top with the block's ports and one instance of the Liberty cell."""
    buses = {}
    for bit, direction in ports:
        name, _, index = bit.partition("[")
        entry = buses.setdefault(name, [direction, []])
        if index:
            entry[1].append(int(index[:-1]))
    lines = ["module sdfec_wrapper (%s);" % ", ".join(buses)]
    for name, (direction, bits) in buses.items():
        lines.append("  %s %s%s;" % (direction, "[%d:%d] " % (max(bits), min(bits)) if bits else "", name))
    lines.append("  sdfec u_sdfec (%s);" % ", ".join(".%s(%s)" % (name, name) for name in buses))
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_liberty(path):
    """({pin: direction}, {clock: [(index, values)] in TREE_TABLES order}) of cell sdfec."""
    pins, tables, templates = {}, {}, {}
    template, cell, pin, kind, table = None, False, None, None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.match(r"\s*lu_table_template\((\w+)\)", line)
            if match:
                template = match.group(1)
                continue
            match = re.match(r'\s*index_1\("([^"]+)"\)', line)
            if match and template and not cell:
                templates[template] = [float(value) for value in match.group(1).split(",")]
                continue
            if re.match(r'\s*cell\s*\("sdfec"\)', line):
                cell = True
                continue
            if not cell:
                continue
            if re.match(r"\s*bus\(", line):
                pin = None
                continue
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin, kind, table = match.group(1), None, None
                pins[pin] = None
                continue
            match = re.match(r"\s*direction : (\w+);", line)
            if match and pin:
                pins[pin] = match.group(1)
                continue
            match = re.match(r"\s*timing_type : (\w+);", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall)\((\w+)\)", line)
            if match:
                table = (match.group(1), match.group(2))
                continue
            if pin in CLOCKS and table and (kind, table[0]) in TREE_TABLES and line.strip().startswith("values("):
                if table[1] not in templates:
                    raise CheckError("%s:%d: no template %s" % (path, number, table[1]))
                values = [float(value) for value in re.search(r'values\("([^"]+)"\)', line).group(1).split(",")]
                if len(values) != len(templates[table[1]]):
                    raise CheckError("%s:%d: %d values for %d slews" % (path, number, len(values), len(templates[table[1]])))
                tables.setdefault(pin, [None] * 4)[TREE_TABLES[(kind, table[0])]] = (templates[table[1]], values)
    if not cell:
        raise CheckError("%s has no cell sdfec" % path)
    for clock in CLOCKS:
        if clock not in tables or None in tables[clock]:
            raise CheckError("%s gives %s no min and max clock tree tables" % (path, clock))
    return pins, tables


def lookup(index, values, slew):
    """Linear in the slew, and straight on past the table's ends, as timers read one-axis tables."""
    for at in range(1, len(index)):
        if slew <= index[at] or at == len(index) - 1:
            low, high = index[at - 1], index[at]
            return values[at - 1] + (values[at] - values[at - 1]) * (slew - low) / (high - low)
    raise CheckError("a table with one slew")


def value(word):
    if word in ("INF", "-INF"):
        return None
    return float(word)


def read_report(path, side):
    records = {"input": {}, "output": {}, "edge": {}, "registers": {}, "pin": {}}
    sizes = {"input": 6, "output": 6, "edge": 3, "registers": 7, "pin": 10}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words == ["end"]:
                ended = True
            elif words and words[0] in sizes and len(words) == sizes[words[0]] and not ended:
                try:
                    numbers = [value(word.strip("{}")) for word in words[2:]]
                except ValueError:
                    raise CheckError("%s:%d: unreadable line" % (path, number))
                records[words[0]][words[1].strip("{}")] = numbers
            else:
                raise CheckError("%s:%d: unreadable line" % (path, number))
    if not ended:
        raise CheckError("%s ends early" % path)
    expected = ("edge", "registers") if side == "flat" else ("edge", "pin")
    for kind in expected:
        if sorted(records[kind]) != sorted(CLOCKS):
            raise CheckError("%s gives %s for %s, not for %s" % (path, kind, " ".join(sorted(records[kind])), " ".join(CLOCKS)))
    return records


def session(arguments, corner, side, files):
    report = os.path.join(arguments.work, "%s_%s.txt" % (side, corner))
    log = os.path.join(arguments.work, "%s_%s.log" % (side, corner))
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, LIBERTY_PROCESS=corner, LIBERTY_CORNER={"SS": "slow", "TT": "typical", "FF": "fast"}[corner],
                       LIBERTY_SIDE=side, LIBERTY_NETLIST=arguments.netlist, LIBERTY_SPEF=files[1], LIBERTY_VIEW=files[0],
                       LIBERTY_WRAPPER=os.path.join(arguments.work, "wrapper.v"), LIBERTY_REPORT=report,
                       LIBERTY_THREADS=str(arguments.threads), LIBERTY_MODE=arguments.mode)
    status = run(tool_command("LAYOUT") + [arguments.script], log, arguments.timeout, environment=environment)
    if status != 0 or not os.path.isfile(report):
        raise CheckError("the %s timing at %s stopped with exit %d, see %s" % (side, corner, status, log))
    return read_report(report, side)


def compare(corner, ports, flat, model, tables, limit):
    """[(difference, arc, flat, model)] of every arc, and the ports with no check on either side."""
    differences, unchecked = [], []
    directions = dict(ports)
    for kind, arcs in (("input", INPUT_ARCS), ("output", OUTPUT_ARCS)):
        names = {name for name, direction in ports if direction == kind and name not in CLOCKS}
        for side, records in (("flat", flat), ("Liberty", model)):
            if set(records[kind]) != names:
                odd = sorted(set(records[kind]) ^ names)
                raise CheckError("%s: %s timing has %d %ss, the netlist %d (%s)" % (
                    corner, side, len(records[kind]), kind, len(names), odd[0]))
        for name in sorted(names):
            for (check, edge), expected, given in zip(arcs, flat[kind][name], model[kind][name]):
                arc = "%s %s %s" % (check, name, edge)
                if expected is None and given is None:
                    if "%s %s" % (check, name) not in unchecked:
                        unchecked.append("%s %s" % (check, name))
                elif expected is None or given is None:
                    raise CheckError("%s: %s is timed on one side only (flat %s, Liberty %s)" % (
                        corner, arc, expected, given))
                else:
                    differences.append((given - expected, arc, expected, given))
    for clock in CLOCKS:
        falls = flat["edge"][clock][0]
        pin = model["pin"][clock]
        measured = flat["registers"][clock][1:]
        for column, (check, edge) in enumerate(LATENCY_ARCS):
            index, values = tables[clock][column]
            arrival, slew = pin[column], pin[4 + column]
            if arrival is None or slew is None or measured[column] is None:
                raise CheckError("%s: no clock arrival for %s %s" % (corner, check, clock))
            given = arrival + lookup(index, values, slew)
            expected = measured[column]
            if edge == "fall":
                given, expected = given - falls, expected - falls
            differences.append((given - expected, "%s %s %s" % (check, clock, edge), expected, given))
    if not differences:
        raise CheckError("%s: no arc to compare" % corner)
    return differences, unchecked


def check(arguments):
    corners = {}
    for entry in arguments.corner:
        name, _, files = entry.partition("=")
        paths = files.split(",")
        if name not in ("SS", "TT", "FF") or len(paths) != 2:
            raise CheckError("--corner %s is not CORNER=LIBERTY,SPEF" % entry)
        corners[name] = paths
        need(*paths)
    need(arguments.netlist, arguments.script)
    os.makedirs(arguments.work, exist_ok=True)
    ports = netlist_ports(arguments.netlist)
    wrapper(ports, os.path.join(arguments.work, "wrapper.v"))

    failed, summary = False, []
    for corner, files in corners.items():
        pins, tables = read_liberty(files[0])
        bits = dict(ports)
        if set(pins) - {"VDD", "VSS"} != set(bits):
            odd = sorted((set(pins) - {"VDD", "VSS"}) ^ set(bits))
            raise CheckError("%s: the Liberty cell and the netlist differ in %d pins (%s)" % (corner, len(odd), odd[0]))
        turned = [name for name, direction in bits.items() if pins[name] != direction]
        if turned:
            raise CheckError("%s: %s is an %s in the netlist and %s in the Liberty cell" % (
                corner, turned[0], bits[turned[0]], pins[turned[0]]))
        with ThreadPoolExecutor(2) as pool:
            flat, model = pool.map(lambda side: session(arguments, corner, side, files), ("flat", "model"))
        differences, unchecked = compare(corner, ports, flat, model, tables, arguments.limit)
        worst = {}
        for difference, arc, expected, given in differences:
            group = arc.split(" ")[0] if not arc.startswith("clock-to-output") else "clock-to-output"
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, arc, expected, given)
        for group in ("setup", "hold", "clock-to-output", "latency"):
            difference, arc, expected, given = worst[group]
            print("%s %-15s worst %+6.2f ps at %s (flat %.2f, Liberty %.2f)" % (corner, group, difference, arc, expected, given))
        if unchecked:
            print("%s no check on either side: %s" % (corner, ", ".join(unchecked)))
        over = [entry for entry in differences if abs(entry[0]) > arguments.limit]
        failed |= bool(over)
        difference, arc, _, _ = max(differences, key=lambda entry: abs(entry[0]))
        summary.append("%s %.1f ps (%s)%s" % (corner, abs(difference), arc, ", %d arcs over" % len(over) if over else ""))
    figure = "worst difference to flat timing, at most %g ps, over %d ports: %s" % (arguments.limit, len(ports), "; ".join(summary))
    return not failed, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--corner", action="append", required=True, help="CORNER=LIBERTY,SPEF")
    parser.add_argument("--mode", choices=("func", "shift"), default="func")
    parser.add_argument("--limit", type=float, required=True, help="ps")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "liberty_match.tcl"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    name = "Liberty match" if arguments.mode == "func" else "Liberty match in shift mode"
    return conclude(name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
