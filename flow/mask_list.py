#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class MaskListError(Exception):
    pass


# INPUTS
def read_layout(path):
    if not os.path.isfile(path):
        raise MaskListError("%s does not exist" % path)

    # KLayout reads any layout format that it recognises, so a GDS file is told by its first record, HEADER.
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rb") as handle:
            start = handle.read(4)
    except OSError as error:
        raise MaskListError("%s can't be read: %s" % (path, error))
    if start != b"\x00\x06\x00\x02":
        raise MaskListError("%s is not a GDS file: it does not begin with a HEADER record" % path)

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskListError("%s can't be read: %s" % (path, str(error).strip()))
    if not layout.top_cells():
        raise MaskListError("%s holds no cell" % path)
    return layout


def top_cell(layout, name, path):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise MaskListError("%s has no top cell %s" % (path, name))
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskListError("%s has %d top cells (%s), so --top must name one"
                            % (path, len(tops), " ".join(sorted(cell.name for cell in tops))))
    return tops[0]


def layer_names(path):
    """Name of every layer and datatype in a KLayout layer properties file, such as "M4 drawing"."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise MaskListError("%s can't be read: %s" % (path, error))
    names = {}
    for entry in tree.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    if not names:
        raise MaskListError("%s names no layer" % path)
    return names


# LAYERS THAT MAY DIFFER
def changed_layers(old, new):
    """Layers with a shape or an instance that differs anywhere in the two layouts.

    The comparison runs cell by cell, so an unchanged layer is passed over without flattening it. A cell whose
    instances differ marks every layer that the instantiated cell holds.
    """
    layers = set()
    state = {"layer": None}
    held = {}

    def layers_of(layout, cell_index):
        key = (id(layout), cell_index)
        if key not in held:
            cell = layout.cell(cell_index)
            held[key] = set((layout.get_info(index).layer, layout.get_info(index).datatype)
                            for index in layout.layer_indexes() if not cell.bbox(index).empty())
        return held[key]

    def begin_layer(info, index_old, index_new):
        state["layer"] = (info.layer, info.datatype)

    def shape_differs(*shape):
        layers.add(state["layer"])

    def layer_in_one(info):
        layers.add((info.layer, info.datatype))

    diff = db.LayoutDiff()
    diff.on_begin_layer = begin_layer
    for side in ("a", "b"):
        for kind in ("box", "polygon", "path", "edge", "edge_pair"):
            setattr(diff, "on_%s_in_%s_only" % (kind, side), shape_differs)
        setattr(diff, "on_layer_in_%s_only" % side, layer_in_one)
    diff.on_instance_in_a_only = lambda instance, properties: layers.update(layers_of(old, instance.cell_index))
    diff.on_instance_in_b_only = lambda instance, properties: layers.update(layers_of(new, instance.cell_index))

    # Verbose makes the comparison report each differing shape and instance, which the layers are taken from.
    diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
                 | db.LayoutDiff.NoTextOrientation)
    layers.discard(None)
    return layers


# XOR
def xor_areas(old, old_top, new, new_top, layers, threads):
    """XOR area in square microns of each layer, from merged hierarchical regions of both top cells."""
    store = db.DeepShapeStore()
    store.threads = threads
    areas = {}
    for layer, datatype in sorted(layers):
        regions = []
        for layout, top in ((old, old_top), (new, new_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        areas[(layer, datatype)] = 0.0 if difference.is_empty() else difference.area() * old.dbu * old.dbu
    return areas


def main():
    parser = argparse.ArgumentParser(description="layers whose shapes differ between two GDS files")
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell, by default the only top cell of each file")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms",
                                                                   "asap7", "KLayout", "asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--all-layers", action="store_true",
                        help="XOR every layer, not only those that the cell comparison finds changed")
    args = parser.parse_args()

    try:
        start = time.time()
        names = layer_names(args.layer_properties)
        old = read_layout(args.old)
        new = read_layout(args.new)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise MaskListError("the database units differ: %g um in %s, %g um in %s"
                                % (old.dbu, args.old, new.dbu, args.new))
        old_top = top_cell(old, args.top, args.old)
        new_top = top_cell(new, args.top, args.new)
        if old_top.name != new_top.name:
            raise MaskListError("the top cells differ: %s in %s, %s in %s, so --top must name one"
                                % (old_top.name, args.old, new_top.name, args.new))
        loaded = time.time()

        every_layer = set((info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos())
        layers = every_layer if args.all_layers else changed_layers(old, new) & every_layer
        compared = time.time()
        areas = xor_areas(old, old_top, new, new_top, layers, args.threads)
    except MaskListError as error:
        print("mask list: %s" % error, file=sys.stderr)
        return 1

    differing = [key for key in sorted(areas) if areas[key] > 0.0]
    for layer, datatype in differing:
        print("%-8s %-16s %14.6f um2" % ("%d/%d" % (layer, datatype), names.get((layer, datatype), "-"),
                                         areas[(layer, datatype)]))
    empty = sorted(set(cell.name for layout, top in ((old, old_top), (new, new_top))
                       for cell in (layout.cell(index) for index in top.called_cells()) if cell.is_ghost_cell()))
    if empty:
        print("mask list: cells with no layout in the files, so none of their shapes are compared: %s"
              % " ".join(empty))
    if differing:
        print("mask list: %d of %d layers differ between %s and %s" % (len(differing), len(every_layer), args.old,
                                                                   args.new))
    else:
        print("mask list: no layer differs between %s and %s (%d layers)" % (args.old, args.new, len(every_layer)))
    print("mask list: %.1f s to read, %.1f s to compare the cells, %.1f s to XOR %d layers"
          % (loaded - start, compared - loaded, time.time() - compared, len(layers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
