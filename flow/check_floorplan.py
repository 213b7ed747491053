#!/usr/bin/env python3

import argparse
import math
import re
import sys

import layout
import outline

SYNCHRONIZER_FIRST = re.compile(r"^u_(core|axi)_reset\.sync1\b")


class Checks:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print("%s %s: %s" % ("pass" if good else "FAIL", name, detail))
        if not good:
            self.failed += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise layout.LayoutError("%s is no metal layer" % name)
    return int(match.group(1))


def overlaps(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5:
                chains.append({"input": words[2], "output": words[3], "length": int(words[4]), "flops": []})
            elif len(words) == 1 and chains and line.startswith("  "):
                chains[-1]["flops"].append(words[0])
            else:
                raise layout.LayoutError("%s:%d: unreadable line" % (path, number))
    return chains


# contents of a spare cluster by cell, without the threshold voltage
SPARE_CLUSTER = {"INVx2": 2, "NAND2x1": 2, "NOR2x1": 2, "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1, "BUFx2": 1,
                 "SDFHx1": 1, "TIELOx1": 1}
SPARE_MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(SL|R|L)$")
CLOCK_PORTS = ("clk", "axi_clk")


def read_spares(path):
    """The spare step's list: cluster, instance, master, x and y in um, orientation, clock."""
    spares = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                raise layout.LayoutError("%s:%d: unreadable line" % (path, number))
            cluster, name, master, x, y, orient, clock = words
            spares[name] = {"cluster": cluster, "master": master, "x": float(x), "y": float(y), "orient": orient,
                            "clock": clock}
    if not spares:
        raise layout.LayoutError("%s lists no spare cell" % path)
    return spares


def check_spares(checks, arguments, design, masters, chains, pin_net, drivers, scan_flops):
    spares = read_spares(arguments.spares)
    prefix = arguments.spare_prefix

    # the final database holds exactly the spares that the step placed, in their places
    present = {name: component for name, component in design.components.items() if name.startswith(prefix)}
    missing = sorted(set(spares) - set(present))
    added = sorted(set(present) - set(spares))
    changed = []
    for name, spare in sorted(spares.items()):
        component = present.get(name)
        if component is None:
            continue
        orient = layout.DEF_ORIENT.get(component.orient, component.orient)
        if (component.master != spare["master"] or abs(component.x - spare["x"]) > 1e-3 or
                abs(component.y - spare["y"]) > 1e-3 or orient != spare["orient"] or component.status != "FIXED"):
            changed.append(name)
    checks.item("spare cells", not missing and not added and not changed,
                "%d listed, %d in the layout, %d removed %s, %d added %s, %d resized, moved or not held %s"
                % (len(spares), len(present), len(missing), missing[:3], len(added), added[:3], len(changed), changed[:3]))

    # clusters: count and contents, SLVT among the lanes and RVT elsewhere
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], []).append(name)
    wrong = []
    for cluster, names in sorted(clusters.items()):
        contents = {}
        flavours = set()
        for name in names:
            match = SPARE_MASTER.match(spare_master(present, spares, name))
            if not match:
                wrong.append("%s %s" % (cluster, name))
                continue
            contents[match.group(1)] = contents.get(match.group(1), 0) + 1
            flavours.add(match.group(2))
        wanted = {"SL"} if cluster.startswith("lane") else {"R"}
        if contents != SPARE_CLUSTER or flavours != wanted:
            wrong.append(cluster)
    lanes = sorted(cluster for cluster in clusters if re.fullmatch(r"lane\d\d", cluster))
    channels = [cluster for cluster in clusters if cluster.startswith("channel")]
    grid = [cluster for cluster in clusters if cluster.startswith("grid")]
    counted = lanes == ["lane%02d" % lane for lane in range(64)] and len(channels) == arguments.spare_channels and \
        len(lanes) + len(channels) + len(grid) == len(clusters)
    cells = sum(len(names) for names in clusters.values())
    area = sum(masters[spares[name]["master"]].width * masters[spares[name]["master"]].height for name in spares)
    checks.item("spare clusters", counted and not wrong,
                "%d clusters (%d lanes, %d channels, %d grid), %d cells, %.1f um2, each of %d cells, SLVT among the lanes %s"
                % (len(clusters), len(lanes), len(channels), len(grid), cells, area, sum(SPARE_CLUSTER.values()), wrong[:3]))

    # inputs tied low by the cluster's own tie cell, gate outputs unloaded, except on the spares
    # that a metal-only change took, which must have left the tie net and drive a load
    used = read_used(arguments.spares_used) if arguments.spares_used else set()
    unknown = sorted(used - set(spares))
    loose = []
    loaded = []
    unused_pins = []
    for cluster, names in sorted(clusters.items()):
        ties = [name for name in names if spares[name]["master"].startswith("TIELO")]
        tie_net = pin_net.get((ties[0], "L")) if len(ties) == 1 else None
        tie_loads = set()
        for name in names:
            component = present.get(name)
            if component is None:
                continue
            if name in used:
                master = masters[component.master]
                for pin in master.signal_pins():
                    net = pin_net.get((name, pin.name))
                    others = [connection for connection in design.nets.get(net, []) if connection != (name, pin.name)]
                    if pin.direction == "INPUT" and pin.name not in ("SI", "SE") and (net is None or net == tie_net):
                        unused_pins.append("%s/%s" % (name, pin.name))
                    elif pin.direction == "OUTPUT" and not others:
                        unused_pins.append("%s/%s" % (name, pin.name))
                continue
            master = masters[component.master]
            is_flop = component.master.startswith("SDFH")
            for pin in master.signal_pins():
                net = pin_net.get((name, pin.name))
                if pin.direction == "INPUT" and (not is_flop or pin.name == "D"):
                    if tie_net is None or net != tie_net:
                        loose.append("%s/%s" % (name, pin.name))
                    else:
                        tie_loads.add((name, pin.name))
                elif pin.direction == "OUTPUT" and not is_flop and pin.name != "L":
                    others = [connection for connection in design.nets.get(net, []) if connection != (name, pin.name)]
                    if net is not None and others:
                        loaded.append("%s/%s" % (name, pin.name))
        if tie_net is not None:
            strangers = [connection for connection in design.nets[tie_net]
                         if connection not in tie_loads and connection != (ties[0], "L")]
            if strangers:
                loose.append("%s: %s" % (tie_net, strangers[:2]))
    checks.item("spare inputs", not loose, "gate inputs and flop D on their cluster's tie cell alone %s" % loose[:3])
    checks.item("spare outputs", not loaded, "gate outputs drive nothing %s" % loaded[:3])
    if arguments.spares_used:
        checks.item("spare use", used and not unknown and not unused_pins,
                    "%d spares used, %d untouched; %d used names not in the list %s, %d used pins left on a tie net "
                    "or unloaded %s" % (len(used), len(spares) - len(used), len(unknown), unknown[:3], len(unused_pins),
                                        unused_pins[:3]))

    # spare flops on the clock tree of their cluster's clock, and in a chain
    chained = {flop for chain in chains for flop in chain["flops"]}
    flops = [name for name in spares if spares[name]["master"].startswith("SDFH")]

    def clock_source(net):
        for _ in range(64):
            for instance, pin in design.nets.get(net, []):
                if instance == "PIN":
                    return pin
            driver = drivers.get(net)
            if driver is None or not design.components[driver].master.startswith(("BUF", "INV")):
                return None
            net = pin_net.get((driver, "A"))
        return None

    unclocked = [name for name in flops if name in present and
                 (clock_source(pin_net.get((name, "CLK"))) != spares[name]["clock"] or spares[name]["clock"] not in CLOCK_PORTS)]
    unchained = [name for name in flops if name not in chained or name not in scan_flops]
    checks.item("spare flops", flops and not unclocked and not unchained,
                "%d flops, %d on axi_clk; %d not on their clock's tree %s, %d not stitched %s"
                % (len(flops), sum(1 for name in flops if spares[name]["clock"] == "axi_clk"), len(unclocked),
                   unclocked[:3], len(unchained), unchained[:3]))

    # reach: every functional register near a cluster, and a cluster at the centre of each lane
    centres = {}
    for cluster, names in clusters.items():
        boxes = [layout.placed_box(present[name], masters[present[name].master]) for name in names if name in present]
        if boxes:
            centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def centre(component):
        box = layout.placed_box(component, masters[component.master])
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def nearest(point):
        return min((math.hypot(point[0] - place[0], point[1] - place[1]), cluster) for cluster, place in centres.items())

    registers = [component for name, component in design.components.items()
                 if component.master.startswith("SDFH") and not name.startswith(prefix)]
    distances = sorted((nearest(centre(component))[0], component.name) for component in registers)
    beyond = [name for distance, name in distances if distance > arguments.spare_reach]
    checks.item("spare reach", registers and not beyond,
                "%d functional registers, the farthest %.1f um from a cluster (%s), %d beyond %.1f um %s"
                % (len(registers), distances[-1][0], distances[-1][1], len(beyond), arguments.spare_reach, beyond[:3]))

    members = {}
    for component in design.find(name="gen_lane[[]*"):
        lane = int(re.match(r"gen_lane\[(\d+)\]", component.name).group(1))
        members.setdefault(lane, []).append(centre(component))
    far = []
    worst = 0.0
    for lane, points in sorted(members.items()):
        medoid = min(points, key=lambda point: sum(math.hypot(point[0] - other[0], point[1] - other[1]) for other in points))
        distance, cluster = nearest(medoid)
        worst = max(worst, distance)
        if distance > arguments.spare_lane_reach:
            far.append(lane)
    checks.item("spare lanes", len(members) == 64 and not far,
                "a cluster within %.1f um of the centre (medoid) of each of %d lanes' registers and clock gates, "
                "the farthest %.1f um %s" % (arguments.spare_lane_reach, len(members), worst, far[:4]))


