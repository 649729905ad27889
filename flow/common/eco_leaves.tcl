source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/floorplan_util.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]

# A routed level's last ECO pass without routing: the leaf clock buffers of
# registers whose hold from an input port is short go to their SLVT twins.
# An SLVT cell has its LVT twin's footprint and pins, so every wire, and the
# extraction, stay as they are.
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
load_layout $source $repair_corners
set ::clock_tree_built 1

# The extraction is read before the constraints, so that the ports' reference
# register is chosen on the routed clocks as sign-off chooses it, and again
# after them, for their loads (see the ECO stage). scan_en stays free, so
# that a swap is judged on the shift paths of its registers too.
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/$source.spef
}
read_constraints
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/$source.spef
}
report_layout ${stage}_initial $repair_corners $started

# PORT HOLD LEAVES
# An input's hold counts from the reference register's clock, so a port
# register clocked after it has less hold the later its leaf is. A leaf that
# clocks a register whose hold from an input port is under
# eco_leaf_hold_margin (ps) at some corner goes to its SLVT twin, which
# clocks all its registers earlier. The swap stays only if the worst hold
# over every pin of the leaf's registers (paths that start there as well
# as those that end there) rises, and their worst setup stays at least
# eco_leaf_setup_guard (ps) or does not fall.
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF" || abs($slack) >= 1e6} {
    return 1e9
  }
  return $slack
}

# The timer's instance of a database instance, by its name.
proc sta_instance {inst} {
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "" || $cell eq "NULL"} {
    error "eco: no timing instance for [$inst getName]"
  }
  return $cell
}

proc leaf_registers_slack {leaf side} {
  set worst 1e9
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta_instance [$iterm getInst]]] {
      set worst [expr {min($worst, [pin_slack $pin $side])}]
    }
  }
  return $worst
}

set block [ord::get_db_block]
set leaves {}
set ends {}
foreach end [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $eco_leaf_hold_margin] {
  lappend ends [list [get_property $end endpoint] [get_property $end slack]]
}
foreach entry [lsort -real -index 1 $ends] {
  lassign $entry pin slack
  if {[get_property $pin is_port]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  set master [[$leaf getMaster] getName]
  if {![regexp {^BUF.*_ASAP7_75t_L$} $master]} {
    puts [format "eco: %s, hold %.1f ps, has leaf %s (%s), not an LVT buffer" [get_full_name $pin] $slack \
      [$leaf getName] $master]
    continue
  }
  if {![dict exists $leaves [$leaf getName]]} {
    dict set leaves [$leaf getName] [list $leaf $pin $slack]
  }
}

set swapped_leaves {}
dict for {name entry} $leaves {
  lassign $entry leaf pin slack
  set master [[$leaf getMaster] getName]
  set fast [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
  if {[get_lib_cells -quiet */$fast] eq ""} {
    puts "eco: leaf $name has no SLVT twin"
    continue
  }
  set hold_before [leaf_registers_slack $leaf min]
  set setup_before [leaf_registers_slack $leaf max]
  replace_cell [sta_instance $leaf] $fast
  set hold_after [leaf_registers_slack $leaf min]
  set setup_after [leaf_registers_slack $leaf max]
  set end_after [pin_slack $pin min]
  set kept [expr {$hold_after > $hold_before &&
    ($setup_after >= $eco_leaf_setup_guard || $setup_after >= $setup_before)}]
  puts [format "eco: leaf %s for %s (hold %.1f ps to %.1f): registers' hold %.1f to %.1f ps, setup %.1f to %.1f ps, %s" \
    $name [get_full_name $pin] $slack $end_after $hold_before $hold_after $setup_before $setup_after [expr {$kept ? "kept" : "undone"}]]
  if {$kept} {
    lappend swapped_leaves $name
  } else {
    replace_cell [sta_instance $leaf] $master
  }
}
puts "eco: [llength $swapped_leaves] leaf clock buffers to SLVT"

save_stage $stage
extract_routed_parasitics $level_dir/$stage.spef $repair_corners
report_layout $stage $repair_corners $started [list leaf_buffers_to_slvt [llength $swapped_leaves] changed_cells 0]
