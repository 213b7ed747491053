#!/usr/bin/env python3
"""Edit list of release 2.2 on the netlists of release 2.1, mapped onto 2.1's unused spare cells.

candidates: resolves every point that the change joins in both netlists and writes the pins whose
slack decides between the candidates.
map: chooses the joins by slack, builds the address decodes, takes the nearest unused spares and
writes the edit lists of the layout and of the reference netlist, with a table of the edits.
"""

import argparse
import csv
import glob
import gzip
import hashlib
import re
import sys

WIDTH = 256
MASK = (1 << WIDTH) - 1
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")


# netlists

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        start = text.index(");", text.index("module")) + 2
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for statement in text[start:].split(";"):
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("wire", "input", "output", "assign", "module"):
                continue
            name = match.group(2).lstrip("\\")
            pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            self.cells[name] = (match.group(1), pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signatures = {}

    def net(self, cell, pin):
        if cell not in self.cells or pin not in self.cells[cell][1]:
            raise SystemExit(f"edits: no pin {cell}/{pin}")
        return self.cells[cell][1][pin]


def liberty_functions(folder):
    functions = {}
    for path in glob.glob(f"{folder}/*RVT_TT*.lib*"):
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?function\s*:\s*"([^"]+)"', body):
                expression = pin.group(2).replace("!", "~").replace("+", "|").replace("*", "&")
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, "function", "eval")
    return functions


