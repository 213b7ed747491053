#!/usr/bin/env python3
"""The die windows that each DRC draw checked, from the clipped window files of its run folder.

A window file keeps the shapes of every cell and wire that reach the window, so rails, straps
and cells stick out of it; the window is the grid square at the middle of the file's vias.
"""

import argparse
import glob
import os
import sys

import klayout.db as db


def window_of(path, columns, rows, width, height, largest):
    """The grid window at the middle of the file's vias and other tiny shapes."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            shape = iterator.shape().dbbox().transformed(iterator.dtrans())
            if shape.width() <= largest and shape.height() <= largest:
                xs.append(shape.center().x)
                ys.append(shape.center().y)
            iterator.next()
    if len(xs) < 100:
        raise ValueError("%s holds only %d small shapes" % (path, len(xs)))

    # the cells that reach into the window stick out of it, so the outer twentieth on each side
    # is left out
    xs.sort()
    ys.sort()
    low = len(xs) // 20
    high = len(xs) - 1 - low
    column = int((xs[low] + xs[high]) / 2 / (width / columns))
    row = int((ys[low] + ys[high]) / 2 / (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError("%s lies outside the die" % path)
    return row * columns + column


def located(run, files, locate):
    """The window of each file, kept in the run folder so that a later call reads it back."""
    cache = os.path.join(run, "drc", "windows.txt")
    known = {}
    if os.path.exists(cache) and os.path.getmtime(cache) >= max(os.path.getmtime(path) for path in files):
        with open(cache) as stream:
            for line in stream:
                name, window = line.split()
                known[name] = int(window)
    if sorted(known) != sorted(os.path.basename(path) for path in files):
        known = {os.path.basename(path): locate(path) for path in files}
        with open(cache, "w") as stream:
            for name in sorted(known):
                stream.write("%s %d\n" % (name, known[name]))
    return known.values()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders of drc draws, in order")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=(33, 7), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--largest", type=float, default=0.3, help="um, the largest shape that locates a window")
    arguments = parser.parse_args()

    columns, rows = arguments.grid
    width, height = arguments.die
    seen = set()
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            raise ValueError("%s has no window files" % run)
        windows = set(located(run, files, lambda path: window_of(path, columns, rows, width, height, arguments.largest)))
        if len(windows) != len(files):
            raise ValueError("%s: %d files give %d windows" % (run, len(files), len(windows)))
        new = windows - seen
        seen |= windows
        print("%s windows %d new %d checked %d of %d: %s" % (run, len(windows), len(new), len(seen), columns * rows,
                                                            " ".join(str(window) for window in sorted(windows))))
    missing = sorted(set(range(columns * rows)) - seen)
    print("not checked %d: %s" % (len(missing), " ".join(str(window) for window in missing)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("drc_windows: %s" % error, file=sys.stderr)
        sys.exit(1)
