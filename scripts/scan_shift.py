#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

from verdict import CheckError, conclude, need, run, tool_command

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\].]+)\s*=\s*(\\\S+\s|[\w$\[\].]+)\s*;", re.M)
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL)\b")

# what each cell on a chain passes on, and whether it inverts
PASSING = {
    "SDFH": ("SI", "QN", True), "BUF": ("A", "Y", False), "INV": ("A", "Y", True), "CKINVDC": ("A", "Y", True)
}


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    """Drivers and loads of the nets, from a flat gate netlist."""
    with open(path) as stream:
        text = stream.read()
    drivers, pins = {}, {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        pins[name] = (master, connections)
        for pin in ("Y", "QN", "Q", "GCLK"):
            if connections.get(pin):
                drivers[connections[pin]] = name
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
    if not pins:
        raise CheckError("%s holds no cells" % path)
    return drivers, pins, aliases


def trace(port_out, port_in, drivers, pins, aliases):
    """The chain from its scan input to its scan output, and how often it inverts."""
    net = aliases.get(port_out, port_out)
    flops, inversions = [], 0
    for _ in range(100000):
        if net == port_in:
            return list(reversed(flops)), inversions
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            raise CheckError("%s: net %s has no driver" % (port_out, net))
        name = drivers[net]
        master, connections = pins[name]
        kind = next((kind for kind in PASSING if master.startswith(kind)), None)
        if kind is None:
            raise CheckError("%s: %s (%s) stands on the chain" % (port_out, name, master))
        source, output, inverts = PASSING[kind]
        if connections.get(output) != net or not connections.get(source):
            raise CheckError("%s: %s does not pass %s on" % (port_out, name, source))
        if kind == "SDFH":
            flops.append(name)
        inversions += inverts
        net = connections[source]
    raise CheckError("%s: the chain does not end" % port_out)


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                chains.append({"input": words[2], "output": words[3], "length": int(words[4]), "flops": []})
            elif len(words) == 1 and chains and line.startswith(" "):
                chains[-1]["flops"].append(words[0])
            else:
                raise CheckError("%s:%d: unreadable line" % (path, number))
    if not chains:
        raise CheckError("%s lists no chains" % path)
    return chains


def bench(chains, period):
    """A testbench that shifts a pseudo-random stream through every chain twice its length."""
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    return """`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = %(count)d;
  localparam int CYCLES = %(cycles)d;
  localparam int LENGTH [CHAINS] = '{%(lengths)s};
  localparam bit INVERTS [CHAINS] = '{%(parities)s};

  logic clock = 0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [31:0] state [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  sdfec dut (
    .clk(clock), .axi_clk(clock), .rst_n(1'b1), .axi_rst_n(1'b1),
    .llr_valid(1'b0), .llr_last(1'b0), .llr_data('0), .llr_ready(),
    .hd_valid(), .hd_last(), .hd_data(), .hd_ready(1'b0),
    .chain_w_valid(1'b0), .chain_w_estimate('0), .chain_w_depth('0), .chain_w_iterations('0),
    .chain_e_valid(), .chain_e_estimate(), .chain_e_depth(), .chain_e_iterations(),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(), .s_axi_wdata('0), .s_axi_wstrb('0),
    .s_axi_wvalid(1'b0), .s_axi_wready(), .s_axi_bresp(), .s_axi_bvalid(), .s_axi_bready(1'b0),
    .s_axi_araddr('0), .s_axi_arvalid(1'b0), .s_axi_arready(), .s_axi_rdata(), .s_axi_rresp(),
    .s_axi_rvalid(), .s_axi_rready(1'b0),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      sent[cycle] = scan_in;
      #%(half)s clock = 1;
      #%(half)s clock = 0;

      // after edge number cycle, the last flop holds the bit sent LENGTH - 1 edges before
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = cycle - LENGTH[chain] + 1;
        if (first >= 0 && first < LENGTH[chain]) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (sent[first][chain] ^ INVERTS[chain])) begin
            wrong[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %%0d length %%0d checked %%0d wrong %%0d unknown %%0d", chain, LENGTH[chain], checked[chain],
               wrong[chain], unknown[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""" % {"count": count, "cycles": 2 * longest + 2, "lengths": lengths, "parities": parities, "half": period / 2}


def check(arguments):
    need(arguments.netlist, arguments.chains, *arguments.model)
    simulator = tool_command("NETLIST_SIMULATOR")
    cells = sorted(path for path in glob.glob(os.path.join(arguments.cells, "*.v"))
                   if re.search(r"_RVT_TT_\d+\.v$", path))
    if not cells:
        raise CheckError("no cell models in %s" % arguments.cells)
    os.makedirs(arguments.work, exist_ok=True)

    drivers, pins, aliases = read_netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    for index, chain in enumerate(chains):
        if chain["input"] != "scan_in[%d]" % index or chain["output"] != "scan_out[%d]" % index:
            raise CheckError("chain %d runs from %s to %s" % (index, chain["input"], chain["output"]))
        flops, chain["inversions"] = trace(chain["output"], chain["input"], drivers, pins, aliases)
        if flops != chain["flops"] or len(flops) != chain["length"]:
            raise CheckError("chain %d: the netlist has %d flops, the chain list %d, or another order"
                             % (index, len(flops), chain["length"]))

    # the kit models only the regular threshold, and the others share its function
    with open(arguments.netlist) as stream:
        text = FLAVOR.sub("_ASAP7_75t_R", stream.read())
    netlist = os.path.join(arguments.work, "sdfec.v")
    with open(netlist, "w") as stream:
        stream.write(text)
    testbench = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(testbench, "w") as stream:
        stream.write(bench(chains, arguments.period))
    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join([os.path.abspath(testbench), os.path.abspath(netlist)] +
                               [os.path.abspath(path) for path in arguments.model] +
                               ["-v %s" % os.path.abspath(path) for path in cells]) + "\n")

    log = os.path.join(arguments.work, "simulation.log")
    status = run(simulator + ["-f", os.path.abspath(files), "--top", "scan_shift_tb"], log, arguments.timeout,
                 cwd=arguments.work)
    with open(log) as stream:
        lines = stream.read().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) wrong (\d+) unknown (\d+)$", line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if status != 0 or "SHIFT DONE" not in (line.strip() for line in lines):
        raise CheckError("the simulation ended with exit %d before its summary, see %s" % (status, log))
    if sorted(results) != list(range(len(chains))):
        raise CheckError("the summary lacks chains, see %s" % log)

    failed = [index for index, (length, checked, wrong, unknown) in results.items()
              if checked != length or wrong or unknown]
    bits = sum(result[1] for result in results.values())
    lengths = [chain["length"] for chain in chains]
    inverting = sum(chain["inversions"] % 2 for chain in chains)
    figure = "%d chains of %d to %d flops (%d inverting), %d bits shifted through, %d wrong, %d unknown" % (
        len(chains), min(lengths), max(lengths), inverting, bits,
        sum(result[2] for result in results.values()), sum(result[3] for result in results.values()))
    if failed:
        figure += ", failing chains %s" % failed
    return not failed, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the stitched netlist, written from the layout")
    parser.add_argument("--chains", required=True, help="the chain list of the stitching step")
    parser.add_argument("--cells", required=True, help="the folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="a macro's simulation model")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    return conclude("scan shift", lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
