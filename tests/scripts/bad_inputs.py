#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        sys.exit("bad_inputs: %s not found, so the input would not be bad" % what)
    return text.replace(old, new, 1)


def swapped_gate(source, target):
    """A netlist whose first two-input AND is an OR."""
    with open(source) as stream:
        text = stream.read()
    match = re.search(r"^(\s*)AND2x2_ASAP7_75t_(L|R|SL)(\s)", text, re.M)
    if not match:
        sys.exit("bad_inputs: no AND2x2 in %s" % source)
    text = text[:match.start()] + "%sOR2x2_ASAP7_75t_%s%s" % match.groups() + text[match.end():]
    with open(target, "w") as stream:
        stream.write(text)


def open_scan_enable(source, chains, target):
    """A netlist in which one flop in the middle of chain 5 no longer shifts."""
    with open(chains) as stream:
        text = stream.read()
    flops = re.search(r"^chain 5 .*?\n((?:  \S+\n)+)", text, re.M).group(1).split()
    flop = flops[len(flops) // 2]
    with open(source) as stream:
        netlist = stream.read()
    start = netlist.find("\\%s " % flop)
    if start < 0:
        sys.exit("bad_inputs: %s not in %s" % (flop, source))
    end = netlist.index(";", start)
    instance = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", netlist[start:end], count=1)
    if instance == netlist[start:end]:
        sys.exit("bad_inputs: %s has no SE pin" % flop)
    with open(target, "w") as stream:
        stream.write(netlist[:start] + instance + netlist[end:])


def ungated_reset(root, target):
    """A copy of the RTL whose hd_valid register sits behind a clock gate that stays shut in reset."""
    if os.path.exists(target):
        shutil.rmtree(target)
    for folder in ("rtl", "sim"):
        shutil.copytree(os.path.join(root, folder), os.path.join(target, folder))
    path = os.path.join(target, "rtl", "sdfec_io.sv")
    with open(path) as stream:
        text = stream.read()
    text = replace_once(text, "always_ff @(posedge clk) begin\n    if (port_clear) begin\n      hd_valid <= 1'b0;",
                        "always_ff @(posedge port_clock) begin\n    if (port_clear) begin\n      hd_valid <= 1'b0;",
                        "the hd_valid register")
    with open(path, "w") as stream:
        stream.write(text)
    path = os.path.join(target, "rtl", "clock_gate.sv")
    with open(path) as stream:
        text = stream.read()
    text = replace_once(text, ".ENA  (enable | reset)", ".ENA  (enable)", "the opening in reset")
    with open(path, "w") as stream:
        stream.write(text)


def narrow_rows(source, target):
    """A DEF whose rows are cut to three quarters of their length, so the same cells fill more of the core."""
    with open(source) as stream:
        text = stream.read()

    def shorten(match):
        return "%s%d%s" % (match.group(1), int(match.group(2)) * 3 // 4, match.group(3))

    text, count = re.subn(r"^(ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+)(\d+)(\s+BY)", shorten, text, flags=re.M)
    if not count:
        sys.exit("bad_inputs: no rows in %s" % source)
    with open(target, "w") as stream:
        stream.write(text)


def all_slvt(source, target):
    """A DEF in which every regular-threshold cell is its SLVT twin."""
    with open(source) as stream:
        text = stream.read()
    head, body = text.split("\nCOMPONENTS ", 1)
    components, tail = body.split("\nEND COMPONENTS", 1)
    components = re.sub(r"_ASAP7_75t_R(\s)", r"_ASAP7_75t_SL\1", components)
    with open(target, "w") as stream:
        stream.write(head + "\nCOMPONENTS " + components + "\nEND COMPONENTS" + tail)


def moved_pin(source, target, pin, step):
    """A LEF in which one pin's shapes stand one track higher."""
    with open(source) as stream:
        text = stream.read()
    match = re.search(r"^\s*PIN\s+%s\s*$.*?^\s*END\s+%s\s*$" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
    if not match:
        sys.exit("bad_inputs: no pin %s in %s" % (pin, source))

    def shift(rect):
        x1, y1, x2, y2 = (float(value) for value in rect.group(2).split())
        return rect.group(1) + " ".join(str(round(value, 4)) for value in (x1, y1 + step, x2, y2 + step))

    body, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)", shift, match.group(0))
    if not count:
        sys.exit("bad_inputs: pin %s has no RECT" % pin)
    with open(target, "w") as stream:
        stream.write(text[:match.start()] + body + text[match.end():])


def moved_arc(source, target, pin, delay):
    """A Liberty view in which one pin's setup constraint stands later by delay ps."""
    with open(source) as stream:
        lines = stream.read().split("\n")
    start = next((number for number, line in enumerate(lines) if line.strip() == 'pin("%s") {' % pin), None)
    if start is None:
        sys.exit("bad_inputs: no pin %s in %s" % (pin, source))
    kind = next((number for number in range(start + 1, len(lines))
                 if "timing_type : setup_rising;" in lines[number] or lines[number].strip().startswith("pin(")), None)
    if kind is None or "setup_rising" not in lines[kind]:
        sys.exit("bad_inputs: pin %s has no setup arc" % pin)
    depth, number, moved = 1, kind + 1, 0
    while depth > 0 and number < len(lines):
        line = lines[number]
        if '"' in line and ("values(" in line or line.startswith(' "')):
            head, body, tail = line.split('"', 2)
            lines[number] = '%s"%s"%s' % (head, ",".join(str(round(float(value) + delay, 4)) for value in body.split(",")), tail)
            moved += 1
        depth += line.count("{") - line.count("}")
        number += 1
    if not moved:
        sys.exit("bad_inputs: the setup arc of %s has no values" % pin)
    with open(target, "w") as stream:
        stream.write("\n".join(lines))


def resized_spare(source, target):
    """One spare NAND2x1 of the first lane cluster swapped for a NAND2x2, as a repair might have done."""
    with open(source) as stream:
        text = stream.read()
    text, count = re.subn(r"(- spare_lane00_\d+ )NAND2x1_ASAP7_75t_SL ", r"\1NAND2x2_ASAP7_75t_SL ", text, count=1)
    if count != 1:
        sys.exit("bad_inputs: no spare NAND2x1 in lane cluster 0 of %s" % source)
    with open(target, "w") as stream:
        stream.write(text)


def other_die(source, target, size):
    """A DEF whose die is WIDTH x HEIGHT um from its origin, the rest of the layout unchanged."""
    with open(source) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        sys.exit("bad_inputs: no units in %s" % source)
    scale = int(units.group(1))
    width, height = (round(value * scale) for value in size)
    text, count = re.subn(r"^DIEAREA .*;$", "DIEAREA ( 0 0 ) ( %d %d ) ;" % (width, height), text, count=1, flags=re.M)
    if count != 1:
        sys.exit("bad_inputs: no die area in %s" % source)
    with open(target, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["swapped-gate", "open-scan-enable", "ungated-reset", "narrow-rows", "all-slvt",
                                           "moved-pin", "moved-arc", "resized-spare", "other-die"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains")
    parser.add_argument("--pin")
    parser.add_argument("--step", type=float, help="um")
    parser.add_argument("--delay", type=float, help="ps")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="um")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.target)), exist_ok=True)
    if arguments.kind == "swapped-gate":
        swapped_gate(arguments.source, arguments.target)
    elif arguments.kind == "open-scan-enable":
        open_scan_enable(arguments.source, arguments.chains, arguments.target)
    elif arguments.kind == "ungated-reset":
        ungated_reset(arguments.source, arguments.target)
    elif arguments.kind == "narrow-rows":
        narrow_rows(arguments.source, arguments.target)
    elif arguments.kind == "moved-pin":
        moved_pin(arguments.source, arguments.target, arguments.pin, arguments.step)
    elif arguments.kind == "resized-spare":
        resized_spare(arguments.source, arguments.target)
    elif arguments.kind == "other-die":
        other_die(arguments.source, arguments.target, arguments.die)
    elif arguments.kind == "moved-arc":
        moved_arc(arguments.source, arguments.target, arguments.pin, arguments.delay)
    else:
        all_slvt(arguments.source, arguments.target)


if __name__ == "__main__":
    main()
