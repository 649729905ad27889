source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/layout.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# PHYSICAL ABSTRACT
if {$corner eq "none"} {
  read_lefs
  read_db $level_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
  exit
}

# ROUTED DESIGN
# The final stage's own extraction is read ahead of the constraints, so that each port budget counts from the
# routed clock arrival. Extraction at this level takes about 15 minutes for the grid alone, so it is made once,
# in the final stage, and not again in every session.
load_layout final $corner
read_spef $level_dir/final.spef
set ::clock_tree_built 1

# MODE CONSTRAINTS
if {[info exists ::env(MODE)]} {
  read_constraints
  write_sdc -no_timestamp $handoff_dir/${level}_$::env(MODE).sdc
  exit
}

# TIMING VIEW
# write_timing_model adds a driving cell's delay to every arc that starts at its port, and set_drive does not
# remove one, so set_driving_cell is skipped while the constraints are read.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_constraints
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib
