#!/usr/bin/env bash
# ============================================================================
# layout_image.sh : layout picture of a placed design
# ============================================================================
# The GUI can't draw without a display here, so KLayout renders the DEF.
# KLayout takes relative LEF paths from the DEF's folder: pass them whole.
set -euo pipefail

def=${1:?usage: layout_image.sh DEF PNG KIT [LEF...]}
png=${2:?usage: layout_image.sh DEF PNG KIT [LEF...]}
kit=$(realpath "${3:?usage: layout_image.sh DEF PNG KIT [LEF...]}")
shift 3
lefs=()
for lef in "$@"; do
  lefs+=("$(realpath "$lef")")
done

"${PYTHON_EXE:?PYTHON_EXE must name the Python with KLayout}" - "$def" "$png" "$kit" "${lefs[@]}" <<'PYTHON'
import glob
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, kit = sys.argv[1:4]
extra_lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [f"{kit}/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(f"{kit}/lef/asap7sc7p5t_28_*.lef"))
    + [f"{kit}/lef/fakeram7_128x64.lef", f"{kit}/lef/fakeram7_256x32.lef"]
    + extra_lefs
)
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(f"{kit}/klayout/asap7.lyp")
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
width = 1600
height = max(200, int(width * box.height() / box.width()))
view.save_image(png_file, width, height)
PYTHON
echo "layout_image: $png"
