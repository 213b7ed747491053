#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from verdict import CheckError, conclude, need, run, tool_command

LINE = re.compile(r"^(setup|hold) (-?[\d.]+) chain_(\S+) (-?[\d.]+) (\S+) (\S+)$")


def block_ports(netlist, module):
    """[(direction, range, name)] of the block's ports, from its netlist."""
    with open(netlist) as stream:
        text = stream.read(1 << 20)
    match = re.search(r"^module\s+%s\b(.*?)^\s*(?!input|output|inout|wire)\w+\s+\S+\s*\(" % re.escape(module),
                      text, re.S | re.M)
    if not match:
        raise CheckError("%s has no module %s" % (netlist, module))
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", match.group(1), re.M)
    if not ports:
        raise CheckError("%s: %s has no ports" % (netlist, module))
    return ports


def write_pair(ports, module, path):
    """Two copies side by side, the west copy's chain outputs wired to the east copy's chain inputs."""
    outputs = {name[len("chain_e_"):]: width for _, width, name in ports if name.startswith("chain_e_")}
    inputs = {name[len("chain_w_"):]: width for _, width, name in ports if name.startswith("chain_w_")}
    if not outputs or outputs != inputs:
        raise CheckError("the chain outputs %s and inputs %s do not pair" % (sorted(outputs), sorted(inputs)))
    top_ports, instances = [], []
    for copy in ("west", "east"):
        connections = []
        for direction, width, name in ports:
            if (copy, name[:8]) in (("west", "chain_e_"), ("east", "chain_w_")):
                connections.append(".%s(chain_%s)" % (name, name[8:]))
            else:
                top_ports.append((direction, width, "%s_%s" % (copy, name)))
                connections.append(".%s(%s_%s)" % (name, copy, name))
        instances.append("  %s u_%s (\n    %s);" % (module, copy, ",\n    ".join(connections)))
    lines = ["module %s_pair (" % module, "  " + ",\n  ".join(name for _, _, name in top_ports) + ");"]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in top_ports]
    lines += ["  wire %s%s;" % (width + " " if width else "", "chain_" + name) for name, width in sorted(outputs.items())]
    lines += instances + ["endmodule"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    bits = []
    for name, width in sorted(outputs.items()):
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            bits += ["%s[%d]" % (name, index) for index in range(min(low, high), max(low, high) + 1)]
        else:
            bits.append(name)
    return bits


def session(arguments, layout, view, corner, offsets, tag):
    """{(check, offset, bit): (slack, startpoint, endpoint)} of one corner's session."""
    report = os.path.join(arguments.work, "%s_%s_%s.txt" % (view, corner, tag))
    log = os.path.join(arguments.work, "%s_%s_%s.log" % (view, corner, tag))
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, PAIR_VIEW=view, PAIR_CORNER=corner, PAIR_NETLIST=arguments.pair_netlist,
                       PAIR_BLOCK_NETLIST=arguments.netlist, PAIR_LIBERTY=arguments.liberty.format(corner=corner),
                       PAIR_SPEF=arguments.spef.format(corner=corner), PAIR_SDC=arguments.sdc,
                       PAIR_OFFSETS=" ".join("%.3f" % offset for offset in offsets), PAIR_REPORT=report,
                       PAIR_THREADS=str(arguments.threads))
    status = run(layout + [arguments.script], log, arguments.timeout, environment=environment)
    if status != 0 or not os.path.isfile(report):
        raise CheckError("the %s timing at %s stopped with exit %d, see %s" % (view, corner, status, log))
    found = {}
    with open(report) as stream:
        for number, line in enumerate(stream, 1):
            if line.split()[3:4] == ["none"]:
                raise CheckError("%s:%d: no path through %s" % (report, number, line.split()[2]))
            match = LINE.match(line.strip())
            if not match:
                raise CheckError("%s:%d: unreadable line: %s" % (report, number, line.strip()[:80]))
            check, offset, bit, slack, start, end = match.groups()
            found[(check, round(float(offset), 3), bit)] = (float(slack), start, end)
    return found


def gather(arguments, layout, jobs):
    """Runs the sessions, at most the given number at once."""
    with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        futures = {key: pool.submit(session, arguments, layout, *key) for key in jobs}
        return {key: future.result() for key, future in futures.items()}


def worst(results, check, offset, bits):
    """The least slack of a check over the chain bits, and the bit; every bit must be there."""
    offset = round(offset, 3)
    missing = [bit for bit in bits if (check, offset, bit) not in results]
    if missing:
        raise CheckError("no %s path through chain_%s at offset %g" % (check, missing[0], offset))
    return min((results[(check, offset, bit)][0], bit) for bit in bits)


def limits(timing, view, corners, bits):
    """How far the east clocks may come late (hold) and early (setup) from offset 0, floored to 0.1 ps."""
    late = min(worst(timing[(view, corner)], "hold", 0.0, bits)[0] for corner in corners)
    early = min(worst(timing[(view, corner)], "setup", 0.0, bits)[0] for corner in corners)
    return math.floor(late * 10) / 10, math.floor(early * 10) / 10


