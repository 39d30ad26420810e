import argparse
import multiprocessing
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--sram", action="append", default=[])
parser.add_argument("--partition", action="append", default=[], help="NAME=DEF of a block drawn with its routed content")
parser.add_argument("--window", help="X0,Y0,X1,Y1 in microns of the die, drawn in place of the whole die")
parser.add_argument("--highlight", action="append", default=[], help="regular expression of instance names")
parser.add_argument("--highlight-top-only", action="store_true",
                    help="match the top's own instances alone, not those inside a partition")
parser.add_argument("--signal-opacity", type=float, default=0.55)
parser.add_argument("--width", type=int, default=960)
parser.add_argument("--colors", type=int, default=16)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()

# The reader looks for a relative LEF path beside the DEF, so every path is made absolute.
for path in args.lef + [args.def_file] + [entry.split("=", 1)[1] for entry in args.partition]:
    if not os.path.isfile(path):
        sys.exit("picture_routed: no file %s" % path)
lef_files = [os.path.abspath(path) for path in args.lef]
if args.window and len(args.window.split(",")) != 4:
    sys.exit("picture_routed: the window takes X0,Y0,X1,Y1, not %s" % args.window)

# COLOURS
# At the width of a page a pixel spans several tracks, so every layer is drawn as the share of the
# pixel that its metal covers. A layer used on every track at minimum pitch covers half of it.
signal_layers = [
    ("M2", 0xb040ff), ("M3", 0x40d040), ("M4", 0x3090ff), ("M5", 0xffd000), ("M6", 0xff5030), ("M7", 0x30e0e0)]
full_layer_share = 0.5
strap_opacity = {"M5": 0.45, "M6": 0.45, "M7": 0.12, "M8": 0.08, "M9": 0.08}
cell_color = 0x7a7a7a
sram_color = 0x2858c8
frame_color = 0xc8c8c8
pin_color = 0xff2020
highlight_colors = [0xff20d0, 0xffff00]
if len(args.highlight) > len(highlight_colors):
    sys.exit("picture_routed: at most %d highlights" % len(highlight_colors))
physical_only = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# READING
def read_def(def_file):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1  # LEF geometry, which carries each cell's outline
    config.produce_cell_outlines = True
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 10
    config.produce_labels = False
    config.produce_lef_labels = False
    if args.highlight:
        config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(os.path.abspath(def_file), options)
    unknown = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    if unknown:
        sys.exit("picture_routed: no LEF for %s" % " ".join(unknown))
    return layout


layout = read_def(args.def_file)
top = layout.top_cell()

# A partition's abstract gives way to its own routed layout.
partitions = dict(entry.split("=", 1) for entry in args.partition)
for name, def_file in partitions.items():
    target = layout.cell(name)
    if target is None:
        sys.exit("picture_routed: %s is not placed in %s" % (name, args.def_file))
    partition_layout = read_def(def_file)
    target.clear()
    target.copy_tree(partition_layout.top_cell())
partition_cells = [layout.cell(name) for name in partitions]


