source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/floorplan_util.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/layout.tcl
load_stage place
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $fast_vt]

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]

# CLOCK DOMAINS
# A scan flop that no clock port reaches stops the stage, since it would be
# left out of every chain.
proc scan_flops_of {port} {
  set flops {}
  foreach net [clock_nets $port] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      }
    }
  }
  return $flops
}

set domains {}
set placed_flops 0
foreach {clock count} $scan_chains {
  dict set domains $clock [scan_flops_of $clock]
  incr placed_flops [llength [dict get $domains $clock]]
}
set all_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_flops
  }
}
if {$placed_flops != $all_flops} {
  error "stitch: $all_flops scan flops, of which the clocks [dict keys $domains] reach $placed_flops"
}

# CHAIN ORDER
# The flops of a clock are cut by x into strips of equal count, one chain a
# strip. Each chain runs north up the west half of its strip and back south
# down the east half, so both of its ends lie near the south edge, where the
# scan pins are.
proc flop_location {inst} {
  return [list $inst {*}[$inst getLocation]]
}

proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] {lindex $entry 0}]
}

# CHAIN TAIL
# scan_out shows the last flop of its chain, so each chain ends on a register
# that reset clears (names from scan_chain_tails), and scan_out is known once
# reset has acted. The candidate nearest the end moves there.
proc is_tail {inst} {
  foreach pattern $::scan_chain_tails {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A strip without such a register borrows the nearest one from a strip that
# has several.
proc lend_tails {strips} {
  for {set index 0} {$index < [llength $strips]} {incr index} {
    set strip [lindex $strips $index]
    if {[llength [lmap inst $strip {expr {[is_tail $inst] ? $inst : [continue]}}]] > 0} {
      continue
    }
    lassign [[lindex $strip end] getLocation] end_x end_y
    set best {}
    for {set other 0} {$other < [llength $strips]} {incr other} {
      set tails [lmap inst [lindex $strips $other] {expr {[is_tail $inst] ? $inst : [continue]}}]
      if {[llength $tails] < 2} {
        continue
      }
      foreach inst $tails {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $other $inst]
        }
      }
    }
    if {$best eq ""} {
      error "stitch: no register that reset clears ($::scan_chain_tails) to end a chain of [llength $strip] flops"
    }
    lassign $best distance other inst
    set donor [lindex $strips $other]
    set position [lsearch -exact $donor $inst]
    lset strips $other [lreplace $donor $position $position]
    lset strips $index [concat $strip [list $inst]]
  }
  return $strips
}

proc end_on_reset_register {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[is_tail [lindex $chain $index]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "stitch: no register that reset clears ($::scan_chain_tails) in a chain of [llength $chain] flops"
}

proc pin_x {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set chains {}
set first_port 0
foreach {clock count} $scan_chains {
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains $clock] {flop_location $inst}]]
  set strips {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set begin [expr {$strip * [llength $flops] / $count}]
    set end [expr {($strip + 1) * [llength $flops] / $count - 1}]
    lappend strips [strip_order [lrange $flops $begin $end]]
  }
  set strips [lmap strip [lend_tails $strips] {end_on_reset_register $strip}]

  # Strips from west to east take the ports of their clock from west to east.
  set ports {}
  for {set port $first_port} {$port < $first_port + $count} {incr port} {
    lappend ports [list $port [expr {[pin_x "scan_in\[$port\]"] + [pin_x "scan_out\[$port\]"]}]]
  }
  foreach strip $strips entry [lsort -integer -index 1 $ports] {
    set chain [lindex $entry 0]
    if {[llength $strip] > $scan_chain_limit} {
      error "stitch: chain $chain on $clock has [llength $strip] flops, over $scan_chain_limit"
    }
    dict set chains $chain [list $clock $strip]
  }
  incr first_port $count
}

