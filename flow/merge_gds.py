import os
import re
import sys

import pya


# KLayout ignores the code of sys.exit, so a failure ends the process itself.
def fail(message):
    sys.stderr.write("merge: %s\n" % message)
    sys.stderr.flush()
    os._exit(1)

# INPUTS
# Given by klayout -rd: design_def, platform, vts, macros, blocks (NAME:LEF:GDS ...), allow_empty, out
def_file = os.path.abspath(design_def)
kit = os.path.abspath(platform)
vt_list = vts.split()
macro_list = macros.split()
block_list = [entry.split(":") for entry in blocks.split()]

tech = pya.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The technology's LEF path counts from the DEF's folder, so every LEF is named by its full path.
lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(kit, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vt_list]
lef_files += [os.path.join(kit, "lef", macro + ".lef") for macro in macro_list]
lef_files += [os.path.abspath(lef) for name, lef, gds in block_list]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

# DEF AND CELL LAYOUTS
layout = pya.Layout()
layout.read(def_file, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail("%d top cells in the DEF" % len(top_cells))
top = top_cells[0]

for vt in vt_list:
    layout.read(os.path.join(kit, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))

# A hardened block's own GDS is copied under its cell, so that its generated via cells keep
# apart from those of the top.
for name, lef, gds in block_list:
    block_layout = pya.Layout()
    block_layout.read(os.path.abspath(gds))
    source = block_layout.cell(name)
    if source is None:
        fail("%s holds no cell %s" % (gds, name))
    target = layout.cell(name)
    if target is None:
        continue
    target.clear()
    target.copy_tree(source)
    target.ghost_cell = False

# CHECK
# Every cell under the top needs a layout of its own, apart from those that may be empty.
empty_allowed = re.compile(allow_empty)
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not empty_allowed.match(cell.name):
            missing.append(cell.name)
if missing:
    fail("no layout for %s" % " ".join(sorted(missing)))

# OUTPUT
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
# Without timestamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print("merge: wrote %s, top %s, %d cells" % (out, top.name, len(top.called_cells())))
