# ==============================================================
# stream.py
# Final DEF and cell layouts merged into one GDS
# ==============================================================

# klayout -zz -r flow/stream.py -rd def=DEF -rd gds=GDS
import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design_def = globals()["def"]
design_gds = globals()["gds"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# LEF paths of the technology file count from the DEF's folder, and the
# GDS loses its vias when they are not found, so they are given in full.
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_[RLS]*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x256", "fakeram7_64x256")]

# The cells come from the kit's GDS and stay instances. The SRAMs have no
# layout and remain empty cells, which sign-off takes as black boxes.
config.macro_resolution_mode = 2
config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

layout = pya.Layout()
layout.read(design_def, options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"{design_def}: {len(top)} top cells")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram7_"))
if empty:
    sys.exit(f"cells without layout: {', '.join(empty[:10])}")

layout.write(design_gds)
print(f"wrote {design_gds}: top cell {top[0].name}, {layout.cells()} cells")
