# ==================================================================
# stream.py  Top GDS from the final DEF, lane GDS merged
# ==================================================================

import os
import sys

import klayout.db as db

build, vts, lane_lef, lane_gds = sys.argv[1], sys.argv[2].split(), sys.argv[3], sys.argv[4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# ------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------

tags = [vt.replace("VT", "") for vt in vts]
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
lefs += [os.path.join(platform, "lef", "fakeram7_256x256.lef")]
lefs += [lane_lef]
layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]
layouts += [lane_gds]

# The layer map comes from the platform's technology file. The LEF and
# GDS paths are given whole, because klayout reads relative ones from
# the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.macro_layout_files = layouts
config.read_lef_with_def = False

# ------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------

layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)

# The fakeram models have no layout, so their cells stay empty.
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and not cell.name.startswith("fakeram7_")]
if missing:
    sys.exit("stream.py: cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(os.path.join(build, "6_final.gds"))
print(f"stream.py: {build}/6_final.gds written, {layout.cells()} cells")
