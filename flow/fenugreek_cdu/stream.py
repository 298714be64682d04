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
lefs += [os.path.abspath(lane_lef)]
layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]

# An empty lane argument streams the top before the lane is routed.
# The lane cell then stays empty, and the log says so.
empty_allowed = ("fakeram7_",)
if lane_gds:
    layouts.append(os.path.abspath(lane_gds))
else:
    empty_allowed += ("cdu_lane",)
    print("stream.py: no lane GDS given, cdu_lane is left empty in this stream")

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
           if cell.is_empty() and not cell.name.startswith(empty_allowed)]
if missing:
    sys.exit("stream.py: cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(os.path.join(build, "6_final.gds"))
print(f"stream.py: {build}/6_final.gds written, {layout.cells()} cells")
