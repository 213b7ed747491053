#!/usr/bin/env python3

import argparse
import csv
import re
import sys

import layout


class Edge:
    """Free track slots along one edge of the die for one pin layer."""

    def __init__(self, name, layer, start, count, step, low, high, spacing):
        self.name = name
        self.layer = layer
        self.start = start
        self.step = step
        self.spacing = spacing
        first = max(0, int((low - start) / step) + 1)
        last = min(count - 1, int((high - start) / step))
        self.free = set(range(first, last + 1))

    def position(self, track):
        return self.start + track * self.step

    def take(self, port, wanted):
        nearest = round((wanted - self.start) / self.step)
        for distance in range(0, 100000):
            for track in (nearest - distance, nearest + distance):
                if all(other in self.free for other in range(track - self.spacing + 1, track + self.spacing)):
                    for other in range(track - self.spacing + 1, track + self.spacing):
                        self.free.discard(other)
                    return self.position(track)
        raise layout.LayoutError("no room for %s on the %s edge" % (port, self.name))


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def require(design, pattern, count):
    ports = design.ports_like(pattern)
    if len(ports) != count:
        raise layout.LayoutError("%d ports match %s, expected %d" % (len(ports), pattern, count))
    return sorted(ports, key=lambda port: bit(port.name))


def reference_order(path):
    """Pin names by edge, west to east or south to north, from a hand-off pin list."""
    with open(path) as stream:
        rows = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    order = {}
    for row in sorted(rows, key=lambda row: float(row["offset_um"])):
        if row["edge"] in ("north", "south", "west", "east"):
            order.setdefault(row["edge"], []).append(row["pin"])
    if not order:
        raise layout.LayoutError("%s lists no pins on the edges" % path)
    return order