# STITCHING
# SI of every flop takes the QN of the one before it. A buffer at each scan
# pin drives the port, so that neither the port nor the first flop sees the
# other's wire.
proc near_pin {inst pin_name} {
  set box [[[ord::get_db_block] findBTerm $pin_name] getBBox]
  lassign [core_box] x0 y0 x1 y1
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, round($x0 * $units)), round(($x1 - 2) * $units))}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, round($y0 * $units)), round(($y1 - 1) * $units))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A scan_out pin is tied low in the RTL. Its tie cell goes, unless the tie
# has other loads, and then the port moves to a net of its own.
proc free_port_net {chain} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {![string match TIE* [[$inst getMaster] getName]]} {
        error "stitch: scan_out\[$chain\] is driven by [$inst getName], not by a tie cell"
      }
      lappend ties $inst
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 1} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    return $net
  }
  set own [odb::dbNet_create $block scan_out_port_$chain]
  $bterm connect $own
  return $own
}

foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  near_pin $in_buffer "scan_in\[$chain\]"
  near_pin $out_buffer "scan_out\[$chain\]"

  [$in_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block scan_in_chain_$chain]
  [$in_buffer findITerm Y] connect $previous
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect [free_port_net $chain]
}

# CHAIN LIST
# SDFH has QN only, so a chain inverts when it holds an odd number of flops.
# Chains that run through the partition take its own list, and the gates
# between its scan pins and the ports here add their own inversions.
proc inverting {master} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI|XNOR)} $master]
}

proc combinational {master} {
  return [regexp {^(BUF|HB|INV|AND|NAND|OR|NOR|AO|OA|XOR|XNOR)} $master]
}

proc partition_scan_out {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::partition} {
      if {[regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        return [list $bit 0]
      }
      return {}
    }
    if {$depth == 0 || ![combinational $master]} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set found [partition_scan_out [$input getNet] [expr {$depth - 1}]]
      if {[llength $found]} {
        lassign $found bit parity
        return [list $bit [expr {$parity ^ [inverting $master]}]]
      }
    }
  }
  return {}
}

proc partition_scan_in {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::partition && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      return $bit
    }
    if {$depth > 0 && [regexp {^(BUF|HB)} $master]} {
      set found [partition_scan_in [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set lines {}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set length [llength $flops]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  lappend lines [format "scan_in\[%d\] scan_out\[%d\] %d %s  # %s" $chain $chain $length $polarity $clock]
}

if {$level ne $partition} {
  set partition_chains {}
  set file [open $build_dir/$partition/scan_chains.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^scan_in\[(\d+)\] scan_out\[\d+\] (\d+) (\S+)\s+#\s*(\S+)} $line -> bit length polarity clock]} {
      dict set partition_chains $bit [list $length $polarity $clock]
    }
  }
  close $file
  for {set port $first_port} {$port < $scan_ports} {incr port} {
    set in_bit [partition_scan_in [[$block findBTerm "scan_in\[$port\]"] getNet] 4]
    set found [partition_scan_out [[$block findBTerm "scan_out\[$port\]"] getNet] 6]
    if {$in_bit eq "" || [llength $found] == 0} {
      error "stitch: scan port $port does not reach a scan pin of the partition"
    }
    lassign $found out_bit parity
    if {$in_bit != $out_bit || ![dict exists $partition_chains $out_bit]} {
      error "stitch: scan_in\[$port\] enters partition chain $in_bit, scan_out\[$port\] leaves chain $out_bit"
    }
    lassign [dict get $partition_chains $out_bit] length polarity clock
    if {$parity} {
      set polarity [expr {$polarity eq "inverting" ? "non-inverting" : "inverting"}]
    }
    lappend lines [format "scan_in\[%d\] scan_out\[%d\] %d %s  # %s, partition chain %d" \
      $port $port $length $polarity $clock $out_bit]
  }
}

set file [open $level_dir/scan_chains.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# REPAIR AND LEGALIZATION
# The chain ends can be far from their pins, so their wires are buffered
# before the flops and port buffers are legalized.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
report_stage stitch
save_stage stitch