def variable(name):
    digest = b"".join(hashlib.sha256(f"{name}:{index}".encode()).digest() for index in range(WIDTH // 256))
    return int.from_bytes(digest, "big") & MASK


# a net's signature is its value under random values of the registers, macro outputs and ports,
# so equal signatures in the two netlists mark the same function
def signature(netlist, functions, net):
    if net in netlist.signatures:
        return netlist.signatures[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in netlist.signatures:
            stack.pop()
            continue
        if current in ("1'b0", "1'h0"):
            netlist.signatures[current] = 0
            stack.pop()
            continue
        if current in ("1'b1", "1'h1"):
            netlist.signatures[current] = MASK
            stack.pop()
            continue
        if current not in netlist.driver:
            netlist.signatures[current] = variable(current)
            stack.pop()
            continue
        cell, pin = netlist.driver[current]
        master, pins = netlist.cells[cell]
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        if base.startswith("TIELO"):
            netlist.signatures[current] = 0
        elif base.startswith("TIEHI"):
            netlist.signatures[current] = MASK
        elif SEQUENTIAL.match(base) or base not in functions or pin not in functions[base]:
            value = variable(cell)
            netlist.signatures[current] = (MASK ^ value) if pin == "QN" else value
        else:
            inputs = {name: net_name for name, net_name in pins.items() if name not in OUTPUT_PINS}
            waiting = [net_name for net_name in inputs.values() if net_name not in netlist.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            values = {name: netlist.signatures[net_name] for name, net_name in inputs.items()}
            netlist.signatures[current] = eval(functions[base][pin], {}, values) & MASK
        stack.pop()
    return netlist.signatures[net]


# the final netlist's net of the same function as a net of the synthesized netlist, preferring
# the same name, then a net next to the same driver
def match_net(synth, final, functions, net):
    wanted = signature(synth, functions, net)
    if net in final.driver or net in final.loads:
        if signature(final, functions, net) == wanted:
            return net
    found = [name for name in list(final.driver) if signature(final, functions, name) == wanted]
    if not found:
        raise SystemExit(f"edits: no net of the final netlist has the function of {net}")
    return sorted(found, key=lambda name: (not name.startswith("net"), name))[0]


# the pin of a cell of the final netlist that carries what a pin of the synthesized netlist
# carries; the router's repair may have swapped like pins
def match_pin(synth, final, functions, cell, pin):
    wanted = signature(synth, functions, synth.net(cell, pin))
    master, pins = final.cells[cell]
    if signature(final, functions, final.net(cell, re.sub(r"\d+$", "", pin) if False else pin)) == wanted:
        return pin
    for other, net in pins.items():
        if other not in OUTPUT_PINS and signature(final, functions, net) == wanted:
            return other
    raise SystemExit(f"edits: no pin of {cell} in the final netlist carries {cell}/{pin} of synthesis")


# address decodes

def address_terms(netlist, functions, variables, target, usable):
    """Nets that are functions of the address alone, as a greedy cover of the target's complement."""
    count = len(variables)
    full = (1 << (1 << count)) - 1
    literal = []
    for index in range(count):
        value = 0
        for address in range(1 << count):
            if (address >> index) & 1:
                value |= 1 << address
        literal.append(value)
    values = {}
    for index, (net, inverted) in enumerate(variables):
        values[net] = (full ^ literal[index]) if inverted else literal[index]

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        values[net] = None
        if net in netlist.driver and depth < 60:
            cell, pin = netlist.driver[net]
            master, pins = netlist.cells[cell]
            base = re.sub(r"_ASAP7_75t_\w+$", "", master)
            if not SEQUENTIAL.match(base) and base in functions and pin in functions[base]:
                inputs = {}
                for name, input_net in pins.items():
                    if name in OUTPUT_PINS:
                        continue
                    inputs[name] = evaluate(input_net, depth + 1)
                    if inputs[name] is None:
                        return None
                values[net] = eval(functions[base][pin], {}, inputs) & full
        return values[net]

    for net in list(netlist.driver):
        evaluate(net)
    minterm = 1 << target
    choices = []
    for net, value in values.items():
        if value is None or any(net == variable_net for variable_net, _ in variables) or not usable(net):
            continue
        choices.append((net, "+", value) if value & minterm else (net, "-", full ^ value))
    for index, (net, inverted) in enumerate(variables):
        bit_set = (target >> index) & 1
        value = literal[index] if bit_set else full ^ literal[index]
        # a literal is the variable's net, taken as it is or through its complement
        net_value = values[net]
        choices.append((net, "+", value) if net_value == value else (net, "-", value))
    left = full
    chosen = []
    while left != minterm:
        net, sense, value = max(choices, key=lambda choice: bin(left & ~choice[2]).count("1"))
        if not left & ~value:
            raise SystemExit("edits: the address decode cannot be covered")
        chosen.append((net, sense))
        left &= value
    return chosen


def and_tree(gates, terms, name):
    """An AND of the terms from NAND2, NOR2 and INV; returns the true and the complement net."""
    high = [("net", net) for net, sense in terms if sense == "+"]
    low = [("net", net) for net, sense in terms if sense == "-"]
    step = 0
    while len(high) + len(low) > 1:
        step += 1
        output = ("new", f"{name}_{step}")
        if len(low) >= 2:
            first, second = low.pop(0), low.pop(0)
            gates.append((f"{name}_{step}", "NOR2", {"A": first, "B": second}, output))
            high.append(output)
        elif len(high) >= 2:
            first, second = high.pop(0), high.pop(0)
            gates.append((f"{name}_{step}", "NAND2", {"A": first, "B": second}, output))
            low.append(output)
        else:
            source = high.pop(0)
            gates.append((f"{name}_{step}", "INV", {"A": source}, output))
            low.append(output)
    if high:
        true = high[0]
        complement = ("new", f"{name}_n")
        gates.append((f"{name}_n", "INV", {"A": true}, complement))
    else:
        complement = low[0]
        true = ("new", name)
        gates.append((name, "INV", {"A": complement}, true))
    return true, complement


# the change, in the synthesized netlist's names. A reference is ("net", NAME), ("new", NAME),
# ("port", NAME), ("pin", CELL, PIN), ("spare", ROLE, PIN) or ("qn", REGISTER), the net that a
# register drove before the change.
HD_LAST = "u_io.hd_last$_DFFE_PP_"
EVENTS = ["u_axi.codeword_event$_SDFF_PP0_", "u_axi.failure_event$_SDFF_PP0_", "u_axi.framing_event$_DFF_P_"]
FLOPS = {"freeze": "axi_clk", "copy": "clk"}
GROUP_CELLS = {"write": ["_42673_", "_67114_"], "read": ["_67119_", "_67142_"], "status": ["_67510_", "_67507_"],
               "beat": ["_67509_"], "read_value": ["_67140_"], "read_value_repeater": ["_67140_", "_67142_"],
               "event": EVENTS}
# read data bit 0 goes first: its term joins an AND4x1 whose net has no slew to spare, 86 um from
# the register, so it stands by that gate and a repeater drives the way, as a buffer did in 2.1
GROUP_ORDER = ["read_value", "read_value_repeater", "write", "freeze", "status", "beat", "event", "repeater", "read"]

# a NOR2 or NAND2 may take a cluster's OAI22 or AOI22 with each input on two pins, where that is
# nearer by more than the penalty in um
SUBSTITUTES = {"NOR2": [("OAI22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"})],
               "NAND2": [("AOI22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"})]}
SUBSTITUTE_PENALTY = 3.0
TERM_REACH = 30.0
# where the repeaters stand, as fractions of the way from FREEZE to the far gates
REPEATERS = [0.1, 0.45, 0.8]
FREEZE_PLACE = 0.4
COPY_BRANCH = 2
GROUPS = [("read_value_repeater", "read_value_repeater"), ("read_value", "read_value"), ("read_freeze", "freeze"), ("repeater_", "repeater"), ("freeze_far", "event"), ("write", "write"), ("strobe", "write"), ("freeze_", "write"), ("freeze", "freeze"), ("read", "read"),
          ("status", "status"), ("beat", "beat"), ("codeword", "event"), ("failure", "event"), ("framing", "event")]


def choices(synth):
    """Each join with its candidate pins; each candidate carries the gates it needs."""
    freeze = ("new", "freeze")
    decode_write = ("new", "write_decode")
    decode_read = ("new", "read_decode")
    ready_valid = synth.net("_67509_", "Y")
    return [
        ("LAST_STATUS load", [
            (("_67510_", "A"), [], ("new", "status_load_early")),
            (("_67510_", "B"), [("status_ready_n", "INV", {"A": ("net", ready_valid)}, ("new", "status_ready_n")),
                                ("status_load", "NOR2", {"A": ("new", "status_ready_n"), "B": freeze}, ("new", "status_load"))],
             ("new", "status_load")),
        ]),
        ("LAST_STATUS hold", [
            (("_67507_", "A1"), [], ("new", "status_hold")),
            (("_67507_", "B"), [("status_hold_term", "NAND2", {"A": freeze, "B": ("pin", "_67507_", "A2")}, ("new", "status_hold_term")),
                                ("status_hold_late", "NAND2", {"A": ("pin", "_42615_", "A"), "B": ("new", "status_hold_term")},
                                 ("new", "status_hold_late"))], ("new", "status_hold_late")),
        ]),
        ("write response", [
            (("_67114_", "A2"), [("write_status", "NOR2", {"A": ("pin", "_67114_", "B3"), "B": decode_write}, ("new", "write_status"))],
             ("new", "write_status")),
            (("_67114_", "A3"), [("write_status_n", "INV", {"A": ("pin", "_67114_", "A3")}, ("new", "write_status_n")),
                                 ("write_status", "NOR2", {"A": ("new", "write_status_n"), "B": decode_write}, ("new", "write_status"))],
             ("new", "write_status")),
        ]),
        ("read response", [
            (("_67119_", "A2"), [("read_status", "NOR2", {"A": ("pin", "_44027_", "A"), "B": decode_read}, ("new", "read_status"))],
             ("new", "read_status")),
            (("_67119_", "A1"), [("read_status_n", "INV", {"A": ("pin", "_67119_", "A1")}, ("new", "read_status_n")),
                                 ("read_status", "NOR2", {"A": ("new", "read_status_n"), "B": decode_read}, ("new", "read_status"))],
             ("new", "read_status")),
        ]),
        ("read data bit 0", [
            (("_67142_", "A1"), [("read_freeze_n", "NAND2", {"A": decode_read, "B": freeze}, ("new", "read_freeze_n")),
                                 ("read_value", "OAI22", {"A1": ("new", "read_freeze_n"), "A2": ("pin", "_67108_", "A"),
                                                          "B1": ("pin", "_67141_", "A"), "B2": ("pin", "_67141_", "A")},
                                  ("new", "read_value")),
                                 ("read_value_repeater", "BUF", {"A": ("new", "read_value")}, ("new", "read_value_repeater"))],
             ("new", "read_value_repeater")),
        ]),
    ]


def fixed_gates(synth):
    """Gates that have no alternative: the register, its copy, the event gates and the beat."""
    gates = [("freeze", "INV", {"A": ("spare", "freeze", "QN")}, ("new", "freeze"))]
    # FREEZE reaches the copy and the LAST_STATUS terms, about 150 um away, through a chain of
    # spare buffers, since a single one leaves a slew near 300 ps at SS
    source = ("spare", "freeze", "QN")
    for index, fraction in enumerate(REPEATERS, 1):
        gates.append((f"repeater_{index}", "BUF", {"A": source}, ("new", f"repeater_{index}")))
        source = ("new", f"repeater_{index}")
    # the copy has some 250 ps more to spare than the LAST_STATUS terms, so it branches off halfway
    gates.append(("freeze_far", "INV", {"A": ("new", f"repeater_{COPY_BRANCH}")}, ("new", "freeze_far")))
    # the early inputs of the LAST_STATUS hold and load terms, hd_last and not FREEZE
    gates.append(("status_hold", "NAND2", {"A": ("pin", "_39943_", "Y"), "B": source}, ("new", "status_hold")))
    gates.append(("status_load_early", "INV", {"A": ("new", "status_hold")}, ("new", "status_load_early")))
    # the event registers keep the ungated beat, through a level of their own
    gates.append(("beat_n", "NAND2", {"A": ("pin", "_39943_", "Y"), "B": ("pin", "_67510_", "B")}, ("new", "beat_n")))
    gates.append(("beat", "INV", {"A": ("new", "beat_n")}, ("new", "beat")))
    for register in EVENTS:
        short = register.split(".")[1].split("$")[0]
        gates.append((f"{short}_true", "INV", {"A": ("new", f"{short}_raw")}, ("new", f"{short}_true")))
        gates.append((f"{short}_gated", "NAND2", {"A": ("new", f"{short}_true"), "B": ("spare", "copy", "QN")}, ("qn", register)))
    # next state of FREEZE: the write of bit 0 at 0x004, or hold, and 0 in the AXI reset
    # the enable and its complement side by side, so that the multiplexer waits one level less
    gates.append(("strobe_n", "NAND2", {"A": ("port", "s_axi_wstrb[0]"), "B": ("pin", "_42674_", "A")}, ("new", "strobe_n")))
    gates.append(("strobe", "INV", {"A": ("new", "strobe_n")}, ("new", "strobe")))
    gates.append(("freeze_write", "NOR2", {"A": ("new", "write_decode_n"), "B": ("new", "strobe_n")}, ("new", "freeze_write")))
    gates.append(("freeze_keep", "NAND2", {"A": ("new", "write_decode"), "B": ("new", "strobe")}, ("new", "freeze_keep")))
    gates.append(("freeze_next_n", "AOI22", {"A1": ("new", "freeze_write"), "A2": ("port", "s_axi_wdata[0]"),
                                             "B1": ("new", "freeze_keep"), "B2": ("new", "freeze")}, ("new", "freeze_next_n")))
    gates.append(("freeze_next", "NOR2", {"A": ("pin", "_42687_", "A"), "B": ("new", "freeze_next_n")}, ("new", "freeze_next")))
    return gates


GATE_PINS = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AOI22": ["A1", "A2", "B1", "B2"],
             "OAI22": ["A1", "A2", "B1", "B2"]}
SPARE_MASTER = {"INV": "INVx", "BUF": "BUFx", "NAND2": "NAND2x", "NOR2": "NOR2x", "AOI22": "AOI22x", "OAI22": "OAI22x"}


def read_places(path):
    places = {}
    section = None
    for line in open(path):
        if line.startswith(("COMPONENTS", "PINS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                pin = match.group(1).replace("\\", "")
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places["port:" + pin] = (int(match.group(1)) / 1000, int(match.group(2)) / 1000)
    return places


class Resolver:
    def __init__(self, synth, final, functions):
        self.synth, self.final, self.functions = synth, final, functions
        self.alias = {}

    def canonical(self, ref):
        while ref in self.alias:
            ref = self.alias[ref]
        return ref

    def final_net(self, synth_net):
        net = match_net(self.synth, self.final, self.functions, synth_net)
        # an input port is taken behind its buffer, where the port has one
        loads = self.final.loads.get(net, [])
        if net not in self.final.driver and len(loads) == 1 and self.final.cells[loads[0][0]][0].startswith("BUF"):
            net = self.final.cells[loads[0][0]][1]["Y"]
        return net

    def nets(self, ref, spares):
        """The reference's net in the synthesized and in the final netlist, as edit-list words."""
        ref = self.canonical(ref)
        kind = ref[0]
        if kind == "new":
            return f"new:{ref[1]}", f"new:{ref[1]}"
        if kind == "spare":
            word = f"pin:{spares[ref[1]]}/{ref[2]}"
            return word, word
        if kind == "qn":
            return f"net:{self.synth.net(ref[1], 'QN')}", f"net:{self.final.net(ref[1], 'QN')}"
        if kind == "pin":
            synth_net = self.synth.net(ref[1], ref[2])
        else:
            synth_net = ref[1]
        return f"net:{synth_net}", f"net:{self.final_net(synth_net)}"

    def anchors(self, ref, places):
        """Places of the existing cells on a referenced net of the final netlist."""
        ref = self.canonical(ref)
        if ref[0] in ("new", "spare"):
            return []
        net = self.nets(ref, {})[1][4:]
        points = []
        if net in self.final.driver:
            points.append(places.get(self.final.driver[net][0]))
        elif "port:" + net in places:
            points.append(places["port:" + net])
        return [point for point in points if point]


def build(synth, final, functions, places):
    resolver = Resolver(synth, final, functions)
    gates = []
    read_variables = [(synth.net(f"u_axi.read_address[{index}]$_DFFE_PP_", "QN"), True) for index in range(12)]
    write_variables = [(f"s_axi_awaddr[{index}]", False) for index in range(12)]
    decodes = {}

    # the write address has a port budget of 1 ns, so its decode takes no term from a net whose
    # driver lies farther than TERM_REACH from the write group: a long stub slows both paths
    home = mean([places[cell] for cell in GROUP_CELLS["write"]])

    def near_write(net):
        driver = resolver.final_net(net)
        cell = final.driver.get(driver, (None,))[0]
        return cell in places and abs(places[cell][0] - home[0]) + abs(places[cell][1] - home[1]) <= TERM_REACH

    usable = {"read_decode": lambda net: True, "write_decode": near_write}
    for name, variables in (("read_decode", read_variables), ("write_decode", write_variables)):
        terms = address_terms(synth, functions, variables, 0x004, usable[name])
        true, complement = and_tree(gates, terms, name)
        resolver.alias[("new", name)] = true
        resolver.alias[("new", f"{name}_n")] = complement
        if true == ("new", name):
            resolver.alias.pop(("new", name))
        if complement == ("new", f"{name}_n"):
            resolver.alias.pop(("new", f"{name}_n"))
        decodes[name] = terms
    gates.extend(fixed_gates(synth))
    return resolver, gates, decodes


def candidate_pins(synth, final, functions, places):
    resolver, gates, decodes = build(synth, final, functions, places)
    pins = []
    for term, options in choices(synth):
        for (cell, pin), option_gates, output in options:
            pins.append((term, cell, match_pin(synth, final, functions, cell, pin)))
    for register in EVENTS:
        pins.append(("event " + register.split(".")[1].split("$")[0], register, "QN"))
    pins.append(("beat", EVENTS[0], "D"))
    pins.append(("beat", "_68623_", match_pin(synth, final, functions, "_68623_", "B")))
    return resolver, gates, decodes, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["candidates", "map"])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--pins", required=True, help="candidate pins, written by candidates and read by map")
    parser.add_argument("--slack", help="setup slack of each candidate pin in 2.1, in ps")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--spares")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--avoid", default="", help="clusters left out, separated by spaces")
    parser.add_argument("--layout-edits")
    parser.add_argument("--netlist-edits")
    parser.add_argument("--table")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    synth = Netlist(args.synth)
    final = Netlist(args.final)
    places = read_places(args.def_path)
    resolver, gates, decodes, pins = candidate_pins(synth, final, functions, places)
    if args.step == "candidates":
        with open(args.pins, "w") as stream:
            for term, cell, pin in pins:
                stream.write(f"{term}\t{cell}/{pin}\n")
        return

    slack = {}
    for row in csv.reader(open(args.slack), delimiter="\t"):
        slack[row[0]] = float(row[1])
    pin_slack = {f"{cell}/{pin}": slack[f"{cell}/{pin}"] for term, cell, pin in pins}

    # each join at the candidate pin with the most setup slack in 2.1
    joins = []
    for term, options in choices(synth):
        ranked = []
        for (cell, pin), option_gates, output in options:
            final_pin = match_pin(synth, final, functions, cell, pin)
            ranked.append((pin_slack[f"{cell}/{final_pin}"], cell, pin, final_pin, option_gates, output))
        ranked.sort(key=lambda option: -option[0])
        best = ranked[0]
        gates.extend(best[4])
        joins.append((term, best[1], best[2], best[3], best[5], best[0], [(option[3], option[0]) for option in ranked]))

    # gates whose output nothing takes are dropped
    while True:
        used = set()
        for name, kind, inputs, output in gates:
            used.update(resolver.canonical(ref) for ref in inputs.values())
        used.update(resolver.canonical(join[4]) for join in joins)
        used.update(resolver.canonical(("new", name)) for name in ("beat", "freeze_far", "freeze_next"))
        kept = [gate for gate in gates if gate[3][0] != "new" or resolver.canonical(gate[3]) in used]
        if len(kept) == len(gates):
            break
        gates = kept

    # the nearest unused spare for each gate, the flops first
    spares = [row for row in csv.DictReader(line for line in open(args.spares) if not line.startswith("#"))]
    for row in spares:
        if not row["instance"].startswith(args.prefix):
            raise SystemExit(f"edits: {row['instance']} in the spare list lacks the prefix")
    avoided = args.avoid.split()
    unknown = [cluster for cluster in avoided if cluster not in {row["cluster"] for row in spares}]
    if unknown:
        raise SystemExit(f"edits: no cluster {' '.join(unknown)}")
    free = {row["instance"]: row for row in spares if row["cluster"] not in avoided}
    flop_of = {}
    # each group of gates is placed around a home by the cells that it serves, so that a path
    # never leaves its group's clusters; FREEZE goes to the write group, which the AXI write
    # address reaches from the ports, and the copy to the event gates
    homes = {group: mean([places[cell] for cell in cells]) for group, cells in GROUP_CELLS.items()}
    # FREEZE bounds two paths, the write address from the ports in the north-west and the LAST_STATUS
    # terms some 190 um away at the south edge, so it stands part of the way between them
    homes["freeze_flop"] = tuple(near + FREEZE_PLACE * (far - near) for near, far in zip(homes["write"], homes["status"]))
    homes["copy_flop"] = homes["event"]
    for role, clock in FLOPS.items():
        chosen = nearest(free, homes[f"{role}_flop"], lambda row: row["cell"].startswith("SDFH") and row["clock"] == clock)
        flop_of[role] = chosen["instance"]
        del free[chosen["instance"]]
    homes["freeze"] = (float(next(row for row in spares if row["instance"] == flop_of["freeze"])["x_um"]),
                       float(next(row for row in spares if row["instance"] == flop_of["freeze"])["y_um"]))
    for index, fraction in enumerate(REPEATERS, 1):
        homes[f"repeater_{index}"] = tuple(near + fraction * (far - near) for near, far in zip(homes["freeze"], homes["status"]))
    taken = {}
    position = {}
    group_of = {name: next(group for prefix, group in GROUPS if name.startswith(prefix)) for name, kind, inputs, output in gates}
    for name, kind, inputs, output in sorted(gates, key=lambda gate: GROUP_ORDER.index(group_of[gate[0]])):
        home = homes[name if group_of[name] == "repeater" else group_of[name]]
        position[name] = home
        chosen = nearest(free, home, lambda row: row["cell"].startswith(SPARE_MASTER[kind]))
        for substitute, pins in SUBSTITUTES.get(kind, []):
            other = nearest(free, home, lambda row: row["cell"].startswith(SPARE_MASTER[substitute]), required=False)
            if other and distance(other, home) + SUBSTITUTE_PENALTY < distance(chosen, home):
                chosen = dict(other, pins=pins)
        taken[name] = chosen
        del free[chosen["instance"]]

    write_edits(args, resolver, gates, joins, flop_of, taken, spares, pin_slack, decodes, position)


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def distance(row, target):
    return abs(float(row["x_um"]) - target[0]) + abs(float(row["y_um"]) - target[1])


def nearest(free, target, wanted, required=True):
    rows = [row for row in free.values() if wanted(row)]
    if not rows:
        if not required:
            return None
        raise SystemExit("edits: no unused spare is left for a gate of the change")
    return min(rows, key=lambda row: (distance(row, target), row["instance"]))


def braced(name):
    return "{" + name + "}"


def write_edits(args, resolver, gates, joins, flop_of, taken, spares, pin_slack, decodes, position):
    master = {row["instance"]: row["cell"] for row in spares}
    cluster = {row["instance"]: row["cluster"] for row in spares}
    for session, path in (("netlist", args.netlist_edits), ("layout", args.layout_edits)):
        side = 0 if session == "netlist" else 1
        lines = [f"set freeze_spare_prefix {args.prefix}"]
        for role, clock in FLOPS.items():
            lines.append(f"freeze_flop {flop_of[role]} {master[flop_of[role]]} {clock}")
        for name, kind, inputs, output in gates:
            lines.append(f"freeze_cell {taken[name]['instance']} {taken[name]['cell']}")
        lines.append("")
        for register in EVENTS:
            short = register.split(".")[1].split("$")[0]
            lines.append(f"freeze_move_driver {braced(register)} QN new:{short}_raw")
        next_word = resolver.nets(("new", "freeze_next"), flop_of)[side]
        lines.append(f"freeze_connect {flop_of['freeze']} D {next_word}")
        lines.append(f"freeze_connect {flop_of['copy']} D {resolver.nets(('new', 'freeze_far'), flop_of)[side]}")
        for name, kind, inputs, output in gates:
            cell = taken[name]["instance"]
            pins = taken[name].get("pins", {pin: pin for pin in GATE_PINS[kind]})
            for pin, logical in pins.items():
                lines.append(f"freeze_connect {cell} {pin} {braced(resolver.nets(inputs[logical], flop_of)[side])}")
            lines.append(f"freeze_connect {cell} Y {braced(resolver.nets(output, flop_of)[side])}")
        for term, cell, pin, final_pin, output, best, ranked in joins:
            join_pin = pin if session == "netlist" else final_pin
            lines.append(f"freeze_connect {braced(cell)} {join_pin} {braced(resolver.nets(output, flop_of)[side])}")
        for register, pin in ((EVENTS[0], "D"), ("_68623_", "B")):
            join_pin = pin if session == "netlist" else match_pin(resolver.synth, resolver.final, resolver.functions, register, pin)
            lines.append(f"freeze_connect {braced(register)} {join_pin} new:beat")
        lines.append("freeze_done")
        with open(path, "w") as stream:
            stream.write("# edit list of release 2.2, written by eco/freeze/edits.py\n")
            stream.write("\n".join(lines) + "\n")

    with open(args.table, "w") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(["kind", "name", "cell", "spare", "cluster", "x_um", "y_um", "net", "slack_ps", "candidates"])
        for role, clock in FLOPS.items():
            row = next(row for row in spares if row["instance"] == flop_of[role])
            writer.writerow(["flop", role, row["cell"], row["instance"], row["cluster"], row["x_um"], row["y_um"], clock, "", ""])
        for name, kind, inputs, output in gates:
            row = taken[name]
            writer.writerow(["gate", name, kind, row["instance"], row["cluster"], row["x_um"], row["y_um"],
                             resolver.nets(output, flop_of)[1], "", ""])
        for term, cell, pin, final_pin, output, best, ranked in joins:
            writer.writerow(["join", term, cell, final_pin, "", "", "", resolver.nets(output, flop_of)[1], f"{best:.1f}",
                             " ".join(f"{candidate}={value:.1f}" for candidate, value in ranked)])
        for name, terms in decodes.items():
            writer.writerow(["decode", name, "", "", "", "", "", " ".join(f"{sense}{net}" for net, sense in terms), "", ""])
        for key, value in pin_slack.items():
            writer.writerow(["slack", key, "", "", "", "", "", "", f"{value:.1f}", ""])


if __name__ == "__main__":
    main()