def net_maps(design, masters):
    """The net on each pin, and the instance that drives each net."""
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    drivers = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance in design.components:
                master = masters[design.components[instance].master]
                if pin in master.pins and master.pins[pin].direction == "OUTPUT":
                    drivers[net] = instance
    return pin_net, drivers


def read_used(path):
    """Spare cells that a metal-only change used, the fourth column of its edit table."""
    used = set()
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("flop", "gate"):
                used.add(fields[3])
    if not used:
        raise layout.LayoutError("%s names no used spare" % path)
    return used


def spare_master(present, spares, name):
    component = present.get(name)
    return component.master if component is not None else spares[name]["master"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain-count", type=int, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--aspect-window", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="the aspect's window, in place of 10%% round --aspect")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--chain-strip", type=float, required=True)
    parser.add_argument("--routing-layers", required=True)
    parser.add_argument("--clock-layers", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--placed-limit", type=float, default=0.70)
    # spare cells (release 2.1): the list that the spare step wrote, and the reach targets in um
    parser.add_argument("--spares")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-reach", type=float, default=11.0)
    parser.add_argument("--spare-lane-reach", type=float, default=11.0)
    parser.add_argument("--spare-channels", type=int, default=6)
    parser.add_argument("--spares-used", help="edit table of a metal-only change, whose spares count as used")
    parser.add_argument("--spares-only", action="store_true",
                        help="the spare items alone, for a routed layout that the placement items do not fit")
    arguments = parser.parse_args()

    checks = Checks()
    technology, masters = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.def_file, nets=True)
    die_left, die_bottom, die_right, die_top = design.die
    left, bottom, right, top = layout.core_box(design, technology)
    core_area = (right - left) * (top - bottom)
    middle_x = (die_left + die_right) / 2
    unknown = sorted({component.master for component in design.components.values() if component.master not in masters})
    if unknown:
        raise layout.LayoutError("masters without LEF: %s" % ", ".join(unknown[:5]))

    if arguments.spares_only:
        if not arguments.spares:
            raise layout.LayoutError("--spares-only needs --spares")
        chains = read_chains(arguments.chains)
        pin_net, drivers = net_maps(design, masters)
        scan_flops = {component.name for component in design.components.values() if component.master.startswith("SDFH")}
        check_spares(checks, arguments, design, masters, chains, pin_net, drivers, scan_flops)
        print("%s: %d failed" % ("FAIL" if checks.failed else "PASS", checks.failed))
        return 1 if checks.failed else 0

    # outline
    width, height = die_right - die_left, die_top - die_bottom
    if arguments.aspect_window:
        low, high = arguments.aspect_window
        in_window = low <= width / height <= high
    else:
        in_window = abs(width / height / arguments.aspect - 1) <= 0.1
    checks.item("outline", width > height and in_window,
                "die %.3f x %.3f um, %.2f to 1, long side west to east" % (width, height, width / height))
    counts = outline.netlist_masters(arguments.netlist)
    synthesized = sum(masters[name].width * masters[name].height * count for name, count in counts.items())
    checks.item("utilization", abs(synthesized / core_area - arguments.utilization) <= 0.01,
                "%.1f%% of the core for the synthesized cells and macros, target %.0f%%"
                % (100 * synthesized / core_area, 100 * arguments.utilization))
    unplaced = [component.name for component in design.components.values() if component.status == "UNPLACED"]
    placed = sum(masters[component.master].width * masters[component.master].height
                 for component in design.components.values())
    checks.item("placed utilization", not unplaced and placed / core_area <= arguments.placed_limit,
                "%.1f%% with scan, taps and buffers, at most %.0f%%; %d unplaced"
                % (100 * placed / core_area, 100 * arguments.placed_limit, len(unplaced)))

    # macros
    macros = [component for component in design.components.values() if masters[component.master].cls.startswith("BLOCK")]
    posteriors = design.find(master="fakeregfile_64x64", name="gen_post[[]*[]].u_post.u_macro")
    ends = design.find(master="fakeram7_64x256", name="u_check.u_macro") + design.find(master="fakeregfile_128x64", name="u_edge.u_macro")
    checks.item("macro count", len(macros) == 10 and len(posteriors) == 8 and len(ends) == 2,
                "%d macros, %d posterior, %d at the spine ends" % (len(macros), len(posteriors), len(ends)))
    boxes = {component.name: layout.placed_box(component, masters[component.master]) for component in macros}
    for component in macros:
        box = boxes[component.name]
        orient = layout.DEF_ORIENT.get(component.orient, component.orient)
        side = layout.facing(masters[component.master], component.orient)
        centre = (box[0] + box[2]) / 2
        if component in posteriors:
            wanted = "E" if centre < middle_x else "W"
        else:
            wanted = "W" if centre < middle_x else "E"
        inside = box[0] >= left and box[1] >= bottom and box[2] <= right and box[3] <= top
        apart = not any(overlaps(box, other) for name, other in boxes.items() if name != component.name)
        checks.item("macro %s" % component.name,
                    component.status == "FIXED" and orient in ("R0", "MY") and side == wanted and inside and apart,
                    "%s %s at %.3f %.3f, pins face %s (wanted %s), %s, %s"
                    % (component.status, orient, component.x, component.y, side, wanted,
                       "inside the core" if inside else "outside the core", "apart" if apart else "overlapping"))

    # keep-outs
    intruders = []
    for component in design.components.values():
        if component.name in boxes:
            continue
        box = layout.placed_box(component, masters[component.master])
        for name, macro in boxes.items():
            grown = (macro[0] - arguments.halo, macro[1] - arguments.halo, macro[2] + arguments.halo, macro[3] + arguments.halo)
            if overlaps(box, grown):
                intruders.append("%s in %s" % (component.name, name))
    checks.item("keep-outs", not intruders, "%d cells within %.2f um of a macro %s" % (len(intruders), arguments.halo, intruders[:3]))

    # pins
    spine_left = min(box[0] for box in boxes.values())
    spine_right = max(box[2] for box in boxes.values())
    top_layer = layer_number(arguments.top_layer)

    def side_of(port):
        if port.status not in ("FIXED", "PLACED"):
            return "unplaced"
        tolerance = 0.5
        if port.y >= die_top - tolerance:
            return "N"
        if port.y <= die_bottom + tolerance:
            return "S"
        if port.x <= die_left + tolerance:
            return "W"
        if port.x >= die_right - tolerance:
            return "E"
        return "inside"

    rules = [
        ("llr", "llr_*", "N", lambda port: spine_left <= port.x <= spine_right, "above the spine"),
        ("axi", "s_axi_*", "N", lambda port: port.x < spine_left, "at the west end"),
        ("hard decisions", "hd_*", "S", lambda port: spine_left <= port.x <= spine_right, "below the spine"),
        ("clocks and resets", "*clk", "S", lambda port: abs(port.x - middle_x) <= 0.05 * width, "at the middle"),
        ("clocks and resets", "*rst_n", "S", lambda port: abs(port.x - middle_x) <= 0.05 * width, "at the middle"),
        ("scan", "scan_*", "S", lambda port: True, ""),
        ("test", "test_mode", "S", lambda port: True, ""),
        ("chain in", "chain_w_*", "W", lambda port: True, ""),
        ("chain out", "chain_e_*", "E", lambda port: True, ""),
    ]
    claimed = set()
    for label, pattern, edge, where, wording in rules:
        ports = design.ports_like(pattern)
        wrong = [port.name for port in ports if side_of(port) != edge or not where(port)
                 or layer_number(port.layer) > top_layer]
        claimed.update(port.name for port in ports)
        checks.item("pins %s" % pattern, ports and not wrong, "%d on the %s edge %s%s" % (
            len(ports), {"N": "north", "S": "south", "W": "west", "E": "east"}[edge], wording,
            ", misplaced: %s" % wrong[:4] if wrong else ""))
    signals = [name for name, port in design.ports.items() if port.use not in ("POWER", "GROUND")]
    stray = sorted(set(signals) - claimed)
    checks.item("pins accounted", not stray, "%d signal ports, %d without a rule %s" % (len(signals), len(stray), stray[:4]))
    unequal = []
    for port in design.ports_like("chain_w_*"):
        twin = design.ports.get(port.name.replace("chain_w_", "chain_e_"))
        if twin is None or abs(twin.y - port.y) > 1e-6 or twin.layer != port.layer:
            unequal.append(port.name)
    checks.item("chain pin pairs", design.ports_like("chain_w_*") and not unequal,
                "chain_e ports at the height and layer of their chain_w twins %s" % unequal[:4])

    # chain registers and lanes
    def centre(component):
        box = layout.placed_box(component, masters[component.master])
        return (box[0] + box[2]) / 2

    entries = design.find(name="u_chain.entry_*")
    exits = design.find(name="u_chain.exit_*")
    far = [component.name for component in entries if centre(component) > left + arguments.chain_strip + 1] + \
          [component.name for component in exits if centre(component) < right - arguments.chain_strip - 1]
    checks.item("chain registers", entries and exits and not far,
                "%d entry at the west edge, %d exit at the east edge %s" % (len(entries), len(exits), far[:4]))

    # lanes are guided, not fenced: each lane's registers centre on its own side of the
    # posterior macros, whose column bus is the one that must split in the spine, and none lies
    # beyond the middle of the block. The check and edge memories at the spine's ends serve
    # the lanes alone, so lanes may share their columns.
    posterior = [box for name, box in boxes.items() if name.startswith("gen_post")]
    bus_left = min(box[0] for box in posterior)
    bus_right = max(box[2] for box in posterior)
    positions = {}
    for component in design.find(name="gen_lane[[]*"):
        lane = int(re.match(r"gen_lane\[(\d+)\]", component.name).group(1))
        positions.setdefault(lane, []).append(centre(component))
    off_centre = []
    crossed = 0
    for lane, places in sorted(positions.items()):
        mean = sum(places) / len(places)
        if (lane < 32 and mean > bus_left) or (lane >= 32 and mean < bus_right):
            off_centre.append(lane)
        crossed += sum(1 for x in places if (x > middle_x if lane < 32 else x < middle_x))
    outside = sum(1 for lane, places in positions.items() for x in places
                  if (x > spine_left if lane < 32 else x < spine_right))
    checks.item("lane wings", len(positions) == 64 and not off_centre and not crossed,
                "64 lanes centred beside the posterior macros %s, %d of %d registers beyond the spine's ends, %d beyond the middle"
                % (off_centre[:4], outside, sum(len(places) for places in positions.values()), crossed))

    # scan chains
    chains = read_chains(arguments.chains)
    lengths = [len(chain["flops"]) for chain in chains]
    checks.item("chain count", len(chains) == arguments.chain_count, "%d chains" % len(chains))
    checks.item("chain balance", lengths and max(lengths) - min(lengths) <= 1 and
                all(len(chain["flops"]) == chain["length"] for chain in chains),
                "lengths %d to %d" % (min(lengths or [0]), max(lengths or [0])))
    ends = [chain["flops"][-1] for chain in chains if chain["flops"] and SYNCHRONIZER_FIRST.match(chain["flops"][-1])]
    checks.item("chain ends", not ends, "no chain ends on a synchronizer's first stage %s" % ends)
    scan_flops = {component.name for component in design.components.values() if component.master.startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain["flops"]]
    checks.item("chain cover", set(listed) == scan_flops and len(listed) == len(scan_flops),
                "%d scan flops, %d in chains" % (len(scan_flops), len(listed)))

    pin_net, drivers = net_maps(design, masters)

    def origin(net):
        """The net behind any buffers that repair put in front of this one."""
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not design.components[driver].master.startswith("BUF"):
                return net
            net = pin_net.get((driver, "A"))
        return None

    broken = []
    for chain in chains:
        source = pin_net.get(("PIN", chain["input"]))
        for flop in chain["flops"]:
            if source is None or origin(pin_net.get((flop, "SI"))) != source:
                broken.append("%s/SI" % flop)
                break
            source = pin_net.get((flop, "QN"))
        else:
            if source is None or origin(pin_net.get(("PIN", chain["output"]))) != source:
                broken.append(chain["output"])
    checks.item("chain wiring", chains and not broken,
                "each chain wired from scan_in through SI and QN to scan_out, buffers allowed %s" % broken[:4])

    # scan enable: every SE pin reaches the port through buffers alone
    enable_net = pin_net.get(("PIN", "scan_en"))
    unreached = sum(1 for flop in scan_flops if enable_net is None or origin(pin_net.get((flop, "SE"))) != enable_net)
    checks.item("scan enable", enable_net and not unreached, "%d scan enables not fed from scan_en through buffers" % unreached)

    # layers
    signal = [layer_number(name) for name in arguments.routing_layers.split("-")]
    clock = [layer_number(name) for name in arguments.clock_layers.split("-")]
    checks.item("routing layers", 1 <= signal[0] <= signal[1] <= top_layer and 1 <= clock[0] <= clock[1] <= top_layer,
                "signals %s, clocks %s, top %s" % (arguments.routing_layers, arguments.clock_layers, arguments.top_layer))
    with open(arguments.def_file) as stream:
        text = stream.read()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise layout.LayoutError("the DEF has no power grid")
    grid_layers = sorted({int(number) for number in re.findall(r"\bM(\d+)\b", special.group(1))})
    supply_pins = [port for port in design.ports.values() if port.use in ("POWER", "GROUND")]
    checks.item("grid layers", grid_layers and max(grid_layers) <= top_layer and supply_pins and
                all(layer_number(port.layer) == top_layer for port in supply_pins),
                "grid on M%s, supply pins on %s" % (", M".join(map(str, grid_layers)), sorted({port.layer for port in supply_pins})))

    if arguments.spares:
        check_spares(checks, arguments, design, masters, chains, pin_net, drivers, scan_flops)

    print("%s: %d failed" % ("FAIL" if checks.failed else "PASS", checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.LayoutError, OSError, KeyError, ValueError) as error:
        print("check_floorplan: %s" % error, file=sys.stderr)
        sys.exit(1)
