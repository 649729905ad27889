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
foreach session_corner $corner {
  read_spef {*}[expr {[llength $corner] > 1 ? [list -corner $session_corner] : {}}] $level_dir/final.spef
}
set ::clock_tree_built 1

# MODE CONSTRAINTS
# The mode's SDC is read with all three corners loaded, so that sdc.tcl picks each clock's reference register
# nearest the mean at every corner, as sign-off does. Each call is written back with its objects named and
# with the comments of its source paragraph, since write_sdc drops both the reasons and the source order. The
# file is sourced rather than read with read_sdc, which evaluates its lines without their file and line.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  source scripts/handoff_sdc.tcl
  ::handoff::record
  source $::env(SDC_FILE)
  ::handoff::write_sdc $handoff_dir/${level}_$mode.sdc $level

  # CLOCK ARRIVALS
  # Each clock's registers at each corner, and the reference pins of the port budgets, whose arrival a reader
  # of the timing views adds to the budgets.
  set file [open $handoff_dir/${level}_${mode}_clocks.csv w]
  puts $file "clock,corner,pin,early_ps,late_ps,mean_ps,earliest_ps,latest_ps,registers"
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    foreach session_corner $corner {
      set arrivals {}
      dict for {pin corners} $pins {
        lappend arrivals [sta::time_sta_ui [dict get $corners $session_corner]]
      }
      set arrivals [lsort -real $arrivals]
      puts $file [format "%s,%s,,,,%.2f,%.2f,%.2f,%d" $name $session_corner \
        [sta::time_sta_ui [dict get $means $session_corner]] [lindex $arrivals 0] [lindex $arrivals end] \
        [llength $arrivals]]
    }
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    foreach session_corner $corner {
      puts $file [format "%s,%s,%s,%.2f,%.2f,,,," $clock $session_corner [get_full_name $pin] \
        [::handoff::arrival $pin $clock $session_corner min] [::handoff::arrival $pin $clock $session_corner max]]
    }
  }
  close $file
  exit
}

# TIMING VIEW
# write_timing_model adds a driving cell's delay to every arc that starts at its port, and set_drive does not
# remove one, so set_driving_cell is skipped while the constraints are read. The port delays are skipped too: the
# model builder sets them aside anyway, the check margins below must be timed without them, and OpenSTA can't
# unset an input delay that has a reference pin (sdc.tcl).
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_input_delay {}
proc set_input_delay {args} {}
rename set_output_delay {}
proc set_output_delay {args} {}
read_constraints
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff_dir/${level}_$corner.lib

# CHECK MARGINS
source $flow_dir/common/check_margins.tcl
write_check_margins $handoff_dir/${level}_${corner}_checks.csv
