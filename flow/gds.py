# ---------------------------------------------------------------------------
# gds.py    GDS of the routed block with the kit's cells
# ---------------------------------------------------------------------------
# klayout -zz -r flow/gds.py -rd design=TOP -rd def=IN.def -rd out=OUT.gds
#     -rd tech=KIT.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..."
#     -rd black_boxes="MACRO ..."

import os
import sys

import pya


def words(name):
    return globals().get(name, "").split()


# ---------------------------------------------------------------------------
# Layers and views
# ---------------------------------------------------------------------------

# The kit's technology file gives the layer map; its LEF paths count from
# the DEF's folder, so every LEF is named here with its full path instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in words("lefs")]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {design} is not in the DEF")

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# Each cell of the kit's libraries fills the empty cell of its name that
# the DEF left; cells that the block does not use are dropped after.
for path in words("gds"):
    layout.read(path)

used = set(top.called_cells()) | {top.cell_index()}
layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used])

allowed_empty = set(words("black_boxes"))
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.is_empty() and cell.name not in allowed_empty)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {missing[:5]}")
boxes = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"gds: {len(used)} cells, black boxes {' '.join(boxes) or 'none'}")

write = pya.SaveLayoutOptions()
write.gds2_write_timestamps = False
layout.write(out, write)
print(f"gds: wrote {out}")
