import os

import klayout.db as db

# SLICE VIA CELLS
# The DEF reader names a via cell after the via alone, and the top's grid defines vias of the same
# names with other enclosures (VIA45_1_2_58_58 has a 120 x 96 nm M4 pad at the top). The top's GDS merge
# adds the shapes of cells with equal names together, so every copy of the slice took the top's pads.
# Renamed with the slice's prefix, the slice's vias stay its own.
layout = db.Layout()
layout.read(os.environ["SLICE_GDS_IN"])
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "frm_slice_" + cell.name
layout.write(os.environ["SLICE_GDS_OUT"])
