#!/usr/bin/env python3

import argparse
import re
import struct
import sys
import zlib

import layout


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of the global router")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--capacity", type=float, required=True,
                        help="um of signal wire that one square um holds on the routing layers")
    parser.add_argument("--png", required=True)
    arguments = parser.parse_args()

    _, masters = layout.read_lef(arguments.lef)
    design = layout.read_def(arguments.def_file, nets=True)
    with open(arguments.report) as stream:
        text = stream.read()
    items = re.findall(r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if "violation type" in text and not items:
        raise layout.LayoutError("%s could not be read" % arguments.report)

    left, bottom, right, top = design.die
    scale = arguments.scale
    width = int((right - left) * scale) + 1
    height = int((top - bottom) * scale) + 1

    def pixel(x, y):
        return int((x - left) * scale), int((y - bottom) * scale)

    # router overflow, by gcell edge
    overflow = [0] * (width * height)
    for tracks, x1, y1, x2, y2 in items:
        first, low = pixel(float(x1), float(y1))
        last, high = pixel(float(x2), float(y2))
        for y in range(max(low, 0), min(high + 1, height)):
            for x in range(max(first, 0), min(last + 1, width)):
                overflow[y * width + x] += int(tracks)

    # wire demand of each net spread over its bounding box (RUDY), summed by a corner table
    corners = [0.0] * ((width + 1) * (height + 1))
    for connections in design.nets.values():
        points = []
        for instance, pin in connections:
            if instance == "PIN" and pin in design.ports:
                points.append((design.ports[pin].x, design.ports[pin].y))
            elif instance in design.components:
                component = design.components[instance]
                x1, y1, x2, y2 = layout.placed_box(component, masters[component.master])
                points.append(((x1 + x2) / 2, (y1 + y2) / 2))
        if len(points) < 2:
            continue
        x1, y1 = min(x for x, _ in points), min(y for _, y in points)
        box_width = max(max(x for x, _ in points) - x1, 1 / scale)
        box_height = max(max(y for _, y in points) - y1, 1 / scale)
        density = (box_width + box_height) / (box_width * box_height)
        first, low = pixel(x1, y1)
        last, high = pixel(x1 + box_width, y1 + box_height)
        first, low = max(first, 0), max(low, 0)
        last, high = min(last + 1, width), min(high + 1, height)
        for x, y, sign in ((first, low, 1), (last, low, -1), (first, high, -1), (last, high, 1)):
            corners[y * (width + 1) + x] += sign * density
    for y in range(height + 1):
        for x in range(width + 1):
            index = y * (width + 1) + x
            if x:
                corners[index] += corners[index - 1]
            if y:
                corners[index] += corners[index - width - 1]
            if x and y:
                corners[index] -= corners[index - width - 2]

    macro = [False] * (width * height)
    for component in design.components.values():
        master = masters.get(component.master)
        if master is not None and master.cls.startswith("BLOCK"):
            x1, y1, x2, y2 = layout.placed_box(component, master)
            first, low = pixel(x1, y1)
            last, high = pixel(x2, y2)
            for y in range(max(low, 0), min(high, height)):
                for x in range(max(first, 0), min(last, width)):
                    macro[y * width + x] = True

    # demand over capacity from blue through green to red at 100%, router overflow in white
    pixels = []
    peak = 0.0
    for row in range(height):
        y = height - 1 - row
        for x in range(width):
            share = corners[y * (width + 1) + x] / arguments.capacity
            peak = max(peak, share)
            share = min(share, 1.0)
            if overflow[y * width + x]:
                pixels += [255, 255, 255]
            elif macro[y * width + x] and share < 0.05:
                pixels += [90, 90, 90]
            else:
                pixels += [int(255 * max(0.0, 2 * share - 1)), int(255 * (1 - abs(2 * share - 1))),
                           int(255 * max(0.0, 1 - 2 * share))]
    write_png(arguments.png, width, height, pixels)
    print("%d congested gcell edges, %d tracks over; estimated demand peaks at %.0f%% of capacity"
          % (len(items), sum(int(item[0]) for item in items), 100 * peak))


if __name__ == "__main__":
    try:
        main()
    except (layout.LayoutError, OSError, KeyError) as error:
        print("congestion_map: %s" % error, file=sys.stderr)
        sys.exit(1)
