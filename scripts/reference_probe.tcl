# The reference register that the constraints choose for the port budgets
# (at_mean_arrival), read before or after a stage's extraction, with its
# clock arrival against the registers' mean and the worst hold at the
# ports, to compare with sign-off. Run by hand on a routed stage:
#
#   LEVEL, BUILD_DIR, FLOW_DIR, LIB_DIR, VIEW_DIR, SDC_FILE  as the Makefile sets them for a stage
#   STAGE  a stage with a database and an extraction (route, eco, eco2, final)
#   ORDER  read_first (constraints, then extraction) or spef_first
#   PORTS  ports whose hold paths are reported (a pattern list)
source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/layout.tcl
set stage $::env(STAGE)
if {$::env(ORDER) ni {read_first spef_first}} {
  error "reference_probe: ORDER is read_first or spef_first, not $::env(ORDER)"
}
load_layout $stage $repair_corners
set ::clock_tree_built 1
if {$::env(ORDER) eq "spef_first"} {
  foreach corner $repair_corners {
    read_spef -corner $corner $level_dir/$stage.spef
  }
}
read_constraints
set_case_analysis 0 [get_ports scan_en]
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/$stage.spef
}
if {![array size ::clock_arrival::chosen]} {
  error "reference_probe: the constraints chose no reference register"
}
# Arrivals are read from the timing graph, so it is brought up to date first.
sta::worst_slack_cmd max
foreach {key pin} [array get ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  foreach corner $repair_corners {
    set mean [mean_clock_arrival $clock $corner]
    set at [sta::time_sta_ui [dict get $rising $clock $corner]]
    puts [format "reference %s %s %s: arrival %.1f ps, mean %.1f ps, %+.1f ps" $clock [sta::get_full_name $pin] \
      $corner $at $mean [expr {$at - $mean}]]
  }
}
set ports [get_ports $::env(PORTS)]
if {![llength $ports]} {
  error "reference_probe: no port matches $::env(PORTS)"
}
foreach corner $repair_corners {
  puts "hold from $::env(PORTS) at $corner"
  report_checks -path_delay min -corner $corner -from $ports -digits 1 -format end -group_path_count 5
}
