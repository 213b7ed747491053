#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN", "rdata_out", "rd_out"}
MACRO_CLOCK_PINS = {"clk", "rclk", "wclk"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in {"input", "output", "wire", "inout", "assign"}:
            continue
        instances[name] = (master, {pin: nets_of(nets) for pin, nets in CONNECTION.findall(pins)})
    return instances


def main():
    parser = argparse.ArgumentParser(description="hold buffers in front of macro inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", action="append", required=True, help="macro master name")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    if not instances:
        sys.exit(f"no instances read from {args.netlist}")
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = name

    macros = [name for name, (master, _) in instances.items() if master in args.macro]
    if not macros:
        sys.exit("no macro instance found")
    counts = collections.Counter()
    pins_behind = collections.Counter()
    for macro in macros:
        for pin, nets in instances[macro][1].items():
            if pin in OUTPUT_PINS or pin in MACRO_CLOCK_PINS:
                continue
            for net in nets:
                chain = 0
                source = driver.get(net)
                while source is not None and source.startswith(args.prefix):
                    chain += 1
                    source = driver.get(instances[source][1]["A"][0])
                counts[macro] += chain
                pins_behind[macro] += chain > 0

    for macro in sorted(macros):
        print(f"{macro.lstrip(chr(92))} {counts[macro]} buffers on {pins_behind[macro]} input bits")
    print(f"total {sum(counts.values())} hold buffers at the inputs of {len(macros)} macros")


if __name__ == "__main__":
    main()
