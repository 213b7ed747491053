#!/usr/bin/env python3

import argparse
import fnmatch
import os
import sys

from verdict import CheckError, conclude, need, run, tool_command


def arrivals(arguments, process, layout):
    """{clock: {pin: ps}} at one corner, halfway between the early and late edge, and the clock roots' fanouts."""
    report = os.path.join(arguments.work, "arrivals_%s.txt" % process)
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CLOCK_PROCESS=process, CLOCK_DB=arguments.db, CLOCK_SDC=arguments.sdc,
                       CLOCK_SPEF=arguments.spef or "", CLOCK_REPORT=report, CLOCK_THREADS=str(arguments.threads))
    log = os.path.join(arguments.work, "arrivals_%s.log" % process)
    status = run(layout + [arguments.script], log, arguments.timeout, environment=environment)
    if status != 0 or not os.path.isfile(report):
        raise CheckError("the timer stopped at %s with exit %d, see %s" % (process, status, log))

    sinks, roots = {}, {}
    with open(report) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] == ["root"] and len(words) == 3:
                roots[words[1]] = int(words[2])
            elif words[:1] == ["sink"] and len(words) == 6:
                early, late = float(words[4]), float(words[5])
                sinks.setdefault(words[1], {})[words[2]] = (early + late) / 2
            else:
                raise CheckError("%s:%d: unreadable line" % (report, number))
    if not sinks:
        raise CheckError("no clock sinks at %s, see %s" % (process, log))
    return sinks, roots


def check(arguments):
    need(arguments.db, arguments.sdc, arguments.script, *([arguments.spef] if arguments.spef else []))
    layout = tool_command("LAYOUT")
    for variable in ("ROUTING_LAYERS", "CLOCK_LAYERS", "FLOW_HOME"):
        if not os.environ.get(variable):
            raise CheckError("%s is not set" % variable)
    os.makedirs(arguments.work, exist_ok=True)

    failed, parts = False, []
    for process in arguments.corners:
        sinks, roots = arrivals(arguments, process, layout)
        untreed = [port for port, fanout in roots.items() if fanout > arguments.root_fanout]
        if untreed:
            raise CheckError("%s drives %d pins directly, so the database has no tree"
                             % (untreed[0], roots[untreed[0]]))
        words = []
        for clock, pins in sorted(sinks.items()):
            insertion = max(pins.values())
            skew = insertion - min(pins.values())
            failed |= insertion > arguments.insertion or skew > arguments.skew
            words.append("%s %.0f/%.0f" % (clock, insertion, skew))
        chain = [time for pins in sinks.values() for pin, time in pins.items()
                 if any(fnmatch.fnmatchcase(pin, pattern) for pattern in arguments.chain)]
        if not chain:
            raise CheckError("no chain port registers among the sinks")
        spread = max(chain) - min(chain)
        failed |= spread > arguments.spread
        parts.append("%s %s, chain %.0f" % (process, " ".join(words), spread))
    figure = "insertion/skew and chain spread in ps (limits %g/%g, %g): %s" % (
        arguments.insertion, arguments.skew, arguments.spread, "; ".join(parts))
    return not failed, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="a database with a built clock tree")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", help="extracted parasitics, else estimated from placement")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl"))
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--insertion", type=float, required=True, help="ps")
    parser.add_argument("--skew", type=float, required=True, help="ps")
    parser.add_argument("--spread", type=float, required=True, help="ps over the chain port registers")
    parser.add_argument("--chain", nargs="+", default=["u_chain.entry_*/CLK", "u_chain.exit_*/CLK"])
    parser.add_argument("--root-fanout", type=int, default=8, help="most pins on a clock port's own net")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    return conclude("clock tree", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
