source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
load_stage global
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $fast_vt]
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# SLVT is released only here, so fast cells go where a path needs them.
unset_dont_use $fast_vt
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# BAND CROSSINGS
# The partition blocks every signal layer, and a net between the west column
# and the east strip that runs straight across it can't be routed: the global
# router does not search as far as a band for a two-pin net whose pins sit at
# one height. Each such net reaches the other side through a pair of buffers
# at the ends of the south band.
source $flow_dir/common/floorplan_util.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set partition_name [partition_instance]
set partition_box [[$block findInst $partition_name] getBBox]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set band_y [expr {round(($core_y0 + [microns [$partition_box yMin]]) / 2 * $units)}]
set band_x [dict create \
  west [expr {round(($core_x0 + [microns [$partition_box xMin]]) / 2 * $units)}] \
  east [expr {round(([microns [$partition_box xMax]] + $core_x1) / 2 * $units)}]]
set band_master [[ord::get_db] findMaster $band_buffer]

proc side_of {iterm} {
  set x [lindex [[$iterm getInst] getLocation] 0]
  if {$x < [$::partition_box xMin]} {
    return west
  }
  if {$x >= [$::partition_box xMax]} {
    return east
  }
  return middle
}

set crossings 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] eq $partition_name} {
    continue
  }
  set from [side_of $driver]
  if {$from eq "middle"} {
    continue
  }
  set to [expr {$from eq "west" ? "east" : "west"}]
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $partition_name && [side_of $iterm] eq $to} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  set name band_[incr crossings]
  set near_buffer [odb::dbInst_create $block $band_master ${name}_$from]
  set far_buffer [odb::dbInst_create $block $band_master ${name}_$to]
  set band_net [odb::dbNet_create $block ${name}_band]
  set far_net [odb::dbNet_create $block ${name}_${to}_net]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$near_buffer findITerm A] connect $net
  [$near_buffer findITerm Y] connect $band_net
  [$far_buffer findITerm A] connect $band_net
  [$far_buffer findITerm Y] connect $far_net
  $near_buffer setLocation [dict get $band_x $from] $band_y
  $far_buffer setLocation [dict get $band_x $to] $band_y
  $near_buffer setPlacementStatus PLACED
  $far_buffer setPlacementStatus PLACED
  puts "place: [$net getName] reaches [llength $far] pins on the $to side through the south band"
}
puts "place: $crossings nets cross between the west column and the east strip"
detailed_placement
estimate_parasitics -placement

# Buffers and ties added here join the supplies before the database is saved.
global_connect
report_stage place
save_stage place
