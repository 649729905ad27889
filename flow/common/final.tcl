source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/floorplan_util.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "eco"}]
load_layout $source $repair_corners
set ::clock_tree_built 1
# The extraction is read ahead of the constraints, so that their reference
# register is the one nearest the mean clock arrival as routed (see the ECO
# stage), and again below for their loads.
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/$source.spef
}
read_constraints

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches. Fill and taps stay out of the netlist.
global_connect
save_stage final
write_def $level_dir/final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $level_dir/final.v

set file [open $level_dir/final_outlines.txt w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $file [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]]
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    puts $file [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
}
close $file

# FIGURES
# Nothing is routed here, so the last ECO pass's extraction serves.
file copy -force $level_dir/$source.spef $level_dir/final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/final.spef
}
report_layout final $repair_corners $started