def check(arguments):
    need(arguments.netlist, arguments.sdc, arguments.script,
         *[arguments.liberty.format(corner=corner) for corner in arguments.corners],
         *[arguments.spef.format(corner=corner) for corner in arguments.corners])
    layout = tool_command("LAYOUT")
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("FLOW_HOME is not set")
    os.makedirs(arguments.work, exist_ok=True)
    arguments.pair_netlist = os.path.join(arguments.work, "%s_pair.v" % arguments.module)
    bits = write_pair(block_ports(arguments.netlist, arguments.module), arguments.module, arguments.pair_netlist)
    views = ("liberty", "flat")
    corners = arguments.corners

    # offset 0 and the offset judged, in every view and corner
    offsets = tuple(sorted({0.0, arguments.offset}))
    first = gather(arguments, layout, [(view, corner, offsets, "base") for view in views for corner in corners])
    timing = {(view, corner): first[(view, corner, offsets, "base")] for view in views for corner in corners}

    # each view at its limits and 1 ps past them
    bounds = {view: limits(timing, view, corners, bits) for view in views}
    trials = {view: (bounds[view][0], bounds[view][0] + 1, -bounds[view][1], -bounds[view][1] - 1) for view in views}
    second = gather(arguments, layout, [(view, corner, trials[view], "limits") for view in views for corner in corners])

    lines = ["worst chain slack at an east clock offset of %+g ps (positive is late)" % arguments.offset,
             "%-8s %-6s %-24s %-24s" % ("view", "corner", "setup", "hold")]
    misses = []
    for view in views:
        for corner in corners:
            words = []
            for check_name in ("setup", "hold"):
                slack, bit = worst(timing[(view, corner)], check_name, arguments.offset, bits)
                words.append("%+8.1f ps %-13s" % (slack, bit))
                if slack < 0:
                    misses.append("%s %s %s %+.1f ps (%s)" % (view, corner, check_name, slack, bit))
            lines.append("%-8s %-6s %s %s" % (view, corner, words[0], words[1]))

    unconfirmed = []
    for view in views:
        late, early = bounds[view]
        at = {offset: min(worst(second[(view, corner, trials[view], "limits")], check_name, offset, bits)[0]
                          for corner in corners for check_name in ("setup", "hold"))
              for offset in trials[view]}
        if not (at[late] >= 0 and at[-early] >= 0 and at[late + 1] < 0 and at[-early - 1] < 0):
            unconfirmed.append(view)
        lines.append("%s: the east clocks may come %.1f ps late (hold) or %.1f ps early (setup); worst slack there "
                     "%+.1f and %+.1f ps, 1 ps further %+.1f and %+.1f ps"
                     % (view, late, early, at[late], at[-early], at[late + 1], at[-early - 1]))

    # flat against the views, bit by bit
    table = ["%-6s %-6s %-16s %9s %9s %9s" % ("corner", "check", "bit", "liberty", "flat", "flat-lib")]
    deltas = []
    for corner in corners:
        for check_name in ("setup", "hold"):
            part = []
            for bit in bits:
                liberty = timing[("liberty", corner)][(check_name, 0.0, bit)][0]
                flat = timing[("flat", corner)][(check_name, 0.0, bit)][0]
                table.append("%-6s %-6s %-16s %+9.2f %+9.2f %+9.2f" % (corner, check_name, bit, liberty, flat,
                                                                      flat - liberty))
                part.append((flat - liberty, bit))
            deltas += [(abs(delta), delta, corner, check_name, bit) for delta, bit in part]
            lines.append("flat - liberty at %s %s: %+.1f ps (%s) to %+.1f ps (%s)"
                         % (corner, check_name, *min(part), *max(part)))
    largest = max(deltas)

    with open(os.path.join(arguments.work, "pair_timing.txt"), "w") as stream:
        stream.write("\n".join(lines + ["", "slack at offset 0 by chain bit, ps"] + table) + "\n")
    for line in lines:
        print(line)

    if unconfirmed:
        return False, "the %s limits do not hold when timed at them" % " and ".join(unconfirmed)
    if misses:
        return False, "%d chain checks miss at an offset of %+g ps, the worst %s" % (
            len(misses), arguments.offset, min(misses, key=lambda miss: float(miss.split()[3])))
    setup = min(worst(timing[("liberty", corner)], "setup", arguments.offset, bits) + (corner,) for corner in corners)
    hold = min(worst(timing[("liberty", corner)], "hold", arguments.offset, bits) + (corner,) for corner in corners)
    return True, ("%d chain bits at an offset of %+g ps, liberty setup %+.1f ps (%s at %s), hold %+.1f ps (%s at %s); "
                  "the east clocks may come %.1f ps late or %.1f ps early; flat within %.1f ps of liberty"
                  % (len(bits), arguments.offset, *setup, *hold, *bounds["liberty"], largest[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's final netlist")
    parser.add_argument("--liberty", required=True, help="the block's view, with {corner}")
    parser.add_argument("--spef", required=True, help="the block's parasitics, with {corner}")
    parser.add_argument("--sdc", required=True, help="constraints of the pair")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "pair_timing.tcl"))
    parser.add_argument("--module", default="sdfec")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--offset", type=float, default=0.0, help="ps by which the east copy's clocks come late")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    return conclude("pair timing", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