def find_layer(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


# Outlines are sorted into logic cells, SRAMs and frames (the die and each partition). Fill, decap
# and tap cells are left out, so that the gaps between logic cells show. A master copied in with a
# partition takes a suffix ($1) where the top uses it too.
outline_layer = find_layer("OUTLINE")
sram_layer = layout.layer(db.LayerInfo("SRAM"))
frame_layer = layout.layer(db.LayerInfo("FRAME"))
for cell in layout.each_cell():
    master = cell.name.split("$")[0]
    outlines = cell.shapes(outline_layer)
    if physical_only.match(master):
        outlines.clear()
    elif master in args.sram:
        cell.shapes(sram_layer).insert(outlines)
        outlines.clear()
    elif cell.cell_index() == top.cell_index() or cell.name in partitions:
        cell.shapes(frame_layer).insert(outlines)
        outlines.clear()
print("read in %.1f s" % (time.time() - start))

# RASTER
die = top.bbox()
if args.window:
    corners = [float(value) / layout.dbu for value in args.window.split(",")]
    die = db.Box(*[round(value) for value in corners])
step = -(-die.width() // args.width)
columns = args.width
rows = -(-die.height() // step)


def raster(region):
    area = region.rasterize(db.Point(die.left, die.bottom), db.Vector(step, step), columns, rows)
    return np.array(area, dtype=float)[::-1] / (step * step)


# A partition's shapes are merged once and then placed at each of its instances.
def coverage(name):
    index = find_layer(name)
    share = np.zeros((rows, columns))
    if index is None:
        return share
    shapes = top.begin_shapes_rec(index)
    for cell in partition_cells:
        shapes.unselect_cells(cell.name)
    share += raster(db.Region(shapes).merged())
    for cell in partition_cells:
        region = db.Region(cell.begin_shapes_rec(index)).merged()
        for instance in top.each_inst():
            if instance.cell_index == cell.cell_index():
                share += raster(region.transformed(instance.cplx_trans))
    return np.clip(share, 0, 1)


# The workers are forked, so each reads the layout that is already in memory.
names = ["OUTLINE", "SRAM"] + [name for name, color in signal_layers] + [name + ".SPNET" for name in strap_opacity]
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    share = dict(zip(names, pool.map(coverage, names)))

# Frames and pins are thinner than a pixel, so any share draws the whole pixel.
frames = db.Region(top.begin_shapes_rec(frame_layer))
frame_edges = raster(frames - frames.sized(-step)) > 0
pins = db.Region()
supplies = db.Region()
for name in ("M4", "M5", "M6", "M7", "M8", "M9"):
    for suffix, region in ((".PIN", pins), (".SPNET", supplies)):
        index = find_layer(name + suffix)
        if index is not None:
            region += db.Region(top.shapes(index))
signal_pins = raster(pins - supplies) > 0

# HIGHLIGHTS
# Instances are matched by their DEF names at any depth, so a partition's own cells count at the top, unless the top's
# own are asked for alone.
highlight_patterns = [re.compile(pattern) for pattern in args.highlight]
highlight_regions = [db.Region() for pattern in highlight_patterns]
instances = top.begin_instances_rec_touching(die)
if args.highlight_top_only:
    instances.max_depth = 0
while highlight_patterns and not instances.at_end():
    name = instances.current_inst_element().inst().property("name")
    for pattern, region in zip(highlight_patterns, highlight_regions):
        if name and pattern.search(name):
            place = instances.trans() * instances.inst_trans()
            region.insert(instances.inst_cell().bbox(outline_layer).transformed(place))
    instances.next()
for pattern, region in zip(args.highlight, highlight_regions):
    print("highlight %s: %d instances" % (pattern, region.count()))
highlights = [raster(region.merged()) > 0 for region in highlight_regions]
print("rasterized in %.1f s" % (time.time() - start))


# COMPOSITION
def rgb(color):
    return np.array([(color >> 16) & 255, (color >> 8) & 255, color & 255]) / 255.0


def smooth(values):
    padded = np.pad(values, 1, mode="edge")
    values = (padded[:-2, 1:-1] + 2 * padded[1:-1, 1:-1] + padded[2:, 1:-1]) / 4
    padded = np.pad(values, 1, mode="edge")
    return (padded[1:-1, :-2] + 2 * padded[1:-1, 1:-1] + padded[1:-1, 2:]) / 4


def paint(image, amount, color, opacity=1.0):
    alpha = np.clip(amount, 0, 1)[..., None] * opacity
    return image * (1 - alpha) + rgb(color) * alpha


image = smooth(share["OUTLINE"])[..., None] * rgb(cell_color)
for name, color in signal_layers:
    image = paint(image, smooth(share[name]) / full_layer_share, color, args.signal_opacity)
image = paint(image, share["SRAM"], sram_color, 0.85)
for name, opacity in strap_opacity.items():
    image = paint(image, share[name + ".SPNET"], 0xffffff, opacity)
image = paint(image, frame_edges, frame_color)
image = paint(image, signal_pins, pin_color)
for highlight, color in zip(highlights, highlight_colors):
    image = paint(image, highlight, color)

# PALETTE
# A handful of colours keeps the file small: k-means with a fixed seed, so that the same layout
# gives the same file. The frame, pin and highlight colours are kept as they are, since few pixels
# carry them.
pixels = np.clip(image, 0, 1).reshape(-1, 3) * 255
fixed_colors = [frame_color, pin_color] + highlight_colors[:len(highlights)]
fixed = np.array([rgb(color) for color in fixed_colors]) * 255
generator = np.random.default_rng(1)
sample = pixels[generator.choice(len(pixels), min(len(pixels), 40000), replace=False)]
palette = np.vstack([fixed, sample[generator.choice(len(sample), args.colors - len(fixed), replace=False)]])


def nearest(points):
    return np.concatenate([((part[:, None, :] - palette[None]) ** 2).sum(-1).argmin(1)
                           for part in np.array_split(points, max(1, len(points) // 65536))])


for iteration in range(20):
    cluster = nearest(sample)
    for k in range(len(fixed), args.colors):
        if (cluster == k).any():
            palette[k] = sample[cluster == k].mean(0)
indexes = nearest(pixels).reshape(rows, columns).astype(np.uint8)


# PNG
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))


scanlines = b"".join(b"\x00" + row.tobytes() for row in indexes)
with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", np.round(palette).astype(np.uint8).tobytes()))
    png.write(chunk(b"IDAT", zlib.compress(scanlines, 9)))
    png.write(chunk(b"IEND", b""))
print("%s: %d x %d pixels of %.3f um, %.1f s" % (args.out, columns, rows, step * layout.dbu, time.time() - start))
