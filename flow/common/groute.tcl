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

# STEP FIGURES
# Each step prints its worst setup at the slow corner, its worst hold at the
# fast corner, the slew misses and the cell count, so that two runs of the
# stage can be compared step by step.
proc step_figures {step} {
  set figures [list [slack_ps max [lindex $::repair_corners 0]] [slack_ps min [lindex $::repair_corners end]] \
    [sta::max_slew_violation_count] [llength [[ord::get_db_block] getInsts]]]
  puts [format "groute step: %-26s setup %s ps, hold %s ps, slew misses %d, %d cells" $step {*}$figures]
  return $figures
}

# LEGALIZATION
# Every legalization is followed by a count of the cells that it moved and
# by the setup slack at their pins, which the next step reads.
proc cell_locations {} {
  set locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set locations $inst [$inst getLocation]
    }
  }
  return $locations
}

proc legalize {step report} {
  set before [cell_locations]
  global_route -start_incremental
  detailed_placement
  route_or_stop $report -end_incremental
  estimate_parasitics -global_routing

  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set moved {}
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
    if {$distance >= $::groute_move_report} {
      lappend moved [list $inst $distance]
    }
  }
  set moved [lsort -real -decreasing -index 1 $moved]
  set pins {}
  foreach entry $moved {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend pins {*}[get_pins -quiet [[lindex $entry 0] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set worst [worst_slack $pins]
  set farthest 0.0
  if {[llength $moved]} {
    set farthest [lindex $moved 0 1]
  }
  puts [format "groute step: %-26s %d cells moved %.0f um or more, farthest %.1f um, worst setup at their pins %s ps" \
    "$step, legalized" [llength $moved] $::groute_move_report $farthest \
    [expr {$worst > 1e8 ? "none" : [format %.1f $worst]}]]
  foreach entry [lrange $moved 0 4] {
    lassign $entry inst distance
    puts [format "  moved %.1f um: %s (%s)" $distance [$inst getName] [[$inst getMaster] getName]]
  }
  return [step_figures "$step, legalized"]
}

# HOLD BUFFERS
# Hold repair puts a buffer at the driver of the net that it splits. A
# buffer whose only load is a register input is moved next to that pin
# before legalization, so that the delay is added where the register needs
# it and the crowded pin edges keep their room for repair.
proc move_hold_buffers {existing} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($::hold_buffer_reach * $units)}]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $existing $inst] || ![string match hold* [$inst getName]]} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      continue
    }
    lassign [pin_center [lindex $loads 0]] x y
    lassign [$inst getLocation] x0 y0
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      $inst setLocation $x $y
      incr count
    }
  }
  puts "groute: $count hold buffers moved next to their register pins"
}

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
step_figures "first global route"
repair_design {*}$design_margins
step_figures "slew repair"
legalize "slew repair" groute_congestion_design.rpt

# A level may ask for more setup margin here than before: the extraction of
# the routed database reads its worst paths slower than the global route.
set route_setup_margin $setup_margin
if {[info exists groute_setup_margin]} {
  set route_setup_margin $groute_setup_margin
}
repair_timing -setup -setup_margin $route_setup_margin
step_figures "setup repair"

# A level may ask for more hold margin here as well (groute_hold_margin):
# the extraction reads short paths faster than the global route.
set tree_hold_margin $hold_margin
if {[info exists groute_hold_margin]} {
  set hold_margin $groute_hold_margin
}
set existing [cell_locations]
hold_repair
set hold_margin $tree_hold_margin
move_hold_buffers $existing
step_figures "hold repair"
legalize "hold repair" groute_congestion_timing.rpt

# The incremental routes above send some long nets round the crowded write
# port, where the first repair never saw them (92 slew misses up to 633 ps on
# the partition's third routing pass), so slew and setup are repaired again
# on the final global route. A legalization can still move a repaired
# cell away from its net, and on one build machine the last one left an
# input buffer driving 60 fF at 388 ps of slew (-184.6 ps, where the repair
# had reached +18 ps), so the round repeats until the legalization loses no
# more than groute_legal_loss of setup and leaves no slew miss.
for {set round 1} {$round <= $groute_final_rounds} {incr round} {
  repair_design {*}$design_margins
  repair_timing -setup -setup_margin $route_setup_margin
  lassign [step_figures "final repair $round"] repaired
  lassign [legalize "final repair $round" groute_congestion_final.rpt] legal legal_hold slew_misses
  if {$slew_misses == 0 && ($repaired eq "none" || $legal eq "none" || $legal >= $repaired - $groute_legal_loss)} {
    break
  }
  if {$round == $groute_final_rounds} {
    puts "groute: legalization after the last repair round still loses setup or leaves slew misses"
  }
}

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
