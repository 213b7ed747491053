#!/usr/bin/env python3
"""Workload power of each macro, and of the cells by kind, from the sign-off's power folders."""

import argparse
import csv
import json
import os
import sys

MACROS = ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256")
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "leakage_power_mw")


def read_run(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    report = os.path.join(folder, "report.json")
    macros = {}
    with open(table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"{table} holds no instances")
    for row in rows:
        if row["cell"] in MACROS:
            macros[row["instance"].replace("\\", "")] = float(row["total_w"]) * 1e3
    if len(macros) != 10:
        sys.exit(f"{table}: {len(macros)} macros found, 10 expected")
    with open(report) as stream:
        figures = json.load(stream)["checks"]["power"]["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"{report}: no {', '.join(missing)}")
    return macros, {name: figures[name]["value"] for name in FIGURES}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off folder of the earlier release")
    parser.add_argument("after", help="sign-off folder of the later release")
    args = parser.parse_args()
    before_macros, before = read_run(args.before)
    after_macros, after = read_run(args.after)
    print("item\tbefore_mw\tafter_mw\tsaved_mw")
    for name in sorted(before_macros):
        if name not in after_macros:
            sys.exit(f"{name} is missing from {args.after}")
        print(f"{name}\t{before_macros[name]:.2f}\t{after_macros[name]:.2f}\t{before_macros[name] - after_macros[name]:.2f}")
    for name in FIGURES:
        print(f"{name}\t{before[name]:.2f}\t{after[name]:.2f}\t{before[name] - after[name]:.2f}")


if __name__ == "__main__":
    main()
