# ----------------------------------------------------------------------
# gds_merge.py: final DEF and kit cells into one GDS
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as db

METAL_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DRAWN, PIN = 0, 251


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))
    return names


# ----------------------------------------------------------------------
# DEF with the seven-layer technology
# ----------------------------------------------------------------------

lefs = lef_files.split()
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = list(config.lef_files) + lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds_merge: {def_file} has no cell {top}")

# ----------------------------------------------------------------------
# Kit cells in place of their LEF views
# ----------------------------------------------------------------------

# The DEF reader draws each cell from its LEF. Those views are emptied and
# the kit's GDS fills them. The SRAMs have no GDS in the kit, so they stay
# empty cells, which sign-off takes as black boxes with their LEF pins.
macros = lef_macros(lefs)
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

for path in gds_files.split():
    layout.read(path)

# The kit's files hold every cell of the library, and the unused ones would
# stand beside the design as top cells
unused = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]
for index in unused:
    layout.delete_cell_rec(index)

used = {layout.cell(index).name for index in top_cell.each_child_cell()}
empty = sorted(name for name in used if name in macros and layout.cell(name).is_empty())
standard_empty = [name for name in empty if "_ASAP7_75t_" in name]
if standard_empty:
    sys.exit(f"gds_merge: no kit layout for {', '.join(standard_empty[:10])}")

# ----------------------------------------------------------------------
# Pins on the drawn datatype
# ----------------------------------------------------------------------

# Pin shapes come out on datatype 251 alone, which the deck does not read,
# so the wires that end on them would seem to stop short
copied = 0
for name, number in METAL_LAYERS.items():
    source = layout.find_layer(number, PIN)
    if source is None:
        continue
    target = layout.layer(number, DRAWN)
    shapes = top_cell.shapes(source)
    copied += shapes.size()
    top_cell.shapes(target).insert(shapes)

# Time stamps off, so that the same geometry always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"gds_merge: {out} with {len(used)} cell masters, {copied} pin shapes copied to datatype {DRAWN}")
if empty:
    print(f"gds_merge: left empty, for want of a kit layout: {', '.join(empty)}")
