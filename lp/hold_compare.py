#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys

COLUMNS = ["macro", "pin", "slack_ps", "startpoint", "launch_ps", "capture_ps", "clock_slew_ps", "crpr_ps", "hold_ps",
           "uncertainty_ps", "data_slew_ps", "clock_to_q_ps", "logic_ps", "wire_ps", "hold_buffer_ps", "hold_buffers",
           "common_pin", "launch_below_common_ps", "capture_below_common_ps", "hold_buffer_names"]
NUMBERS = [name for name in COLUMNS if name.endswith("_ps")]
WRITE_DATA = re.compile(r"wdata_in\[\d+\]$")
READ_SIDE = re.compile(r"(raddr_in\[\d+\]|ren_in)$")
MACROS = 8
DATA_BITS = 64


def fail(message):
    sys.exit(f"hold_compare: {message}")


def read_report(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames} are not {COLUMNS}")
        rows = {}
        for line, row in enumerate(reader, start=2):
            if None in row or any(value is None for value in row.values()):
                fail(f"{path}:{line}: wrong number of fields")
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
                row["hold_buffers"] = int(row["hold_buffers"])
            except ValueError as error:
                fail(f"{path}:{line}: {error}")
            names = [] if row["hold_buffer_names"] == "-" else row["hold_buffer_names"].split(",")
            if len(names) != row["hold_buffers"]:
                fail(f"{path}:{line}: {row['hold_buffers']} hold buffers counted, {len(names)} named")
            row["names"] = names
            key = (row["macro"], row["pin"])
            if key in rows:
                fail(f"{path}:{line}: {key[0]}/{key[1]} twice")
            rows[key] = row
    write_data = [key for key in rows if WRITE_DATA.match(key[1])]
    macros = {key[0] for key in write_data}
    if len(macros) != MACROS or len(write_data) != MACROS * DATA_BITS:
        fail(f"{path}: {len(write_data)} write-data paths on {len(macros)} macros, not {MACROS * DATA_BITS} on {MACROS}")
    if not any(READ_SIDE.match(key[1]) for key in rows):
        fail(f"{path}: no read enable or read address path")
    return rows


def hold_buffers_of(def_path):
    names = set()
    in_components = False
    try:
        with open(def_path) as stream:
            for line in stream:
                if line.startswith("COMPONENTS"):
                    in_components = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif in_components and line.lstrip().startswith("- hold"):
                    names.add(line.split()[1])
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    if not in_components:
        fail(f"{def_path}: no COMPONENTS section")
    return names


def need(row):
    return row["capture_ps"] + row["uncertainty_ps"] + row["hold_ps"] - row["crpr_ps"] - row["launch_ps"]


def own(row):
    return row["clock_to_q_ps"] + row["logic_ps"] + row["wire_ps"]


def macro_label(macro):
    found = re.match(r"gen_post\[(\d)\]", macro)
    return f"posterior {found.group(1)}" if found else macro


def pairs(before, after, pattern):
    keys = sorted(key for key in before if pattern.match(key[1]))
    groups = {}
    for key in keys:
        groups.setdefault(key[0], []).append(key)
    return groups, keys


FIGURES = [
    ("slack", lambda row: row["slack_ps"]),
    ("launch", lambda row: row["launch_ps"]),
    ("capture", lambda row: row["capture_ps"]),
    ("CRPR", lambda row: row["crpr_ps"]),
    ("hold", lambda row: row["hold_ps"]),
    ("clk slew", lambda row: row["clock_slew_ps"]),
    ("need", need),
    ("own", own),
    ("buf ps", lambda row: row["hold_buffer_ps"]),
    ("bufs", lambda row: row["hold_buffers"]),
]


def table(title, names, before, after, groups, keys):
    print(title)
    header = ["macro"] + [f"{label} {names[0]}/{names[1]}" for label, _ in FIGURES] + ["min slack", "buffers"]
    lines = [header]
    for macro, members in sorted(groups.items()) + [("all", keys)]:
        line = [macro_label(macro)]
        for _, figure in FIGURES:
            first = statistics.mean(figure(before[key]) for key in members)
            second = statistics.mean(figure(after[key]) for key in members)
            line.append(f"{first:.1f}/{second:.1f}")
        line.append(f"{min(before[key]['slack_ps'] for key in members):.1f}/"
                    f"{min(after[key]['slack_ps'] for key in members):.1f}")
        line.append(f"{sum(before[key]['hold_buffers'] for key in members)}/"
                    f"{sum(after[key]['hold_buffers'] for key in members)}")
        lines.append(line)
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    for line in lines:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print()


def main():
    parser = argparse.ArgumentParser(description="hold paths into the posterior macros of two releases, pin by pin")
    parser.add_argument("--names", nargs=2, required=True)
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("LABEL", "BEFORE", "AFTER"))
    parser.add_argument("--repair-def", nargs=2, required=True, metavar=("BEFORE", "AFTER"),
                        help="DEF written after the placement repair, to tell its hold buffers from later ones")
    parser.add_argument("--attribute", required=True, help="view whose path buffers are told apart by stage")
    args = parser.parse_args()

    views = {}
    for label, before_path, after_path in args.view:
        before = read_report(before_path)
        after = read_report(after_path)
        if set(before) != set(after):
            missing = sorted(set(before) ^ set(after))[:3]
            fail(f"view {label}: the releases differ in their pins, for example {missing}")
        views[label] = (before, after)
    if args.attribute not in views:
        fail(f"no view {args.attribute} to tell buffers apart in")

    names = args.names
    for label, (before, after) in views.items():
        groups, keys = pairs(before, after, WRITE_DATA)
        table(f"write data, {label}: mean of {len(keys)} paths, {names[0]}/{names[1]}", names, before, after, groups, keys)

    before, after = views[args.attribute]
    repaired = [hold_buffers_of(path) for path in args.repair_def]
    print(f"hold buffers on the {args.attribute} paths by the stage that inserted them, {names[0]}/{names[1]}")
    for title, pattern in (("write data", WRITE_DATA), ("read enable and address", READ_SIDE)):
        groups, keys = pairs(before, after, pattern)
        print(f"  {title}")
        for macro, members in sorted(groups.items()) + [("all", keys)]:
            counts = []
            for rows, placed in zip((before, after), repaired):
                early = sum(1 for key in members for name in rows[key]["names"] if name in placed)
                late = sum(len(rows[key]["names"]) for key in members) - early
                counts.append((early, late))
            worst = [min(rows[key]["slack_ps"] for key in members) for rows in (before, after)]
            print(f"    {macro_label(macro):12} placement repair {counts[0][0]}/{counts[1][0]}, "
                  f"global route and later {counts[0][1]}/{counts[1][1]}, least hold slack {worst[0]:.1f}/{worst[1]:.1f} ps")
    print()

    # the read side's worst setup path runs through these pins, so the hold buffers show there too
    groups, keys = pairs(before, after, READ_SIDE)
    table(f"read enable and address, {args.attribute}: mean of {len(keys)} paths, {names[0]}/{names[1]}", names,
          before, after, groups, keys)


if __name__ == "__main__":
    main()