def spread(centre, count, pitch):
    return [centre + (index - (count - 1) / 2) * pitch for index in range(count)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--vertical-layer", required=True, help="pin layer on the north and south edges")
    parser.add_argument("--horizontal-layer", required=True, help="pin layer on the west and east edges")
    parser.add_argument("--spacing", type=int, required=True, help="least distance between pins in tracks")
    parser.add_argument("--corner", type=float, required=True, help="distance kept free at the corners")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--keep-order", help="hand-off pin list whose edge and order of pins the new outline keeps")
    arguments = parser.parse_args()

    _, masters = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.def_file)
    die_left, die_bottom, die_right, die_top = design.die
    middle_x = (die_left + die_right) / 2
    middle_y = (die_bottom + die_top) / 2

    def edge(name, layer, axis, low, high):
        if (layer, axis) not in design.tracks:
            raise layout.LayoutError("no %s tracks on %s" % (axis, layer))
        start, count, step = design.tracks[(layer, axis)]
        return Edge(name, layer, start, count, step, low + arguments.corner, high - arguments.corner, arguments.spacing)

    north = edge("north", arguments.vertical_layer, "X", die_left, die_right)
    south = edge("south", arguments.vertical_layer, "X", die_left, die_right)
    west = edge("west", arguments.horizontal_layer, "Y", die_bottom, die_top)
    east = edge("east", arguments.horizontal_layer, "Y", die_bottom, die_top)

    posteriors = design.find(master="fakeregfile_64x64", name="gen_post[[]*[]].u_post.u_macro")
    if len(posteriors) != 8 or any(component.status not in ("FIXED", "FIRM", "PLACED") for component in posteriors):
        raise layout.LayoutError("the eight posterior macros are not placed")
    spans = {}
    for component in posteriors:
        x1, _, x2, _ = layout.placed_box(component, masters[component.master])
        spans[int(re.search(r"gen_post\[(\d+)\]", component.name).group(1))] = (x1 + x2) / 2

    placed = []
    reference = reference_order(arguments.keep_order) if arguments.keep_order else None

    # a pin stays between the pins already placed that flank it in the reference order
    def keep_order(name, side, coordinate):
        if reference is None:
            return coordinate
        names = reference.get(side.name, [])
        if name not in names:
            raise layout.LayoutError("%s is not on the %s edge of the reference" % (name, side.name))
        axis = 0 if side in (north, south) else 1
        at = {placed_name: location[axis] for placed_name, placed_side, location in placed_sides if placed_side is side}
        index = names.index(name)
        before = [at[other] for other in names[:index] if other in at]
        after = [at[other] for other in names[index + 1:] if other in at]
        room = arguments.spacing * side.step
        if before:
            coordinate = max(coordinate, max(before) + room)
        if after:
            coordinate = min(coordinate, min(after) - room)
        return coordinate

    placed_sides = []

    def put(port, side, coordinate):
        coordinate = keep_order(port.name, side, coordinate)
        if side in (north, south):
            location = (side.take(port.name, coordinate), die_top if side is north else die_bottom)
        else:
            location = (die_left if side is west else die_right, side.take(port.name, coordinate))
        placed.append((port.name, side.layer, location))
        placed_sides.append((port.name, side, location))

    # clocks, resets and test controls at the middle of the south edge
    offsets = {"clk": 0, "rst_n": -1, "axi_clk": 1, "scan_en": -2, "axi_rst_n": 2, "test_mode": 3}
    for name, offset in offsets.items():
        put(design.ports[name], south, middle_x + offset * 4 * arguments.spacing * south.step)

    # llr beat: memory lane j of every posterior word is llr_data[6j+5:6j], and macro m holds lanes 8m to 8m+7
    for port in require(design, "llr_data[[]*[]]", 384):
        macro = bit(port.name) // 48
        put(port, north, spans[macro] + (bit(port.name) % 48 - 23.5) * arguments.spacing * north.step)
    for port, x in zip([design.ports["llr_valid"], design.ports["llr_last"], design.ports["llr_ready"]],
                       spread(middle_x, 3, arguments.spacing * north.step)):
        put(port, north, x)

    # axi slave at the west end of the north edge, in port order
    axi = sorted(design.ports_like("s_axi_*"), key=lambda port: (port.name.split("[")[0], bit(port.name)))
    x = die_left + arguments.corner
    for port in axi:
        put(port, north, x)
        x += arguments.spacing * north.step

    # hard decisions: hd_data[j] is memory lane j
    for port in require(design, "hd_data[[]*[]]", 64):
        macro = bit(port.name) // 8
        put(port, south, spans[macro] + (bit(port.name) % 8 - 3.5) * arguments.spacing * south.step)
    for port, x in zip([design.ports["hd_valid"], design.ports["hd_last"], design.ports["hd_ready"]],
                       spread(middle_x, 3, arguments.spacing * south.step)):
        put(port, south, x + 12 * arguments.spacing * south.step)

    # scan: chain i starts and ends in slice i of the core width
    slice_width = (die_right - die_left) / arguments.chains
    for index in range(arguments.chains):
        centre = die_left + (index + 0.5) * slice_width
        put(design.ports["scan_in[%d]" % index], south, centre - slice_width / 4)
        put(design.ports["scan_out[%d]" % index], south, centre + slice_width / 4)

    # chain: west inputs and east outputs at the same heights
    chain_w = sorted(design.ports_like("chain_w_*"), key=lambda port: (port.name.split("[")[0], bit(port.name)))
    for port, y in zip(chain_w, spread(middle_y, len(chain_w), arguments.spacing * west.step)):
        put(port, west, y)
        twin = design.ports.get(port.name.replace("chain_w_", "chain_e_"))
        if twin is None:
            raise layout.LayoutError("%s has no chain_e twin" % port.name)
        y_twin = placed[-1][2][1]
        put(twin, east, y_twin)
        if abs(placed[-1][2][1] - y_twin) > 1e-6:
            raise layout.LayoutError("%s could not take the height of %s" % (twin.name, port.name))

    missing = sorted(set(design.ports) - {name for name, _, _ in placed} - {"VDD", "VSS"})
    if missing:
        raise layout.LayoutError("ports without a place: %s" % ", ".join(missing[:10]))

    if reference is not None:
        for side in (north, south, west, east):
            axis = 0 if side in (north, south) else 1
            order = [name for name, _ in sorted(((name, location[axis]) for name, placed_side, location in placed_sides
                                                 if placed_side is side), key=lambda item: item[1])]
            if order != reference.get(side.name, []):
                raise layout.LayoutError("the %s edge does not keep the reference order of its pins" % side.name)

    with open(arguments.tcl, "w") as stream:
        for name, layer, (x, y) in placed:
            stream.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary\n" % (name, layer, x, y))
    print("%d pins: north %d, south %d, west %d, east %d" % (
        len(placed), sum(1 for _, _, (x, y) in placed if y == die_top), sum(1 for _, _, (x, y) in placed if y == die_bottom),
        sum(1 for _, _, (x, y) in placed if x == die_left), sum(1 for _, _, (x, y) in placed if x == die_right)))


if __name__ == "__main__":
    try:
        main()
    except (layout.LayoutError, OSError, KeyError) as error:
        print("place_pins: %s" % error, file=sys.stderr)
        sys.exit(1)
