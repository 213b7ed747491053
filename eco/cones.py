#!/usr/bin/env python3
"""Functional patch from two synthesized netlists.

The registers that the change adds or alters take their fan-in cones from the new netlist.
A cone stops at registers, ports and macros, and at any net whose structure the start
netlist already holds under a name that the routed netlist still drives the same way, so
that the patch reuses the frozen gates where it can. The result is a Tcl list of cells
and connections that the layout script applies.
"""

import argparse
import collections
import fnmatch
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "rdata_out", "rd_out", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


class PatchError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        if re.search(r"^\s*assign\b", text, re.M):
            raise PatchError("%s holds assignments, which this reader does not follow" % path)
        self.cells = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body) if net}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise PatchError("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (name, pin)
        if not self.cells:
            raise PatchError("%s holds no cells" % path)
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if is_register(master):
                self.registers.setdefault(base_name(name), name)
        self.memo = {}

    def leaf(self, net):
        """The register, macro or port at a net, or None for a gate's output."""
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if is_register(master) or master.startswith("fake"):
            return ("reg", base_name(name), pin)
        return None

    def signature(self, net):
        """A structural hash of the cone behind a net, by cell and pin, down to its leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = ":".join(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if p not in OUTPUT_PINS)
            pending = [n for p, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = "%s/%s(%s)" % (master, pin, ",".join("%s=%s" % (p, self.memo[n]) for p, n in inputs))
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def base_name(name):
    return re.sub(r"\$.*$", "", name)


def tcl_word(text):
    return "{%s}" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the frozen design's synthesized netlist")
    parser.add_argument("--routed", required=True, help="the frozen design's final netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the changed RTL")
    parser.add_argument("--register", action="append", required=True, metavar="PATTERN",
                        help="registers that the change adds or alters, by name without the cell suffix")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = Netlist(arguments.start)
    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)

    def listed(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.register)

    gone = sorted(set(start.registers) - set(new.registers))
    if gone:
        raise PatchError("the change removes registers, such as %s" % gone[0])
    added = sorted(set(new.registers) - set(start.registers))
    unlisted = [name for name in added if not listed(name)]
    if unlisted:
        raise PatchError("new register %s is not listed" % unlisted[0])
    altered = sorted(name for name in set(new.registers) & set(start.registers) if listed(name))
    for pattern in arguments.register:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in new.registers):
            raise PatchError("pattern %s matches no register" % pattern)

    # nets of the start netlist by structure, where the routed netlist keeps their driver
    reusable = {}
    for net, (name, pin) in start.driver.items():
        if start.leaf(net) is not None or routed.driver.get(net) != (name, pin):
            continue
        reusable.setdefault(start.signature(net), net)

    # walk the cones of the listed registers in the new netlist
    net_refs = {}
    gates = []
    reused = set()
    counter = collections.Counter()

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "port":
                ref = "port:" + leaf[1]
            elif leaf[1] in added:
                ref = "new:%s:%s" % (leaf[1], leaf[2])
            else:
                ref = "reg:%s:%s" % (leaf[1], leaf[2])
        else:
            signature = new.signature(net)
            if signature in reusable:
                ref = "old:" + reusable[signature]
                reused.add(reusable[signature])
            else:
                ref = "net:%d" % len(net_refs)
                gates.append(new.driver[net][0])
        net_refs[net] = ref
        return ref

    registers = []
    for base in added + altered:
        name = new.registers[base]
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            # an altered register keeps its place on the clock tree
            if pin in OUTPUT_PINS or (pin == "CLK" and base not in added):
                continue
            connections += [pin, reference(net)]
        kind = "added" if base in added else "altered"
        registers.append((base, name, master, kind, connections))
        counter[kind] += 1

    # gates are added to the list as their outputs are first met, so walk until it stops growing
    done = 0
    gate_lines = []
    while done < len(gates):
        name = gates[done]
        done += 1
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, reference(net)]
        gate_lines.append((name, master, connections))

    with open(arguments.tcl, "w") as stream:
        stream.write("# written by eco/cones.py from %s\n" % arguments.new)
        stream.write("set eco_registers {\n")
        for base, name, master, kind, connections in registers:
            stream.write("  {%s %s %s %s {%s}}\n" % (tcl_word(base), tcl_word(name), master, kind,
                                                    " ".join(tcl_word(word) for word in connections)))
        stream.write("}\nset eco_gates {\n")
        for name, master, connections in gate_lines:
            stream.write("  {%s %s {%s}}\n" % (tcl_word(name), master, " ".join(tcl_word(word) for word in connections)))
        stream.write("}\n")

    masters = collections.Counter(master for name, master, connections in gate_lines)
    with open(arguments.report, "w") as stream:
        stream.write("registers_added %d\n" % counter["added"])
        stream.write("registers_altered %d\n" % counter["altered"])
        stream.write("gates_added %d\n" % len(gate_lines))
        stream.write("frozen_nets_reused %d\n" % len(reused))
        stream.write("synthesized_cells %d\n" % (len(gate_lines) + counter["added"]))
        for master, count in masters.most_common():
            stream.write("  %-28s %d\n" % (master, count))
    print(open(arguments.report).read(), end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, PatchError) as error:
        print("cones: %s" % error, file=sys.stderr)
        sys.exit(1)
