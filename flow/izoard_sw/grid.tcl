source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/floorplan_util.tcl
load_stage floorplan

# SUPPLIES
# Cells and macros name their pins VDD and VSS; at this level VDD is the
# switched rail.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID AND ISLAND RING
define_pdn_grid -name core -voltage_domains CORE -pins M7
lassign $ring ring_width ring_spacing ring_offset
add_pdn_ring -grid core -layers {M6 M7} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_cut_pitch

# MACROS
# The buffer and FIFO macros have their supply rails on M4 under the M5 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# WRITE PORT CHANNEL
# The write lanes' inputs cross the channel between the west edge and the
# bank array to reach the banks' pins. There the M5 and M6 straps keep the
# fifth pass's pitch, twice the pitch above: every other strap is cut out of
# the channel with the vias to it from the layers above and below, an M5
# strap's stacks down to the rails and their M3 and M4 pads included. With every strap kept, global
# routing overflowed in that channel (sixth pass, 374 in all, west of the
# banks between y = 180 and 220 um).
proc strap_index {low origin offset pitch} {
  return [expr {int(floor(($low - $origin - $offset + 0.001) / $pitch))}]
}
if {[info exists thin_channel_layers] && [llength $thin_channel_layers]} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set array_x 1e9
  set array_y0 1e9
  set array_y1 -1e9
  foreach name [macros_of fakeram_256x128] {
    set box [[$block findInst $name] getBBox]
    set array_x [expr {min($array_x, [microns [$box xMin]])}]
    set array_y0 [expr {min($array_y0, [microns [$box yMin]])}]
    set array_y1 [expr {max($array_y1, [microns [$box yMax]])}]
  }
  set region [list $core_x0 [expr {$array_y0 - $macro_halo}] [expr {$array_x - $macro_halo}] \
    [expr {$array_y1 + $macro_halo}]]
  lassign $region rx0 ry0 rx1 ry1
  set cut_boxes {}
  set cut 0
  foreach net_name [list $power_net $ground_net] {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {[lsearch $thin_channel_layers $layer] < 0} {
          continue
        }
        lassign [set strap_[string tolower $layer]] width spacing pitch offset
        set x0 [microns [$shape xMin]]
        set y0 [microns [$shape yMin]]
        set x1 [microns [$shape xMax]]
        set y1 [microns [$shape yMax]]
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        if {$vertical} {
          set index [strap_index $x0 $core_x0 $offset $pitch]
          set inside [expr {$x0 >= $rx0 && $x1 <= $rx1 && $y0 < $ry1 && $y1 > $ry0}]
        } else {
          set index [strap_index $y0 $core_y0 $offset $pitch]
          set inside [expr {$y0 >= $ry0 && $y1 <= $ry1 && $x0 < $rx1 && $x1 > $rx0}]
        }
        # Straps wider than a strap (rings, pins) and the kept half stay.
        if {!$inside || $index % 2 == 0 || min($x1 - $x0, $y1 - $y0) > $width + 0.001} {
          continue
        }
        if {$vertical} {
          set pieces [list [list $x0 $y0 $x1 [expr {min($y1, $ry0)}]] [list $x0 [expr {max($y0, $ry1)}] $x1 $y1]]
          lappend cut_boxes [list $layer $x0 [expr {max($y0, $ry0)}] $x1 [expr {min($y1, $ry1)}]]
        } else {
          set pieces [list [list $x0 $y0 [expr {min($x1, $rx0)}] $y1] [list [expr {max($x0, $rx1)}] $y0 $x1 $y1]]
          lappend cut_boxes [list $layer [expr {max($x0, $rx0)}] $y0 [expr {min($x1, $rx1)}] $y1]
        }
        set tech_layer [$shape getTechLayer]
        odb::dbSBox_destroy $shape
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          if {$px1 - $px0 > 0.01 && $py1 - $py0 > 0.01} {
            odb::dbSBox_create $wire $tech_layer [expr {round($px0 * $units)}] [expr {round($py0 * $units)}] \
              [expr {round($px1 * $units)}] [expr {round($py1 * $units)}] STRIPE
          }
        }
        incr cut
      }
    }
  }
  set vias 0
  foreach net_name [list $power_net $ground_net] {
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set via_layers [list [[$shape getTechLayer] getName] [[$shape getTechLayer] getName]]
        }
        set x [microns [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [microns [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        foreach box $cut_boxes {
          lassign $box layer bx0 by0 bx1 by1
          # An M5 strap is joined to the rails by stacks through M3 and M4,
          # whose pads would still take the channel's M3 and M4 tracks.
          set stack [expr {$layer eq "M5" && ([lindex $via_layers 0] in {M3 M4} || [lindex $via_layers 1] in {M3 M4})}]
          if {([lsearch $via_layers $layer] >= 0 || $stack) && $x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            odb::dbSBox_destroy $shape
            incr vias
            break
          }
        }
      }
    }
  }
  puts [format "grid: %d straps cut out of the write port channel (%.1f %.1f %.1f %.1f), %d vias and pads removed" \
    $cut $rx0 $ry0 $rx1 $ry1 $vias]
  if {$cut == 0} {
    error "grid: no strap cut out of the write port channel"
  }
}

foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}
save_stage grid
