source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]
load_layout groute $repair_corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# TRUNK RULE
# The trunk's double-width wires leave non-rectangular joints at their vias
# on M4 and M5 (Rect Only), which the router can't clear, so the trunk is
# routed at the default width. Its global route kept the wider tracks.
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr trunks
  }
}
puts "route: non-default rule taken off $trunks trunk nets"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -droute_end_iter $route_iterations -verbose 1

# ANTENNAS
# Each antenna round costs another detailed route, so it runs only on a miss.
set rounds 0
while {[check_antennas -report_file $report_dir/route_antennas.rpt] && $rounds < $antenna_rounds} {
  repair_antennas
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  incr rounds
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set file [open $report_dir/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
save_stage route

extract_routed_parasitics $level_dir/route.spef $repair_corners
report_layout route $repair_corners $started [list drc_markers $markers antenna_rounds $rounds]
