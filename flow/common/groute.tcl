source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]
load_layout cts $repair_corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
# A level may replace the kit's layer RC for the global-route estimate with
# values calibrated against its own extraction (groute_layer_rc).
if {[info exists groute_layer_rc]} {
  foreach {layer resistance capacitance} $groute_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# GLOBAL ROUTE
# A congested route stops the stage with its database and congestion report
# kept for a look, and detailed routing never starts on it.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc route_or_stop {report args} {
  if {[catch {global_route {*}$args -congestion_report_file $::report_dir/$report} message]} {
    save_stage groute_congested
    error "groute: $message (see $report)"
  }
}
route_or_stop groute_congestion.rpt -congestion_iterations 50
estimate_parasitics -global_routing
report_layout groute_initial $repair_corners $started {overflow 0}

# REPAIR
# Repair on global-route parasitics, then reroute what the legalizer moved.
# A level may keep a margin under the slew and load limits here
# (groute_design_margins, in percent), since its extraction reads long nets
# slower than their global route.
set design_margins {}
if {[info exists groute_design_margins]} {
  lassign $groute_design_margins slew_margin cap_margin
  set design_margins [list -slew_margin $slew_margin -cap_margin $cap_margin]
}
repair_design {*}$design_margins
global_route -start_incremental
detailed_placement
route_or_stop groute_congestion_design.rpt -end_incremental
estimate_parasitics -global_routing

# A level may ask for more setup margin here than before: the extraction of
# the routed database reads its worst paths slower than the global route.
set route_setup_margin $setup_margin
if {[info exists groute_setup_margin]} {
  set route_setup_margin $groute_setup_margin
}
repair_timing -setup -setup_margin $route_setup_margin
# A level may ask for more hold margin here as well (groute_hold_margin):
# the extraction reads short paths faster than the global route.
set tree_hold_margin $hold_margin
if {[info exists groute_hold_margin]} {
  set hold_margin $groute_hold_margin
}
hold_repair
set hold_margin $tree_hold_margin
global_route -start_incremental
detailed_placement
route_or_stop groute_congestion_timing.rpt -end_incremental
estimate_parasitics -global_routing

# The incremental routes above send some long nets round the crowded write
# port, where the first repair never saw them (92 slew misses up to 633 ps on
# the partition's third routing pass), so slew and setup are repaired once
# more on the final global route.
repair_design {*}$design_margins
repair_timing -setup -setup_margin $route_setup_margin
global_route -start_incremental
detailed_placement
route_or_stop groute_congestion_final.rpt -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# Antennas are checked after detailed routing.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# NEARLY MET
# Detailed routing takes most of the run, so it starts only from a route whose
# register paths miss setup by less than the limit. The bounds on ports into
# the clock crossings count the mean clock arrival through the reference pin
# of their input delay, a fault of the constraints, so they are reported with
# the stage and judged at sign-off instead.
global_connect
report_layout groute $repair_corners $started {overflow 0}

# The limit is judged with scan idle, as in the functional mode, since the
# flow's constraints leave scan_en free for hold repair of the shift paths.
set_case_analysis 0 [get_ports scan_en]
set worst 1e9
foreach clock [all_clocks] {
  set group [get_full_name $clock]
  report_checks -path_delay max -path_group $group -scenes [lindex $repair_corners 0] -format end \
    -group_path_count 1 > $report_dir/groute_$group.txt
  set file [open $report_dir/groute_$group.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  close $file
}
puts [format "groute: worst register path slack %.1f ps" $worst]
if {$worst < $route_wns_limit} {
  save_stage groute_late
  error [format "groute: register paths miss setup by %.1f ps, below the limit of %.1f ps" $worst $route_wns_limit]
}
save_stage groute
