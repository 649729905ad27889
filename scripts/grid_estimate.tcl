# Static drop of one supply net on a database with its grid, for comparing
# grid options before routing. Sign-off's ir check is the judge; this gives
# the same kind of figure early.
#
#   ODB        database with the grid (grid.odb or later)
#   SOURCES    file with [power] sources.NET = [["LAYER", x, y], ...] in um
#   NET        supply net
#   POWER      instance=milliwatts pairs drawn from NET, e.g. "u_sw=79.0"
#   SOURCE_UM  half side of each source square (0.8)
#   SPREAD     optional instance of a hardened block whose power (from
#              POWER) is drawn evenly at every via array of NET that lands
#              on it from the layer above its pins, instead of by the solver
#              along the line through the block's centre
#   SDC        optional constraints, so that the other cells' power follows
#              the clocks (without them the tool's default activity puts the
#              top's cells near 0.77 W, 56 times its sign-off power)
source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
set net_name $::env(NET)
set half [expr {[info exists ::env(SOURCE_UM)] ? $::env(SOURCE_UM) : 0.8}]

read_lefs
# The partition's view written at placement gives its clock pin the load of
# every register clock pin inside, which the top's clock root would then
# drive at full rate. Once the views of a later stage exist, they are read
# instead, as the layout stages from the tree on read them.
suppress_message STA 1212
foreach library [cell_libraries typical] {
  read_liberty $library
}
foreach macro $::macro_masters {
  read_liberty $::env(VIEW_DIR)/$macro.lib
}
if {$level ne $partition} {
  set view $build_dir/$partition/views/${partition}_typical.lib
  if {![file exists $view]} {
    set view $build_dir/$partition/abstract/${partition}_typical.lib
  }
  read_liberty $view
  puts "grid-estimate: partition timing view $view"
}
read_db $::env(ODB)
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# The kit gives ohms per micron at each layer's minimum width, and ohms per
# cut. M8 and M9 have no figure there and take M7's sheet resistance.
set file [open $platform_dir/setRC.tcl]
set sheet {}
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer kohms]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($units)}]
    dict set sheet $layer [expr {$kohms * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> layer kohms]} {
    dict set sheet $layer [expr {$kohms * 1000.0}]
  }
}
close $file
foreach layer {M8 M9} {
  dict set sheet $layer [dict get $sheet M7]
}
if {![dict exists $sheet V8]} {
  error "grid-estimate: no V8 resistance in the kit's setRC.tcl"
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# SUPPLIES AND LOADS
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "grid-estimate: no net $net_name"
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0.0 }
  }
}
foreach pair [split $::env(POWER)] {
  lassign [split $pair =] name milliwatts
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "grid-estimate: no instance $name"
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$milliwatts / 1000.0}]
  dict set block_power $name [expr {$milliwatts / 1000.0}]
}

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "grid_estimate_$net_name.csv"}]

# SPREAD LOAD
# The solver draws a block's current where its pins cross the line through
# its centre. For a block fed over hundreds of via arrays that puts its whole
# current into a few pin segments. With SPREAD, the block draws nothing and
# a sink cell of 0.2 um with a pin of NET on the upper layer stands on each
# via array that lands on the block's pins, each drawing an equal share.
if {[info exists ::env(SPREAD)] && $::env(SPREAD) ne ""} {
  set spread [$block findInst $::env(SPREAD)]
  if {$spread eq "NULL" || ![dict exists $block_power $::env(SPREAD)]} {
    error "grid-estimate: SPREAD names no instance with a power in POWER"
  }
  set box [$spread getBBox]
  set vias {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom ne "M7" || $top ne "M8"} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend vias $x $y
      }
    }
  }
  set count [expr {[llength $vias] / 2}]
  set on_net 0
  foreach iterm [$spread getITerms] {
    if {[$iterm getNet] eq $net} {
      set on_net 1
    }
  }
  if {!$on_net} {
    set count 0
    psm::set_inst_power $spread [sta::cmd_scene] 0.0
    puts "grid-estimate: $::env(SPREAD) draws nothing from $net_name"
  } elseif {$count == 0} {
    error "grid-estimate: no M7 to M8 via array of $net_name lands on $::env(SPREAD)"
  }
}
if {[info exists ::env(SPREAD)] && $::env(SPREAD) ne "" && $count > 0} {
  set lef_file [file join [file dirname [file normalize $report]] grid_estimate_sink_$net_name.lef]
  set use [expr {[$net getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  set file [open $lef_file w]
  puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO grid_estimate_sink\n  CLASS BLOCK ;\n\
    ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;\n  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n\
      LAYER M8 ;\n        RECT 0 0 0.2 0.2 ;\n    END\n  END $net_name\nEND grid_estimate_sink\nEND LIBRARY"
  close $file
  read_lef -library $lef_file
  set master [[ord::get_db] findMaster grid_estimate_sink]
  set share [expr {[dict get $block_power $::env(SPREAD)] / $count}]
  psm::set_inst_power $spread [sta::cmd_scene] 0.0
  set index 0
  foreach {x y} $vias {
    set sink [odb::dbInst_create $block $master grid_estimate_sink_$index]
    $sink setLocation [expr {$x - round(0.1 * $units)}] [expr {$y - round(0.1 * $units)}]
    $sink setPlacementStatus FIRM
    [$sink findITerm $net_name] connect $net
    psm::set_inst_power $sink [sta::cmd_scene] $share
    incr index
  }
  puts [format "grid-estimate: %s's %.1f mW spread over %d via arrays of %s" $::env(SPREAD) \
    [expr {1000 * [dict get $block_power $::env(SPREAD)]}] $count $net_name]
}

# SOURCES
# The solver feeds a net at its pins, so the net's own pins become wires and
# each source point a pin square.
set file [open $::env(SOURCES)]
set points {}
set inside 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "sources.$net_name = \["} {
    set inside 1
  } elseif {$inside && [string trim $line] eq "\]"} {
    set inside 0
  } elseif {$inside} {
    if {![regexp {^\s*\["(M[0-9])", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
      error "grid-estimate: unread source line: $line"
    }
    lappend points $layer $x $y
  }
}
close $file
if {[llength $points] == 0} {
  error "grid-estimate: no sources for $net_name in $::env(SOURCES)"
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net grid_estimate_source]
}
set pin [odb::dbBPin_create $port]
set count 0
foreach {layer x y} $points {
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x - $half) * $units)}] \
    [expr {round(($y - $half) * $units)}] [expr {round(($x + $half) * $units)}] [expr {round(($y + $half) * $units)}]
  incr count
}
$pin setPlacementStatus FIRM

# DROP
analyze_power_grid -net $net_name -voltage_file $report
puts "grid-estimate: $net_name fed at $count points, power $::env(POWER)"
