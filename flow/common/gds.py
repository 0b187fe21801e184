import re

import pya

# INPUTS
# Given with -rd NAME=VALUE: design (the DEF), lefs and cells (space-separated lists), tech (the .lyt), out,
# and optionally empty, a regular expression for the cells that may have no layout.
lefs = lefs.split()
cells = cells.split()

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = cells
# Cell layouts come from the kit's GDS, never from their LEF abstracts.
lefdef.macro_resolution_mode = 2

# MERGE
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
may_be_empty = re.compile(globals().get("empty") or "$^")
missing = [cell.name for cell in layout.each_cell()
           if (cell.is_ghost_cell() or (cell.cell_index() != top.cell_index() and cell.is_empty()))
           and not may_be_empty.fullmatch(cell.name)]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:20]))
layout.write(out)
print("gds: %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
