source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/floorplan_util.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]
load_layout stitch $repair_corners
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $fast_vt]

# STRAY REGISTERS
# The tree builder can hang a lone register on a branch net far from its
# driver: in the sixth pass the top's reset synchronizer in the south band
# sat on a branch of the west tap tree about 108 um of wire from its driver,
# and its clock slew was 96 ps against 60. The registers of a net that lie
# farther than the distance from its driver get one buffer of their own,
# halfway between the driver and their middle, so that each half of the
# wire has a driver.
proc buffer_stray_registers {distance master prefix} {
  set block [ord::get_db_block]
  set limit [expr {$distance * [$block getDbUnitsPerMicron]}]
  set buffers {}
  foreach port [clock_ports] {
    foreach net [clock_nets $port] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [pin_center $driver] driver_x driver_y
      set stray {}
      foreach sink [flop_sinks $net] {
        lassign [pin_center $sink] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
          lappend stray $sink
        }
      }
      if {![llength $stray]} {
        continue
      }
      set x 0
      set y 0
      foreach sink $stray {
        lassign [pin_center $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set x [expr {($driver_x + $x / [llength $stray]) / 2}]
      set y [expr {($driver_y + $y / [llength $stray]) / 2}]
      set buffer [insert_clock_buffer $net $stray $master ${prefix}_[llength $buffers] [list $x $y]]
      lappend buffers $buffer
      puts [format "clock: %d registers of %s (first %s) %.1f um from its driver, buffered at (%.1f, %.1f)" \
        [llength $stray] [$net getName] [[[lindex $stray 0] getInst] getName] \
        [expr {(abs([lindex [pin_center [lindex $stray 0]] 0] - $driver_x) + \
                abs([lindex [pin_center [lindex $stray 0]] 1] - $driver_y)) / double([$block getDbUnitsPerMicron])}] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
  }
  return $buffers
}

# MACRO CLOCK PINS
# The session macros go back on the register tree. The partition's clock
# pins get a branch of their own from the port, balanced below.
set clock_ports [clock_ports]
set session_pins {}
set partition_pins {}
foreach entry [detach_macro_clocks $clock_ports] {
  if {[[[lindex $entry 1] getInst] getName] eq [partition_instance]} {
    lappend partition_pins $entry
  } else {
    lappend session_pins $entry
  }
}

# SIDE TAPS
# The partition blocks every layer the tree may use, and a tree built over the
# whole core runs its branches straight across it. The registers of each clock
# are split at the partition's middle into a west and an east group, each fed
# from a tap in the band beside the clock's port, and the tree builder works
# below the taps only. The port's wires to the taps run along the band.
set block [ord::get_db_block]
set partition_box [[$block findInst [partition_instance]] getBBox]
set middle [expr {([$partition_box xMin] + [$partition_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [expr {round([master_height TAPCELL_ASAP7_75t_L] * [$block getDbUnitsPerMicron])}]
set tap_nets {}
set tap_homes {}
set port_homes {}
foreach clock $clock_ports {
  set port_net [[$block findBTerm $clock] getNet]
  set pin_box [[$block findBTerm $clock] getBBox]
  set tap_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - $row_height)}]
  dict set port_homes $clock [list [expr {max([$pin_box xMin], [$core xMin])}] $tap_y]
  set sides {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set x [lindex [[$iterm getInst] getLocation] 0]
      dict lappend sides [expr {$x < $middle ? "west" : "east"}] $iterm
    }
  }
  dict for {side loads} $sides {
    set x_sum 0
    foreach load $loads {
      incr x_sum [lindex [[$load getInst] getLocation] 0]
    }
    set tap [insert_clock_buffer $port_net $loads $clock_root_buffer ${clock}_${side}_tap \
      [list [expr {$x_sum / [llength $loads]}] $tap_y]]
    lappend tap_nets [[[$tap findITerm Y] getNet] getName]
    dict set tap_homes $tap [$tap getLocation]
    dict set tap_sinks $tap [list $clock [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]]
    puts "clock: ${clock}_${side}_tap drives [llength $loads] registers"
  }
}

# CLOCK TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -clk_nets $tap_nets \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -apply_ndr none

# The tree builder moves each tap to the root of its tree, which would leave
# the port's wires to the taps running across the partition. The taps go back
# to the band, and their trees are reached along the west column and the east
# strip.
dict for {tap home} $tap_homes {
  $tap setLocation {*}$home
}
attach_macro_clocks $session_pins $macro_clock_buffer
buffer_stray_registers $clock_stray_distance $clock_delay_buffer clock_stray
reorder_scan_chains [tcl::mathop::+ {*}[dict values $scan_chains]]

# PARTITION BRANCHES
# The partition's registers sit behind its own tree, whose mean arrival at
# each corner is written beside its timing view. Its clock pin must lead the
# registers here by that much, so each round delays whichever side arrives
# early by one buffer, the partition branch or the register tree below the
# port.
source $flow_dir/$level/clock_balance.tcl

set ::clock_tree_built 1
read_constraints

# SMALL TAPS
# A tap with a few registers (the clamp enables on the east strip) reaches
# them sooner than the other tap reaches its tree's leaves. Each round
# puts one delay buffer between such a tap and its registers until they lie
# within the tolerance of their clock's mean arrival. A buffer that leaves
# them further off than before is taken out again.
set balance_corner [lindex $repair_corners 0]
dict for {tap entry} $tap_sinks {
  lassign $entry clock pins
  set last {}
  for {set round 0} {$round < $tap_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock $balance_corner]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [pin_arrival $pin $clock $balance_corner]}]
    }
    set gap [expr {$mean - $sum / [llength $pins]}]
    puts [format "clock: %s round %d, its registers %.1f ps before the mean" [$tap getName] $round $gap]
    if {[llength $last] && abs($gap) > abs([lindex $last 1])} {
      remove_clock_buffer [lindex $last 0]
      puts "clock: [$tap getName] overshoots, last delay buffer taken out"
      break
    }
    if {$gap <= $balance_tolerance} {
      break
    }
    set net [[$tap findITerm Y] getNet]
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set last [list [insert_clock_buffer $net $loads $clock_delay_buffer [$tap getName]_delay_$round \
      [$tap getLocation]] $gap]
  }
}

foreach entry $partition_pins {
  lassign $entry clock iterm port_net
  set pin [[$iterm getMTerm] getName]
  set pin_name [partition_instance]/$pin
  $iterm connect $port_net
  set location [pin_center $iterm]
  set root [insert_clock_buffer $port_net [list $iterm] $clock_root_buffer partition_${clock}_root $location]
  set insertion {}
  foreach corner $repair_corners {
    dict set insertion $corner [view_insertion $corner $pin]
  }

  balance_partition_branch $clock $iterm $port_net $root $location [dict get $port_homes $clock] \
    [lindex $repair_corners 0] $balance_rounds $balance_tolerance $clock_delay_buffer "" 1
  estimate_parasitics -placement
  foreach corner $repair_corners {
    puts [format "clock: %s at %s, view insertion %.1f ps, registers here %.1f ps after the partition's mean" \
      $pin_name $corner [dict get $insertion $corner] [balance_gap $clock $pin_name [dict get $insertion $corner] $corner]]
  }
}
detailed_placement
estimate_parasitics -placement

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

# TIMING REPAIR
unset_dont_use $fast_vt
repair_timing -setup -setup_margin $setup_margin
hold_repair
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
