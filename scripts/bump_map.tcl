source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/floorplan_util.tcl
read_lefs
read_db $level_dir/grid.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set partition_box [[$block findInst [partition_instance]] getBBox]
set half [expr {$bump_pad / 2}]

# M9 shapes of a net that lie under a pad
proc straps_under {net x y half} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x0 [microns [$box xMin]]
      set x1 [microns [$box xMax]]
      set y0 [microns [$box yMin]]
      set y1 [microns [$box yMax]]
      if {$x0 < $x + $half && $x1 > $x - $half && $y0 < $y + $half && $y1 > $y - $half} {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $boxes
}

set columns [bump_columns $die_width $bump_pitch [lindex $bump_phase 0] $bump_pad]
set rows [bump_columns $die_height $bump_pitch [lindex $bump_phase 1] $bump_pad]
set sites {}
set sources [dict create $power_net {} $ground_net {} $switched_net {}]
foreach x $columns i [lsearch -all $columns *] {
  foreach y $rows j [lsearch -all $rows *] {
    if {($i + $j) % 2 == 0} {
      set net $ground_net
    } elseif {$i == 0} {
      set net $power_net
    } elseif {[microns [$partition_box xMin]] <= $x - $half && $x + $half <= [microns [$partition_box xMax]] &&
              [microns [$partition_box yMin]] <= $y - $half && $y + $half <= [microns [$partition_box yMax]]} {
      set net $switched_net
    } else {
      continue
    }
    set straps [straps_under $net $x $y $half]
    if {[llength $straps] == 0} {
      error "bump site ($x, $y) for $net has no $net strap on M9 under its pad"
    }
    lappend sites [list $x $y $net]
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      set strap_x [expr {($x0 + $x1) / 2}]
      for {set offset [expr {-$half + 1}]} {$offset < $half} {set offset [expr {$offset + 2}]} {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $y0 && $point_y <= $y1} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
}

# PARTITION SOURCES
# The partition is fed where the top's M8 rows of its net cross its own M7
# pins, through the via arrays that join them. Each crossing is a source in
# the partition's frame, so its analysis covers the drop from its pins to its
# cells, and the top's covers the drop from the bumps to those crossings.
set partition_inst [[ord::get_db_block] findInst [partition_instance]]
lassign [$partition_inst getLocation] origin_x origin_y
set partition_sources [dict create $switched_net {} $ground_net {}]
foreach net [dict keys $partition_sources] {
  set rows {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach mpin [[[$partition_inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set pin_x0 [expr {[$box xMin] + $origin_x}]
      set pin_x1 [expr {[$box xMax] + $origin_x}]
      set pin_y0 [expr {[$box yMin] + $origin_y}]
      set pin_y1 [expr {[$box yMax] + $origin_y}]
      foreach row $rows {
        lassign $row x0 y0 x1 y1
        set cross_x0 [expr {max($x0, $pin_x0)}]
        set cross_x1 [expr {min($x1, $pin_x1)}]
        set cross_y0 [expr {max($y0, $pin_y0)}]
        set cross_y1 [expr {min($y1, $pin_y1)}]
        if {$cross_x0 >= $cross_x1 || $cross_y0 >= $cross_y1} {
          continue
        }
        set local_x [microns [expr {($cross_x0 + $cross_x1) / 2 - $origin_x}]]
        set local_y [microns [expr {($cross_y0 + $cross_y1) / 2 - $origin_y}]]
        dict lappend partition_sources $net [format {["M7", %.3f, %.3f]} $local_x $local_y]
      }
    }
  }
  if {[llength [dict get $partition_sources $net]] == 0} {
    error "no M8 row of $net crosses an M7 pin of [partition_instance]"
  }
}

# OUTPUT
proc write_sources {path level sources} {
  set file [open $path w]
  puts $file "# Written by scripts/bump_map.tcl (make bumps) from the grid of $level."
  puts $file "\[power\]"
  dict for {net points} $sources {
    puts $file "sources.$net = \["
    foreach point $points {
      puts $file "  $point,"
    }
    puts $file "\]"
  }
  close $file
}

set output $flow_dir/$level/bumps
set file [open $output.csv w]
puts $file "x_um,y_um,net"
foreach site $sites {
  puts $file [join $site ,]
}
close $file
write_sources $output.toml $level $sources
write_sources $flow_dir/$partition/bumps.toml $level $partition_sources
puts "bumps: [llength $sites] sites written to $output.csv, $output.toml and $flow_dir/$partition/bumps.toml"
