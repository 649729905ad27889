#!/bin/bash
# Usage: scripts/stage_picture.sh LEVEL STAGE OUT.png
set -euo pipefail
level=$1
stage=$2
out=$3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/$level/picture_$stage
mkdir -p "$work"

# DEF AND MACRO OUTLINES
cat > "$work/write.tcl" <<TCL
read_db build/$level/$stage.odb
write_def $work/$stage.def
set file [open $work/outlines.txt w]
set block [ord::get_db_block]
set die [\$block getDieArea]
puts \$file [format "die %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [\$die xMin]] [ord::dbu_to_microns [\$die yMin]] \
  [ord::dbu_to_microns [\$die xMax]] [ord::dbu_to_microns [\$die yMax]]]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    set box [\$inst getBBox]
    puts \$file [format "%s %.3f %.3f %.3f %.3f" [\$inst getName] [ord::dbu_to_microns [\$box xMin]] \
      [ord::dbu_to_microns [\$box yMin]] [ord::dbu_to_microns [\$box xMax]] [ord::dbu_to_microns [\$box yMax]]]
  }
}
close \$file
TCL
openroad -no_init -no_splash -exit "$work/write.tcl" > "$work/write.log" 2>&1

# STREAM
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef"
lefs="$lefs $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_32x46.lef"
if [ "$level" != izoard_sw ]; then
  lefs="$lefs build/izoard_sw/abstract/izoard_sw.lef"
fi
python3 "${FLOW_HOME:-/opt/orfs/flow}/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --reference-dir "$work" --lef-files $lefs > "$work/tech.log" 2>&1

# The macros and the partition have no layout here, so they are drawn from
# their outlines.
GDS_ALLOW_EMPTY='fake.*|izoard_sw' klayout -zz -rd design_name="$level" -rd in_def="$work/$stage.def" \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
  -rd seal_file= -rd out_file="$work/$stage.gds" -rd tech_file="$work/klayout.lyt" -rd layer_map= \
  -r "${FLOW_HOME:-/opt/orfs/flow}/util/def2stream.py" > "$work/gds.log" 2>&1
QT_QPA_PLATFORM=offscreen klayout -z -rd gds="$work/$stage.gds" -rd boxes="$work/outlines.txt" -rd png="$work/full.png" \
  -r scripts/routing_image.py
convert "$work/full.png" -resize 300x600 "$out"
