source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
set corner $::env(CORNER)
set source_stage place
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_stage $::env(ABSTRACT_SOURCE)
}
set abstract_dir $level_dir/abstract
if {[info exists ::env(ABSTRACT_DIR)]} {
  set abstract_dir $::env(ABSTRACT_DIR)
}
file mkdir $abstract_dir

read_lefs
if {$corner eq "none"} {
  read_db $level_dir/$source_stage.odb
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
  exit
}

read_libraries $corner
read_db $level_dir/$source_stage.odb

# A view written after the tree carries the tree's insertion delay, so the
# constraints are read as they are once the tree is built, with the clocks
# propagated. A routed database is timed with its own stage's extraction.
if {$source_stage ne "place"} {
  set ::clock_tree_built 1
}

# The model builder sets the port delays aside, and the check margins below must be timed without them. OpenSTA
# can't unset an input delay that has a reference pin, so they are skipped while the constraints are read.
rename set_input_delay {}
proc set_input_delay {args} {}
rename set_output_delay {}
proc set_output_delay {args} {}
read_constraints
set_parasitics
if {$source_stage in {route eco final}} {
  read_spef $level_dir/$source_stage.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $abstract_dir/${level}_${corner}_model.lib

# MEAN CLOCK ARRIVAL
# The view gives only the earliest and the latest register's clock, and a
# few late macro clocks pull their midpoint away from the registers' mean,
# from which every port budget counts. The top balances on this mean.
set file [open $abstract_dir/${level}_${corner}_arrival.txt w]
foreach clock [all_clocks] {
  puts $file [format "%s %.2f" [get_full_name $clock] [mean_clock_arrival [get_full_name $clock]]]
}
close $file

# DERATED CHECKS
# The top's derate does not scale the view's setup and hold arcs, so they take the margins measured with the
# block's own derates.
source $flow_dir/common/check_margins.tcl
write_check_margins $abstract_dir/${level}_${corner}_checks.csv
exec python3 scripts/handoff_liberty.py $abstract_dir/${level}_${corner}_model.lib $abstract_dir/${level}_$corner.lib \
  --checks $abstract_dir/${level}_${corner}_checks.csv --signal-supplies >@ stdout
