#!/usr/bin/env bash
# Usage: scripts/layout_image.sh DATABASE.odb OUTPUT.png
set -euo pipefail
database=$1
output=$2
work=$(mktemp -d)
platform=$FLOW_HOME/platforms/asap7/lef

# DEF FROM THE DATABASE
printf 'read_db %s\nwrite_def %s/layout.def\nexit\n' "$database" "$work" > "$work/def.tcl"
openroad -no_init "$work/def.tcl" > "$work/def.log"

# PICTURE
cat > "$work/picture.py" <<PYTHON
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    "$platform/asap7_tech_1x_201209.lef",
    "$platform/asap7sc7p5t_28_R_1x_220121a.lef",
    "$platform/asap7sc7p5t_28_L_1x_220121a.lef",
    "$platform/asap7sc7p5t_28_SL_1x_220121a.lef",
    "$platform/fakeram_256x128.lef",
    "$platform/fakeram_256x64.lef",
    "$platform/fakeregfile_128x64.lef",
]
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout("$work/layout.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image("$output", 900, 520)
PYTHON
klayout -zz -r "$work/picture.py"
rm -rf "$work"
