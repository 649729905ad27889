# Static drop of one supply net on a database with its grid, for comparing
# grid options before routing. Sign-off's ir check is the judge; this gives
# the same kind of figure early.
#
#   ODB        database with the grid (grid.odb or later)
#   SOURCES    file with [power] sources.NET = [["LAYER", x, y], ...] in um
#   NET        supply net
#   POWER      instance=milliwatts pairs drawn from NET, e.g. "u_sw=79.0"
#   SOURCE_UM  half side of each source square (0.8)
#   SDC        optional constraints, so that the other cells' power follows
#              the clocks (without them the tool's default activity puts the
#              top's cells near 0.77 W, 56 times its sign-off power)
source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
set net_name $::env(NET)
set half [expr {[info exists ::env(SOURCE_UM)] ? $::env(SOURCE_UM) : 0.8}]

read_lefs
read_libraries typical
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
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "grid_estimate_$net_name.csv"}]
analyze_power_grid -net $net_name -voltage_file $report
puts "grid-estimate: $net_name fed at $count points, power $::env(POWER)"
