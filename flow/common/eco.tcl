source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/floorplan_util.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]
load_layout route $repair_corners
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/route.spef
}
report_layout eco_initial $repair_corners $started

if {!$eco_repair} {
  file copy -force $level_dir/route.spef $level_dir/eco.spef
  save_stage eco
  report_layout eco $repair_corners $started [list macro_clock_delays 0 changed_cells 0]
  exit
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# MACRO CLOCKS
# A macro whose inputs miss setup while its outputs keep ample slack is
# clocked later, one delay buffer at its clock pin at a time. The buffer
# margin is the slack left on its outputs, and hold at its inputs is
# repaired below.
proc pin_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set delayed 0
foreach inst [$block getInsts] {
  if {![is_macro $inst] || [[$inst getMaster] getName] eq $partition} {
    continue
  }
  set name [$inst getName]
  set clocks {}
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
      lappend clocks $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  for {set round 0} {$round < $eco_macro_rounds} {incr round} {
    set input_slack [pin_slack $inputs max]
    set output_slack [pin_slack $outputs max]
    if {$input_slack >= 0 || $output_slack < $eco_macro_margin - $input_slack} {
      break
    }
    puts [format "eco: %s inputs %.1f ps, outputs %.1f ps, clock delayed" $name $input_slack $output_slack]
    foreach iterm $clocks {
      set pin_name [[$iterm getMTerm] getName]
      insert_clock_buffer [$iterm getNet] [list $iterm] $macro_clock_buffer \
        eco_clock_[string map {. _ / _ [ _ ] _} $name]_${pin_name}_$round [pin_center $iterm]
    }
    incr delayed
  }
}
puts "eco: $delayed macro clock delays"

# REPAIR
remove_fillers
global_route -start_incremental
unset_dont_use $fast_vt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Only new and resized cells move, and every net of theirs is routed again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![is_macro $inst] &&
      ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $nets] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
set rounds 0
if {[llength $changed]} {
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $rounds < $antenna_rounds} {
    repair_antennas
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    incr rounds
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set file [open $report_dir/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
save_stage eco

extract_routed_parasitics $level_dir/eco.spef $repair_corners
report_layout eco $repair_corners $started [list drc_markers $markers antenna_rounds $rounds \
  macro_clock_delays $delayed changed_cells [llength $changed]]
