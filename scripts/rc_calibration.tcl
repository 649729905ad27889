source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/layout.tcl

# SETTINGS
# RC_MODE extract times the routed database on its extraction, estimate
# times the global-route database on a fresh global route, and compare reads
# both runs' files and prints the ratios and factors. RC_FACTORS names a file
# of "layer r_factor c_factor" lines applied on top of the platform's values.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set mode [setting RC_MODE estimate]
set stage [setting RC_STAGE [expr {$mode eq "extract" ? "route" : "groute"}]]
set spef [setting RC_SPEF $level_dir/route.spef]
set out_dir [setting RC_DIR $level_dir/rc_calibration]
set factors_file [setting RC_FACTORS ""]
set path_count [setting RC_PATHS 200]
set tag [setting RC_TAG [expr {$mode eq "compare" ? "estimate" : $mode}]]
file mkdir $out_dir

# COMPARISON
if {$mode eq "compare"} {
  set fitter [file join [file dirname [file normalize [info script]]] rc_calibration.py]
  exec python3 $fitter --estimated $out_dir/${tag}.spef --extracted $spef \
    --guides $out_dir/${tag}_guides.txt --platform $platform_dir/setRC.tcl \
    --estimated-paths $out_dir/${tag}_paths.txt --extracted-paths $out_dir/extract_paths.txt \
    --factors $out_dir/${tag}_factors.txt >@ stdout 2>@ stderr
  exit
}

# DESIGN
load_layout $stage slow
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# LAYER FACTORS
proc platform_layer_rc {} {
  set file [open $::platform_dir/setRC.tcl]
  set values {}
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]} {
      dict set values $layer [list $r $c]
    }
  }
  close $file
  return $values
}

# PARASITICS
# The estimate runs a fresh global route with the flow's layer adjustments
# on the global-route database, whose netlist is the routed one without
# fillers. A global route of the routed database leaves pins unreached.
if {$mode eq "estimate"} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion

  # The factors are set after the route, since the router reads the layer
  # values and would otherwise route some nets differently.
  if {$factors_file ne ""} {
    set platform_rc [platform_layer_rc]
    set file [open $factors_file]
    foreach line [split [read $file] \n] {
      if {[llength $line] != 3 || [string match #* $line]} {
        continue
      }
      lassign $line layer r_factor c_factor
      if {![dict exists $platform_rc $layer]} {
        error "rc_calibration: no platform value for layer $layer"
      }
      lassign [dict get $platform_rc $layer] r c
      set r [expr {$r * $r_factor}]
      set c [expr {$c * $c_factor}]
      puts [format "rc_calibration: set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer $r $c]
      set_layer_rc -layer $layer -resistance $r -capacitance $c
    }
    close $file
  }

  estimate_parasitics -global_routing -spef_file $out_dir/${tag}.spef

  # Guide length by layer, for the fit by layer
  set file [open $out_dir/${tag}_guides.txt w]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    set lengths {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
    if {[dict size $lengths]} {
      set line [list [$net getName]]
      dict for {layer length} $lengths {
        lappend line $layer [format %.2f [expr {double($length) / $units}]]
      }
      puts $file $line
    }
  }
  close $file
} elseif {$mode eq "extract"} {
  read_spef $spef
} else {
  error "rc_calibration: unknown RC_MODE $mode"
}

# TIMING
report_wns -digits 1
report_tns -digits 1
sta::redirect_file_begin $out_dir/${tag}_paths.txt
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 2
sta::redirect_file_end
