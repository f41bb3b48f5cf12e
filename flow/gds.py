# Merge of a routed DEF with the cells' GDS, run by KLayout with the words of flow/gds.tcl
import re
import sys

import pya

# Layer map of the platform, with the file lists in full, since the technology's own LEF paths
# count from the DEF's folder and a stream from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split(",")
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = gds_files.split(",")
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Every cell under the top needs a drawing, except the macros that the kit ships without one,
# which stay black boxes.
allowed = re.compile(allow_empty)
missing = []
black_boxes = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allowed.fullmatch(cell.name):
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no drawing for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_file, save)
print(f"gds: wrote {out_file}, {len(top.called_cells())} cells under {top_name}, "
      f"black boxes {' '.join(sorted(black_boxes)) or 'none'}")
