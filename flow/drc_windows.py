import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235


# The deck reads a drawn sample of windows, a grid of the die in steps of about 10 um, and leaves each window's GDS
# in its drc folder: every shape that meets the window and its halo, whole, so long wires reach far past it. Vias and
# other small shapes lie inside, so their extent marks the window.
SMALL_UM = 0.2


def window_of(path, nx, ny, width, height):
    layout = layout_of(path)
    top = layout.top_cell()
    small = int(round(SMALL_UM / layout.dbu))
    extent = db.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            if box.width() <= small and box.height() <= small:
                extent += box
            shapes.next()
    if extent.empty():
        raise ValueError("%s holds no small shapes" % path)
    centre = extent.center()
    return (min(int(centre.x * layout.dbu / (width / nx)), nx - 1),
            min(int(centre.y * layout.dbu / (height / ny)), ny - 1))


def layout_of(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    nx = math.ceil(args.width / WINDOW_UM - 1e-9)
    ny = math.ceil(args.height / WINDOW_UM - 1e-9)
    read = set()
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "window*.gds")),
                       key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
        if not files:
            print("drc_windows: FAIL no window GDS in %s" % run)
            return 1
        windows = {window_of(path, nx, ny, args.width, args.height) for path in files}
        if len(windows) != len(files):
            print("drc_windows: FAIL %d windows of %s fall on %d places" % (len(files), run, len(windows)))
            return 1
        new = windows - read
        read |= windows
        print("drc_windows: %s read %d windows, %d not read before, %d of %d in all" %
              (run, len(windows), len(new), len(read), nx * ny))
    missing = sorted((x, y) for x in range(nx) for y in range(ny) if (x, y) not in read)
    print("drc_windows: %d of %d windows read (%.0f%%), %d not read" %
          (len(read), nx * ny, 100.0 * len(read) / (nx * ny), len(missing)))
    rows = {}
    for x, y in missing:
        rows.setdefault(y, []).append(x)
    for y in sorted(rows):
        print("drc_windows: not read in row %d (y %.1f to %.1f um): columns %s" %
              (y, y * args.height / ny, (y + 1) * args.height / ny, " ".join(str(x) for x in rows[y])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
