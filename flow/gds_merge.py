import os
import re
import sys

import pya

def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_layouts = os.environ["GDS_CELLS"].split()
empty_allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fakeram.*"))

# READER SETTINGS
# Layer map and DEF options come from the platform's technology file. The
# LEF paths are given in full, since the file's own are relative to the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every standard cell is left empty by the DEF reader and filled from the
# kit's GDS. Cells without a layout are allowed only where the pattern says.
# A hardened block's GDS holds the standard cells again, which are read
# only once.
cell_options = pya.LoadLayoutOptions()
cell_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in cell_layouts:
    layout.read(path, cell_options)
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell():
        if empty_allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# PIN SHAPES
# The block's own pins are drawn on the pin datatype only. They are copied
# to the drawing datatype of the same layer, so that a wire of the level
# above lands on metal.
pin_datatype = 251
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(index))

layout.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {layout.cells()} cells")
