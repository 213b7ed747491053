#!/usr/bin/env python3

import argparse
import os
import re
import sys

from verdict import CheckError, conclude, need, run, tool_command

CONTROLS = 9


def sources(root, file_list):
    found = []
    with open(os.path.join(root, file_list)) as stream:
        for line in stream:
            line = re.sub(r"(#|//).*", "", line).strip()
            if line:
                found.append(os.path.join(root, line))
    return found


def check(arguments):
    root = os.path.abspath(arguments.root)
    rtl = sources(root, arguments.files)
    models = [os.path.abspath(path) for path in arguments.model]
    testbench = os.path.abspath(arguments.testbench)
    need(testbench, *rtl, *models)
    simulator = tool_command("SIMULATOR")
    os.makedirs(arguments.work, exist_ok=True)

    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join([testbench] + rtl + models) + "\n")
    log = os.path.join(arguments.work, "simulation.log")
    status = run(simulator + ["-f", os.path.abspath(files), "--top", "control_known_tb"], log, arguments.timeout,
                 cwd=arguments.work)

    outputs = {}
    checked = None
    with open(log) as stream:
        for line in stream:
            match = re.match(r"OUTPUT (\w+) unknown (\d+) first ([\d.]+)$", line.strip())
            if match:
                outputs[match.group(1)] = (int(match.group(2)), float(match.group(3)))
            match = re.match(r"CHECKED (\d+) cycles", line.strip())
            if match:
                checked = int(match.group(1))
    if status != 0 or checked is None or len(outputs) != CONTROLS:
        raise CheckError("the simulation ended with exit %d and %d of %d outputs reported, see %s"
                         % (status, len(outputs), CONTROLS, log))

    unknown = {name: result for name, result in outputs.items() if result[0]}
    figure = "%d of %d control outputs unknown over %d cycles" % (len(unknown), CONTROLS, checked)
    if unknown:
        figure += ": " + ", ".join("%s from %.1f ns" % (name, first) for name, (_, first) in sorted(unknown.items()))
    return not unknown, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="the folder that holds the RTL, its file list and the models")
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--model", action="append", default=[], help="a model of a macro or cell")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    return conclude("control outputs after reset", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
