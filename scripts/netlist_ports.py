#!/usr/bin/env python3

import argparse
import re
import sys


def demote(text, port):
    """The port leaves the module's port list and stays behind as a wire of the same width."""
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise ValueError("no port %s in the module header" % port)
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output\s+(wire\s+)?(\[[^\]]+\]\s*)?%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda match: "%swire %s%s;" % (match.group(1), match.group(3) or "", port), text)
    if count != 1:
        raise ValueError("%d output declarations of %s" % (count, port))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--remove", action="append", required=True, metavar="PORT", help="an output to take off the top")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise ValueError("%s must hold exactly one module" % arguments.netlist)
    for port in arguments.remove:
        text = demote(text, port)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("netlist_ports: %s" % error, file=sys.stderr)
        sys.exit(1)
