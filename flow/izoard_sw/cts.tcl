source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]

# LATE LEAVES
proc clock_pin_arrival {iterm clock corner} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc leaf_arrival {leaf clock corner} {
  set sum 0.0
  set sinks [flop_sinks [[$leaf findITerm Y] getNet]]
  foreach sink $sinks {
    set sum [expr {$sum + [clock_pin_arrival $sink $clock $corner]}]
  }
  return [expr {$sum / max(1, [llength $sinks])}]
}

# A leaf that the tree builder hung on a long wire from a far branch reaches
# its registers late. It is driven instead from the nearest buffered net of
# the same clock that arrives early by no more than the window, and delay
# buffers in front of it then bring its registers to within the tolerance of
# the clock's mean.
proc repair_late_leaves {port clock corner reach tolerance rounds master window} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set nets [clock_nets $port 0]
  set old_nets {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match clkbuf_leaf_* [$leaf getName]] || [llength [flop_sinks $net]] == 0} {
      continue
    }
    set input [[$leaf findITerm A] getNet]
    set branch [[$input getFirstOutput] getInst]
    lassign [$leaf getLocation] x y
    lassign [$branch getLocation] branch_x branch_y
    if {abs($x - $branch_x) + abs($y - $branch_y) <= $reach * $units} {
      continue
    }
    set mean [mean_clock_arrival $clock $corner]
    set late [expr {[leaf_arrival $leaf $clock $corner] - $mean}]
    if {$late <= $tolerance} {
      continue
    }
    set input_arrival [clock_pin_arrival [$leaf findITerm A] $clock $corner]
    set best ""
    set best_distance [expr {$reach * $units}]
    foreach other $nets {
      set other_driver [$other getFirstOutput]
      if {$other eq $input || $other eq $net || $other_driver eq "NULL"} {
        continue
      }
      set other_inst [$other_driver getInst]
      if {![string match BUF* [[$other_inst getMaster] getName]] || [string match delay* [$other_inst getName]]} {
        continue
      }
      lassign [$other_inst getLocation] other_x other_y
      set apart [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$apart >= $best_distance} {
        continue
      }
      set other_arrival [clock_pin_arrival $other_driver $clock $corner]
      set early [expr {$input_arrival - $late - $other_arrival}]
      if {$early >= 0 && $early <= $window} {
        set best $other
        set best_distance $apart
      }
    }
    if {$best eq ""} {
      puts [format "clock: %s is %.1f ps late, with no branch within %d um that is up to %d ps earlier" \
        [$leaf getName] $late $reach $window]
      continue
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $best
    lappend old_nets $input
    puts [format "clock: %s was %.1f ps late, now driven from %s" [$leaf getName] $late [$best getName]]

    set last {}
    for {set round 0} {$round < $rounds} {incr round} {
      estimate_parasitics -placement
      set gap [expr {[mean_clock_arrival $clock $corner] - [leaf_arrival $leaf $clock $corner]}]
      puts [format "clock: %s round %d, its registers %.1f ps before the mean" [$leaf getName] $round $gap]
      if {[llength $last] && abs($gap) > abs([lindex $last 1])} {
        remove_clock_buffer [lindex $last 0]
        puts "clock: [$leaf getName] overshoots, last delay buffer taken out"
        break
      }
      if {$gap <= $tolerance} {
        break
      }
      set last [list [insert_clock_buffer [[$leaf findITerm A] getNet] [list [$leaf findITerm A]] $master \
        [$leaf getName]_delay_$round [$leaf getLocation]] $gap]
    }
  }
  puts "clock: [remove_dead_buffers $old_nets] wire buffers left without loads removed"
}

load_layout stitch $repair_corners
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $fast_vt]

# MACRO CLOCK PINS
# clk reaches the eight buffer banks and the write side of the punt FIFO,
# host_clk its read side.
set clock_ports [clock_ports]
set detached [detach_macro_clocks $clock_ports]

# CLOCK GATES
split_clock_gates $clock_cluster_size $clock_gate_diameter

# CLOCK TREES
# Branch points may stand over the bank array. Kept off it, they moved to
# its edges, and 266 registers came more than 47 ps after the mean, against
# 58 with the array open (fourth pass's stitched database).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none -no_obstruction_aware
attach_macro_clocks $detached $macro_clock_buffer
move_leaf_buffers $leaf_buffer_distance
reorder_scan_chains [tcl::mathop::+ {*}[dict values $scan_chains]]
detailed_placement
estimate_parasitics -placement

# The split gates share their enables, whose nets are buffered again.
repair_design
detailed_placement
estimate_parasitics -placement

# LATE LEAVES
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
repair_late_leaves clk clk [lindex $repair_corners 0] $late_leaf_reach $late_leaf_tolerance $late_leaf_rounds \
  $clock_delay_buffer $late_leaf_window
detailed_placement

# PORT BUDGETS
# The budgets count from the registers' mean arrival once the tree is built,
# so the constraints are read again.
read_constraints
estimate_parasitics -placement
foreach clock $clock_ports {
  foreach corner $repair_corners {
    puts [format "clock: %s mean register arrival at %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

# MACRO CLOCKS
delay_macro_clocks $macro_delay_rounds $macro_setup_target $macro_output_margin $macro_clock_buffer \
  clock_delay 1
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
unset_dont_use $fast_vt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

# TRUNK RULE
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
assign_trunk_rule $clock_ports clock_trunk
estimate_parasitics -placement

global_connect
report_layout cts $repair_corners $started
save_stage cts
