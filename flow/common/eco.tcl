source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/floorplan_util.tcl
source $flow_dir/common/layout.tcl
set started [clock seconds]

# A second pass starts from the first one's database and extraction, so the
# misses left by the cells that the first pass added are judged as routed.
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
load_layout $source $repair_corners
set ::clock_tree_built 1

# REFERENCE REGISTER
# The constraints time each port from the register nearest the mean clock
# arrival (at_mean_arrival), chosen when they are read, as sign-off chooses
# it on its extraction. Read before the extraction, without wire parasitics,
# they chose u_stripe_arbiter.rd_data[131] in the twelfth pass, whose clock
# arrives 25 ps after the mean at FF on the extraction: the stage then read
# the partition's input hold 25 ps better than sign-off (-7.2 ps against
# -30.5 at cfg_data[3], and removal at sw_rst_n -3.0 against -26.4), and
# left both. So the extraction is read first, and again after the
# constraints, whose set_load is timed only once the extraction is read
# again. Read so, the same database chose a register 0.1 ps from the mean
# and gave -29.4 and -25.3 ps.
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/$source.spef
}
# The swaps are judged in the functional mode, as sign-off times it, with
# scan_en held low; the flow's constraints leave scan_en free, so that hold
# below is judged on the shift paths as well. Repair keeps them as they are.
read_constraints
if {!$eco_repair} {
  set_case_analysis 0 [get_ports scan_en]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use [concat $dont_use $fast_vt]
foreach corner $repair_corners {
  read_spef -corner $corner $level_dir/$source.spef
}
report_layout ${stage}_initial $repair_corners $started

# KEPT GUIDES
# A level may keep the route stage's global-route guides of every net that
# no change touches (eco_keep_guides): the global router then routes only
# the changed nets, and the detailed router routes every net whose wires
# were taken out along its old guide. A route of every net on fresh guides
# drew some long nets twice as long as the route stage had them (seventh and
# eighth passes: a write-lane net of 125 um from 33.7 fF of wire and 252 ps
# of slew at the route stage to 60.4 fF and 944 ps). The incremental route
# starts before any change, so that it sees every net that one touches.
set keep_guides [expr {[info exists eco_keep_guides] && $eco_keep_guides}]
if {$keep_guides} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# PARTITION CLOCK BALANCE
# A level that holds a hardened partition balances its registers against the
# partition's mean clock arrival once more, here on the extraction. The tree
# stage balances on placement parasitics, which in the fifth pass's first
# top route read the top's register tree 52 ps slower than its extraction,
# and flat timing put the partition's registers 48 ps after the top's.
set balance_buffers {}
if {[info exists eco_partition_balance] && $eco_partition_balance} {
  source $flow_dir/$level/clock_balance.tcl
  set block [ord::get_db_block]
  set partition_inst [$block findInst [partition_instance]]
  foreach clock [clock_ports] {
    set iterm [$partition_inst findITerm $clock]
    set root [$block findInst partition_${clock}_root]
    if {$iterm eq "NULL" || $root eq "NULL"} {
      error "eco: no partition branch for $clock"
    }
    set port_net [[$block findBTerm $clock] getNet]
    set home ""
    foreach load [$port_net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $root} {
        set home [[$load getInst] getLocation]
        break
      }
    }
    if {$home eq ""} {
      error "eco: $clock has no register tree below its port"
    }
    lappend balance_buffers {*}[balance_partition_branch $clock $iterm $port_net $root [pin_center $iterm] $home \
      [lindex $repair_corners 0] $balance_rounds $balance_tolerance $clock_delay_buffer ${stage}_ 0]
  }
  puts "eco: [llength $balance_buffers] clock delay buffers to balance the partition"
}

# LATE CLOCKS
# The tree stage judges its leaves on placement parasitics. In the seventh
# pass the leaf of mirror ports 0 and 1's valid registers, fed over 140 um of
# wire from its branch, read 41 ps earlier so at FF than on the extraction,
# and clocked them 51 ps after the port registers' mean at FF against the
# 47.15 ps port skew limit; a leaf of four status counters was as late. A
# register whose clock arrives more than eco_late_clock_limit after the mean
# of the registers' clocks at some corner has the buffers from its leaf up
# swapped to their SLVT twins, one level a round, for eco_late_clock_levels
# levels. A swap keeps every wire and the extraction, so the setup swaps and
# the hold below are judged with the new clocks.
proc swap_late_clocks {limit levels} {
  set swapped {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    for {set level 0} {$level < $levels} {incr level} {
      lassign [::clock_arrival::measure $name] - pins means
      if {![dict size $means]} {
        break
      }
      set buffers {}
      dict for {pin corners} $pins {
        set late 0
        dict for {corner time} $corners {
          set gap [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
          if {$gap > $limit} {
            set late 1
          }
        }
        if {!$late} {
          continue
        }
        # Up the tree from the register's clock pin, level + 1 buffers.
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set up 0} {$up <= $level} {incr up} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            break
          }
          if {$up == $level} {
            dict set buffers [$inst getName] $inst
          }
          set net [[$inst findITerm A] getNet]
        }
      }
      set count 0
      dict for {buffer inst} $buffers {
        set master [[$inst getMaster] getName]
        set fast [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} $master]
        if {$fast ne $master && [get_lib_cells -quiet */$fast] ne ""} {
          replace_cell [get_cells $buffer] $fast
          lappend swapped $buffer
          incr count
        }
      }
      puts "eco: $name, level $level above the late registers, $count clock buffers to SLVT"
      if {$count == 0} {
        break
      }
    }
  }
  return $swapped
}
set late_clocks {}
if {[info exists eco_late_clock_limit]} {
  set late_clocks [swap_late_clocks $eco_late_clock_limit $eco_late_clock_levels]
}

# VT SWAP
# An SLVT cell has its LVT twin's footprint and pins, so a swap leaves every
# wire, and the extraction, as it is. Each round swaps the cells whose output
# lies on a path that misses setup, unless a pin of theirs keeps less hold
# slack than the margin.
proc hold_ok {inst margin} {
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $margin} {
      return 0
    }
  }
  return 1
}

# A level may swap cells on paths within eco_swap_setup_margin (ps) of
# missing setup as well, so that a later route's small changes stay met.
set swapped 0
set swap_setup_margin [expr {[info exists eco_swap_setup_margin] ? $eco_swap_setup_margin : 0}]
if {$eco_vt_swap} {
  set candidates {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    set fast [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
    if {[get_lib_cells -quiet */$fast] ne ""} {
      lappend candidates [list $inst $fast]
    }
  }
  for {set round 0} {$round < $eco_swap_rounds} {incr round} {
    set count 0
    set rest {}
    foreach entry $candidates {
      lassign $entry inst fast
      set slack [get_property [lindex [get_pins -of_objects $inst -filter "direction == output"] 0] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $swap_setup_margin && [hold_ok $inst $eco_swap_hold_margin]} {
        replace_cell $inst $fast
        incr count
      } else {
        lappend rest $entry
      }
    }
    set candidates $rest
    incr swapped $count
    puts [format "eco: round %d, %d cells to SLVT, setup %.1f ps" $round $count \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$count == 0} {
      break
    }
  }
}
puts "eco: $swapped cells swapped to SLVT"

# SLEW SWAPS
# A level may swap the drivers of nets whose loads exceed the slew limit to
# their SLVT twins (eco_slew_swap), which needs no routing: a second pass
# cannot route repeaters among the wires that it reads back, and the first
# pass's route of every net lengthens some nets again (seventh pass: 56 pins
# over 320 ps at SS after it, none of their nets over 220 ps at the route
# stage). A driver keeps its Vt while a load of its net has less hold slack
# than eco_slew_hold_guard.
set slew_swapped 0
if {[info exists eco_slew_swap] && $eco_slew_swap} {
  if {[info exists eco_slew_limit]} {
    set_max_transition $eco_slew_limit [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # A driver's own pin over the limit (the top's twelfth pass left
    # _14724_/Y at 324.5 ps against 320 so) stands for its net as a load does.
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ni {input output}} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    set fast [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
    if {$fast eq $master || [get_lib_cells -quiet */$fast] eq ""} {
      continue
    }
    set safe 1
    foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slack [get_property $load slack_min]
      if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $eco_slew_hold_guard} {
        set safe 0
      }
    }
    if {$safe} {
      dict set drivers [$inst getName] $fast
    }
  }
  dict for {name fast} $drivers {
    replace_cell [get_cells $name] $fast
    incr slew_swapped
  }
}
puts "eco: $slew_swapped drivers of slow nets swapped to SLVT"

# SLOW LEAVES
# A leaf buffer whose registers see more clock slew on the extraction than
# eco_clock_slew_limit is moved to the middle of its registers, so that the
# long wire lies before it (in the sixth pass a leaf buffer 22 um west of a
# column of eight write-lane registers 48 um tall gave two of them 62.6 ps
# at TT against 60). They are found before any cell changes.
set slow_leaves {}
set split_leaves {}
if {[info exists eco_clock_slew_limit]} {
  foreach port [clock_ports] {
    foreach net [clock_nets $port] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set sinks [flop_sinks $net]
      if {[llength $sinks] == 0} {
        continue
      }
      set worst 0
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $eco_clock_slew_limit} {
        continue
      }
      # Registers farther than eco_leaf_split_distance from the leaf get a
      # leaf of their own, beside them and fed from the leaf's own input
      # net (in the seventh pass three write-lane input registers 50 um
      # north of their leaf saw 129 ps of clock slew at TT; the leaf also
      # drives a dummy load, so it was not moved).
      if {[info exists eco_leaf_split_distance]} {
        lassign [pin_center $driver] driver_x driver_y
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set far {}
        foreach sink $sinks {
          lassign [pin_center $sink] sink_x sink_y
          if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) > $eco_leaf_split_distance * $units} {
            lappend far $sink
          }
        }
        if {[llength $far]} {
          lappend split_leaves [list [$driver getInst] $far]
          puts [format "eco: leaf %s drives %d registers at up to %.1f ps of clock slew, %d of them far" \
            [[$driver getInst] getName] [llength $sinks] $worst [llength $far]]
          continue
        }
      }
      if {[llength $sinks] != [llength [$net getITerms]] - 1} {
        continue
      }
      if {1} {
        lappend slow_leaves [$driver getInst]
        puts [format "eco: leaf %s drives %d registers at up to %.1f ps of clock slew" \
          [[$driver getInst] getName] [llength $sinks] $worst]
      }
    }
  }
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
foreach buffer $balance_buffers {
  dict unset before [$buffer getName]
}

# PORT REGISTER CLOCKS
# Port budgets count from the registers' mean clock arrival, and sign-off
# holds every register on a port path within 5% of the period of that mean
# at each corner ('port skew'). In the twelfth pass mirror port 0's valid
# registers hung on a leaf behind two wire repeaters of their branch and
# were clocked 78.1 ps after the mean at SS, and scan-chain heads beside the
# scan_in pins some 55 ps after it: the tree, balanced on placement
# parasitics, clocked its ungated leaves along the south edge 60 ps after
# the mean on the extraction, and every ungated leaf near them as late.
# A level may set eco_port_clock_limit (ps): the port registers of one leaf
# that are clocked later than that after the mean at some corner get a new
# leaf buffer of the leaf's type beside them, fed from the net two or more
# levels up the tree (up to eco_port_tap_levels), at the level whose
# arrival plus the old leaf stage's delay comes nearest the mean. A
# register moves only if its setup slack covers the earlier clock with
# eco_hold_setup_guard to spare. The new buffer, the old leaf and the
# tapped net's driver count as changed, so their nets are routed again.
# The hold chains below are then chosen with the new clocks.
proc port_registers {} {
  set registers {}
  set inputs [get_ports -filter "direction == input"]
  set outputs [get_ports -filter "direction == output"]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 1e9] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 1e9] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return $registers
}

# The worst setup slack at a register's inputs, in ps.
proc worst_input_setup {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The timing pin of a database pin.
proc timing_pin {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no timing pin for [$iterm getName]"
  }
  return $pin
}

# {corner ps} of a clock pin's arrival, midway between early and late.
proc clock_pin_arrival {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    error "eco: no arrival of $clock at [get_full_name $pin]"
  }
  return [dict map {corner time} [dict get $found $clock] {sta::time_sta_ui $time}]
}

# A trial leaf buffer for the given registers, fed from the net, and the
# worst distance of their clocks from the mean at any corner, in ps; the
# trial is taken out again unless kept. New nets have no parasitics yet, so
# the trial reads the wires of the tap and the new leaf as nothing.
proc port_clock_trial {name means master net pins keep index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${::stage}_port_clk_$index]
  set output [odb::dbNet_create $block ${::stage}_port_clk_${index}_net]
  $output setSigType CLOCK
  set old {}
  set x 0
  set y 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend old [$iterm getNet]
    lassign [pin_center $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  sta::worst_slack_cmd max
  set worst 0
  set shift 0
  foreach pin $pins {
    dict for {corner time} [clock_pin_arrival $pin $name] {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]))}]
    }
  }
  if {!$keep} {
    foreach pin $pins old_net $old {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $old_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  return $worst
}

proc tap_port_clocks {limit levels guard} {
  set block [ord::get_db_block]
  set changed {}
  set registers [port_registers]
  set count 0
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [::clock_arrival::measure $name] - pins means
    if {![dict size $means]} {
      continue
    }
    set means [dict map {corner time} $means {sta::time_sta_ui $time}]
    # Late port registers, by leaf net, if their setup slack covers their
    # lateness with the guard to spare.
    set late {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      if {![dict exists $registers [$inst getName]]} {
        continue
      }
      set gap -1e9
      dict for {corner time} $corners {
        set gap [expr {max($gap, [sta::time_sta_ui $time] - [dict get $means $corner])}]
      }
      if {$gap <= $limit} {
        continue
      }
      # A register that a leaf split moves keeps to that.
      if {[dict exists $::split_sinks [$iterm getName]]} {
        continue
      }
      set slack [worst_input_setup [get_cells -of_objects $pin]]
      if {$slack < $gap + $guard} {
        puts [format "eco: port register %s at %+.1f ps from the %s mean keeps its leaf: %.1f ps of setup" \
          [$inst getName] $gap $name $slack]
        continue
      }
      dict lappend late [[$iterm getNet] getName] [list $pin $gap]
    }
    dict for {net_name entries} $late {
      set leaf_net [$block findNet $net_name]
      set leaf_driver [$leaf_net getFirstOutput]
      if {$leaf_driver eq "NULL" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
        puts "eco: $net_name has late port registers but no leaf buffer"
        continue
      }
      set leaf [$leaf_driver getInst]
      set pins [lmap entry $entries {lindex $entry 0}]
      # Level 0 feeds the new leaf from the old leaf's input, level n from
      # the input of the buffer n levels above the leaf.
      set taps {}
      set stage $leaf
      for {set level 0} {$level <= $levels} {incr level} {
        set net [[$stage findITerm A] getNet]
        lappend taps [list $level $net $stage]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set stage [$driver getInst]
      }
      set best ""
      set best_worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
      foreach tap $taps {
        lassign $tap level net stage
        set worst [port_clock_trial $name $means [$leaf getMaster] $net $pins 0 $count]
        puts [format "eco: leaf %s, %d port registers, tap %d levels up: %.1f ps from the %s mean" \
          [$leaf getName] [llength $pins] $level $worst $name]
        if {$worst < $best_worst} {
          set best $tap
          set best_worst $worst
        }
      }
      if {$best eq "" || $best_worst > $limit} {
        puts [format "eco: leaf %s keeps its %d late port registers" [$leaf getName] [llength $pins]]
        continue
      }
      lassign $best level net stage
      port_clock_trial $name $means [$leaf getMaster] $net $pins 1 $count
      puts [format "eco: leaf %s, %d port registers fed from %d levels up (%.1f ps from the mean)" \
        [$leaf getName] [llength $pins] $level $best_worst]
      lappend changed $leaf $stage
      incr count
    }
  }
  puts "eco: $count port register leaves fed from higher up the tree"
  return [list $count $changed]
}
set port_clock_taps 0
set split_sinks {}
foreach entry $split_leaves {
  foreach sink [lindex $entry 1] {
    dict set split_sinks [$sink getName] 1
  }
}
if {[info exists eco_port_clock_limit]} {
  lassign [tap_port_clocks $eco_port_clock_limit $eco_port_tap_levels $eco_hold_setup_guard] port_clock_taps tapped
  foreach inst $tapped {
    dict unset before [$inst getName]
  }
}

# EARLY PORT CLOCKS
# In the fourteenth pass 72 port registers were clocked more than 47.15 ps
# before the registers' mean at SS (the configuration request registers and
# lane 0 and 1's valid and end registers, down to -60.9 ps), all under two
# level-3 buffers of the register tree whose 270 and 240 registers read
# -55.9 and -45.3 ps from the mean on average, and mirror port 1's valid
# registers on a leaf of their own (-60.0 ps). A level may set
# eco_port_early_limit (ps): a port register clocked earlier than that
# before the mean at some corner gets a buffer ahead of the highest buffer
# above it, up to eco_port_early_levels levels, all of whose registers are
# clocked at least eco_port_early_floor before the mean at every corner, so
# that the whole early branch moves together. Of the masters in
# eco_port_delay_masters, from the least delay up, the first that brings the
# branch's port registers within eco_port_early_target of the mean is kept
# (or else the nearest), while no register of the branch comes later than
# the limit after the mean and the setup slack at the branch's register
# outputs keeps eco_hold_setup_guard. The new buffer sits beside
# the one it feeds, so its own net is short; the net that fed that buffer
# is routed again, and the hold chains below are chosen with the new clocks.
proc driver_chain {iterm levels} {
  set chain {}
  set net [$iterm getNet]
  for {set level 0} {$level <= $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $chain
}

# The worst setup slack at an instance's outputs, in ps.
proc worst_output_setup {sta_inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A trial buffer of the given master ahead of the branch buffer; returns
# {worst port distance, latest register, worst output setup}, in ps. The
# trial is taken out again unless kept.
proc early_branch_trial {clock means master branch sinks ports keep index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master ${::stage}_port_delay_$index]
  set input [$branch findITerm A]
  set feed [$input getNet]
  set net [odb::dbNet_create $block ${::stage}_port_delay_${index}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$branch getLocation]
  $buffer setPlacementStatus PLACED
  sta::worst_slack_cmd max
  set port_worst 0
  set latest -1e9
  set setup 1e9
  foreach pin $sinks {
    dict for {corner time} [clock_pin_arrival $pin $clock] {
      set distance [expr {$time - [dict get $means $corner]}]
      set latest [expr {max($latest, $distance)}]
      if {[dict exists $ports $pin]} {
        set port_worst [expr {max($port_worst, abs($distance))}]
      }
    }
    set setup [expr {min($setup, [worst_output_setup [get_cells -of_objects $pin]])}]
  }
  if {!$keep} {
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    sta::worst_slack_cmd max
  }
  return [list $port_worst $latest $setup]
}

proc delay_early_port_clocks {limit target floor levels masters guard} {
  set registers [port_registers]
  set count 0
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    lassign [::clock_arrival::measure $name] - pins means
    if {![dict size $means]} {
      continue
    }
    set means [dict map {corner time} $means {sta::time_sta_ui $time}]
    # Each register's distance from the mean at its earliest and latest
    # corner, and the buffers above it.
    set under {}
    set latest {}
    set lows {}
    set chains {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set high -1e9
      set low 1e9
      dict for {corner time} $corners {
        set distance [expr {[sta::time_sta_ui $time] - [dict get $means $corner]}]
        set high [expr {max($high, $distance)}]
        set low [expr {min($low, $distance)}]
      }
      dict set latest $pin $high
      dict set chains $pin [set chain [driver_chain $iterm $levels]]
      foreach inst $chain {
        dict lappend under [$inst getName] $pin
      }
      dict set lows $pin $low
    }
    # The highest buffer above each early port register whose registers are
    # all early by the floor.
    set branches {}
    dict for {pin chain} $chains {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {![dict exists $registers [$inst getName]] || [dict get $lows $pin] >= -$limit} {
        continue
      }
      set chosen ""
      foreach buffer $chain {
        set high [tcl::mathfunc::max {*}[lmap sink [dict get $under [$buffer getName]] {dict get $latest $sink}]]
        if {$high > -$floor} {
          break
        }
        set chosen $buffer
      }
      if {$chosen eq ""} {
        puts [format "eco: port register %s at %+.1f ps from the %s mean has no early branch" \
          [$inst getName] [dict get $lows $pin] $name]
        continue
      }
      dict set branches [$chosen getName] $chosen
    }
    # A branch inside another one goes with it.
    foreach branch_name [dict keys $branches] {
      foreach sink [dict get $under $branch_name] {
        foreach inst [dict get $chains $sink] {
          if {[$inst getName] ne $branch_name && [dict exists $branches [$inst getName]] &&
              [lsearch -exact [dict get $chains $sink] [dict get $branches $branch_name]] <
              [lsearch -exact [dict get $chains $sink] $inst]} {
            dict unset branches $branch_name
            break
          }
        }
        if {![dict exists $branches $branch_name]} {
          break
        }
      }
    }
    dict for {branch_name branch} $branches {
      set sinks [dict get $under $branch_name]
      set ports {}
      set before_worst 0
      foreach sink $sinks {
        if {[dict exists $registers [[[sta::sta_to_db_pin $sink] getInst] getName]]} {
          dict set ports $sink 1
          set before_worst [expr {max($before_worst, -[dict get $lows $sink])}]
        }
      }
      # The masters are listed from the least delay to the most; the first
      # that brings the port registers within the target is kept, since
      # every picosecond more costs setup after the branch and hold into it.
      set best ""
      set best_worst $before_worst
      foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
          error "eco: no master $master_name"
        }
        lassign [early_branch_trial $name $means $master $branch $sinks $ports 0 $count] worst high setup
        puts [format "eco: branch %s (%d registers, %d on ports, %.1f ps early) behind %s: ports %.1f ps from the %s mean, latest %+.1f ps, output setup %.1f ps" \
          $branch_name [llength $sinks] [dict size $ports] $before_worst $master_name $worst $name $high $setup]
        if {$high > $limit || $setup < $guard} {
          break
        }
        if {$worst < $best_worst} {
          set best $master
          set best_worst $worst
        }
        if {$worst <= $target} {
          break
        }
      }
      if {$best eq ""} {
        puts "eco: branch $branch_name keeps its clock"
        continue
      }
      early_branch_trial $name $means $best $branch $sinks $ports 1 $count
      puts [format "eco: branch %s clocked behind a %s (%.1f ps from the mean, was %.1f)" \
        $branch_name [$best getName] $best_worst $before_worst]
      incr count
    }
  }
  puts "eco: $count early port register branches delayed"
  return $count
}
set port_delays 0
if {[info exists eco_port_early_limit]} {
  set port_delays [delay_early_port_clocks $eco_port_early_limit $eco_port_early_target $eco_port_early_floor $eco_port_early_levels \
    $eco_port_delay_masters $eco_hold_setup_guard]
}

# RAIL HOT SPOTS
# Sign-off's static drop peaks where two clock buffers of the tree draw
# their current into one stretch of rail near a macro's edge, where the rail
# is fed from one side only. A level may list such cells in eco_rail_moves
# as {instance dx dy} (um); each moves by that much, is legalized beside
# that spot and has its nets routed again. A listed cell that is not in the
# database stops the stage, since the list was read from one layout.
set rail_moves 0
if {[info exists eco_rail_moves]} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {name dx dy} $eco_rail_moves {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name, listed in eco_rail_moves, is not in the database"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $units)}] [expr {$y + round($dy * $units)}]
    $inst setPlacementStatus PLACED
    dict unset before $name
    puts [format "eco: %s moved by %.2f, %.2f um off a shared rail" $name $dx $dy]
    incr rail_moves
  }
}

# HOLD BUFFERS
# Hold is judged on the extraction at both corners, with scan_en free, so
# that the shift paths count. Every input that keeps less hold slack than
# the margin gets a chain of delay cells beside it, the fewest whose delay
# at the fast corner covers the miss, where its setup slack covers their
# delay at the slow corner with the guard to spare. A split net loses its
# extracted parasitics, and an estimate then reads the nets that share its
# driver faster, so all chains are chosen in one pass before any goes in.
# A macro's input (5 fF against a register's 0.5) is driven by the heavy
# driver (eco_hold_heavy_driver) at the chain's end, whose delay at that load
# is counted: in the sixth pass an HB1xp67 chosen for 20 ps at the slow
# corner drove bank 1's write data bit 79 in 72 ps, and setup fell from +2.0
# to -97.2 ps there.
proc hold_chain {need cells} {
  set chain {}
  set cost 0
  lassign [lrange $cells end-2 end] largest largest_fast largest_slow
  while {$need > $largest_fast} {
    lappend chain $largest
    set need [expr {$need - $largest_fast}]
    set cost [expr {$cost + $largest_slow}]
  }
  foreach {cell fast slow} $cells {
    if {$fast >= $need} {
      lappend chain $cell
      set cost [expr {$cost + $slow}]
      break
    }
  }
  return [list $chain $cost]
}

# SLEW REPEATERS
# Long nets that global routing sent round the write port reach their far
# registers with up to twice the slew limit, and repair before routing saw
# them only in part. Such a net gets a buffer halfway between its driver and
# its loads, which then drives them. The wire it saves makes the data faster,
# so a load that keeps less hold slack than the guard stays on the driver's
# wire, and a net all of whose loads do keeps its wire whole. Nets are chosen
# on the extraction, ahead of the hold cells.
set slew_nets {}
set slew_skipped 0
set slew_split 0
if {$eco_slew_repeater ne ""} {
  # A level may choose the nets below the limit (eco_slew_limit, in ps),
  # since a route of every net lengthens some of them again.
  if {[info exists eco_slew_limit]} {
    set_max_transition $eco_slew_limit [current_design]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # A driver's own pin over the limit (the top's twelfth pass left
    # _14724_/Y at 324.5 ps against 320 so) stands for its net as a load does.
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ni {input output}} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [dict exists $slew_nets [$net getName]]} {
      continue
    }
    # A load that keeps less hold slack than the guard stays on the driver,
    # and the repeater drives the others: in the eighth pass a write-lane
    # net with two loads 43 um south of its driver at 47 ps of hold at FF
    # and six 25 to 55 um north at 97 to 104 ps kept its whole wire, and
    # its north loads 389.5 ps of slew at SS.
    set held {}
    set safe 0
    foreach load [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slack [get_property $load slack_min]
      if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6 && $slack < $eco_slew_hold_guard} {
        lappend held [sta::sta_to_db_pin $load]
      } else {
        incr safe
      }
    }
    if {$safe == 0} {
      incr slew_skipped
      continue
    }
    dict set slew_nets [$net getName] [list $net $held]
    if {[llength $held]} {
      incr slew_split
      puts [format "eco: net %s keeps %d loads under the hold guard on its driver, its repeater drives %d" \
        [$net getName] [llength $held] $safe]
    }
  }
}

# CHAIN GUIDES
# A delay chain goes in beside the load that it serves, so the net that
# drives it keeps its route. Its new guide from the incremental route can
# take other layers: in the ninth pass's trial H1 an 80 um net from a BUFx3
# to a chain at a bank's write-data pin, mostly M6 at the route stage
# (1.1 kOhm), came back over M2 to M7 (5.0 kOhm) and 345.6 ps of slew at SS
# against 320. A level may keep such a net's old guide (eco_keep_chain_guides),
# joined to each chain's input by a guide on every signal layer over the box
# from the input to the load's old pin, widened by eco_chain_guide_window.
# (Old guides with the new guide's boxes near the chain instead left 81 of
# 2,353 nets with guides that reached no pin, DRT-0218.)
set keep_chain_guides [expr {$keep_guides && [info exists eco_keep_chain_guides] && $eco_keep_chain_guides}]
set chain_guides {}
proc keep_chain_guide {net iterm} {
  set name [$net getName]
  if {![dict exists $::chain_guides $name]} {
    set old {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend old [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    dict set ::chain_guides $name [list $net $old {}]
  }
  set box [$iterm getBBox]
  set entry [dict get $::chain_guides $name]
  lset entry 2 end+1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set ::chain_guides $name $entry
}

proc restore_chain_guides {window} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reach [expr {round($window * [$block getDbUnitsPerMicron])}]
  set layers {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    lappend layers [$tech findLayer $name]
  }
  set restored 0
  dict for {name entry} $::chain_guides {
    lassign $entry net old pins
    # A net that a slew repeater split takes its new guide.
    if {[dict exists $::slew_nets $name]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $old {
      lassign $guide layer via x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested
    }
    # Each chain's input is joined to the old guide by a stack on every
    # signal layer over the box from it to the nearest old load pin.
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match *_hold_* [[$iterm getInst] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      set best ""
      set best_distance 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        set distance [expr {abs(($px0 + $px1) / 2 - $cx) + abs(($py0 + $py1) / 2 - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $pin
          set best_distance $distance
        }
      }
      lassign $best px0 py0 px1 py1
      set x0 [expr {min($px0, [$box xMin]) - $reach}]
      set y0 [expr {min($py0, [$box yMin]) - $reach}]
      set x1 [expr {max($px1, [$box xMax]) + $reach}]
      set y1 [expr {max($py1, [$box yMax]) + $reach}]
      for {set i 0} {$i < [llength $layers]} {incr i} {
        set layer [lindex $layers $i]
        set via [lindex $layers [expr {min($i + 1, [llength $layers] - 1)}]]
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
      }
    }
    incr restored
  }
  puts "eco: $restored nets that drive delay chains keep their old guides"
}

set hold_cells {}
set hold_inserted 0
set hold_skipped 0
set hold_bare 0
if {$eco_hold_rounds > 0} {
  unset_case_analysis [get_ports scan_en]
  for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set count 0
    # Path ends die with the next timing update, so their pins and slacks
    # are taken first.
    # A level may ask more margin of register inputs than of macro pins
    # (eco_hold_register_margin), for the shift that a route of every net
    # gives their clocks.
    set register_margin $eco_hold_margin
    if {[info exists eco_hold_register_margin]} {
      set register_margin $eco_hold_register_margin
    }
    set misses {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {max($eco_hold_margin, $register_margin)}]] {
      set pin [get_property $end endpoint]
      if {![get_property $pin is_port]} {
        dict set misses [get_full_name $pin] [list $pin [get_property $end slack]]
      }
    }
    dict for {name entry} $misses {
      lassign $entry pin slack
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: no pin $name in the database"
      }
      set heavy 0
      set margin $register_margin
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set margin $eco_hold_margin
        set heavy [info exists eco_hold_heavy_driver]
      }
      set miss [expr {$margin - $slack}]
      if {$miss <= 0} {
        continue
      }
      if {$heavy} {
        lassign $eco_hold_heavy_driver driver driver_fast driver_slow
        set chain {}
        set cost $driver_slow
        if {$miss > $driver_fast} {
          lassign [hold_chain [expr {$miss - $driver_fast}] $eco_hold_cells] chain cost
          set cost [expr {$cost + $driver_slow}]
        }
        lappend chain $driver
      } else {
        lassign [hold_chain $miss $eco_hold_cells] chain cost
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF" || abs($setup) > 1e6} {
        set setup 1e6
      }
      if {$setup < $cost + $eco_hold_setup_guard} {
        # A chain for the miss alone, without the margin, where its setup
        # allows that one and not the other (in the seventh pass three
        # mirror-port valid registers missed hold by up to 18.9 ps from
        # their ready inputs and were left, since a chain for the miss and
        # the 10 ps margin cost more than their 66 to 90 ps of setup less
        # the guard).
        set bare [expr {-$slack}]
        set chain {}
        set cost 1e6
        if {$bare > 0 && [info exists eco_hold_bare_fallback] && $eco_hold_bare_fallback} {
          if {$heavy} {
            set cost $driver_slow
            if {$bare > $driver_fast} {
              lassign [hold_chain [expr {$bare - $driver_fast}] $eco_hold_cells] chain cost
              set cost [expr {$cost + $driver_slow}]
            }
            lappend chain $driver
          } else {
            lassign [hold_chain $bare $eco_hold_cells] chain cost
          }
        }
        if {$setup < $cost + $eco_hold_setup_guard} {
          incr hold_skipped
          continue
        }
        incr hold_bare
      }
      if {$keep_chain_guides && [llength $chain]} {
        keep_chain_guide [$iterm getNet] $iterm
      }
      foreach cell $chain {
        set net [$iterm getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${stage}_hold_${round}_$count]
        set output [odb::dbNet_create $block ${stage}_hold_${round}_${count}_net]
        $iterm disconnect
        $iterm connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}[pin_center $iterm]
        $buffer setPlacementStatus PLACED
        incr count
      }
    }
    incr hold_inserted $count
    puts [format "eco: hold round %d, %d delay cells, %d inputs left for their setup" \
      $round $count $hold_skipped]
    if {$count == 0} {
      break
    }
    set hold_skipped 0
  }
  set_case_analysis 0 [get_ports scan_en]
}
puts "eco: $hold_inserted hold delay cells, $hold_bare inputs with a chain for the miss alone"

set repeaters 0
dict for {name entry} $slew_nets {
  lassign $entry net held
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  # The loads are read now, so that a delay cell put in above takes its
  # input's place.
  set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] && [lsearch -exact $held $load] < 0 ? $load : [continue]}}]
  # A held load that got delay cells above leaves the net whole, so that
  # its chain stays on the driver.
  set chained 0
  foreach load $held {
    if {[$load getNet] ne $net} {
      set chained 1
    }
  }
  if {$chained || [llength $loads] == 0} {
    incr slew_skipped
    continue
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [pin_center $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  lassign [pin_center $driver] driver_x driver_y
  set location [list [expr {($driver_x + $x / [llength $loads]) / 2}] [expr {($driver_y + $y / [llength $loads]) / 2}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_slew_repeater] ${stage}_slew_$repeaters]
  set output [odb::dbNet_create $block ${stage}_slew_${repeaters}_net]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr repeaters
}
puts "eco: $repeaters slew repeaters, $slew_split of them for part of their loads, $slew_skipped nets left for their loads' hold"

if {!$eco_repair && $hold_inserted == 0 && $repeaters == 0 && [llength $balance_buffers] == 0 && $port_clock_taps == 0 && $port_delays == 0 && $rail_moves == 0 &&
    [llength $slow_leaves] == 0 && [llength $split_leaves] == 0} {
  save_stage $stage
  extract_routed_parasitics $level_dir/$stage.spef $repair_corners
  report_layout $stage $repair_corners $started [list swapped_to_slvt $swapped hold_cells 0 \
    macro_clock_delays 0 changed_cells 0]
  exit
}

remove_fillers

# MACRO CLOCKS
# The delays are judged on the extraction, so nothing is estimated between
# rounds.
set delayed 0
set relocated 0
if {$eco_repair} {
  set delayed [delay_macro_clocks $eco_macro_rounds 0 $eco_macro_margin $macro_clock_buffer eco_clock 0]

  # LEAF CLOCK BUFFERS
  set moved [move_leaf_buffers $eco_leaf_distance]
  foreach inst $moved {
    dict unset before [$inst getName]
  }
  set relocated [llength $moved]
}
foreach inst $slow_leaves {
  set x 0
  set y 0
  set sinks [flop_sinks [[$inst findITerm Y] getNet]]
  foreach sink $sinks {
    lassign [pin_center $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  $inst setPlacementStatus PLACED
  dict unset before [$inst getName]
  incr relocated
}

set split 0
foreach entry $split_leaves {
  lassign $entry leaf far
  set x 0
  set y 0
  foreach sink $far {
    lassign [pin_center $sink] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] ${stage}_split_$split]
  set output [odb::dbNet_create $block ${stage}_split_${split}_net]
  $output setSigType CLOCK
  foreach sink $far {
    $sink disconnect
    $sink connect $output
  }
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  # The leaf counts as changed, so that its net, which no longer reaches
  # the far registers, is routed again with the tree's other wires kept.
  dict unset before [$leaf getName]
  incr split
}
puts "eco: $split leaves split for their far registers"

# Only new, moved and resized cells move, and every net of theirs is routed
# again. They are legalized before the global router sees their pins.
proc legalize_changed {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![is_macro $inst] &&
        ![string match TAPCELL* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  return $changed
}

# REPAIR
# The clock delays and moves above are judged on the extraction. Repair
# must estimate the nets that it changes and cannot mix them with extracted
# ones, so it times on placement parasitics. Slew and load are repaired
# first: wires of the clock-gate copies' enables and of a few long data nets
# are longer after routing than the global route had them.
if {$eco_repair} {
  legalize_changed $before
  estimate_parasitics -placement
  unset_dont_use $fast_vt
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
set changed [legalize_changed $before]

# NEIGHBOURS
# A new cell that abuts a routed one can take the access points that the
# routed cell's wires use, and the router then stops on that pin (DRT-1231;
# in the fifth pass on scan-enable and scan-in pins beside new delay cells,
# one or two pins an attempt). The nets of the cells that lie beside a
# changed cell in its row, within eco_neighbour_reach, are routed again too.
proc neighbours {changed reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bin [expr {2 * $units}]
  set bins {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      set box [$inst getBBox]
      dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
    }
  }
  set margin [expr {round($reach * $units)}]
  set found {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin - 1}]} {$by <= [$box yMax] / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set other_box [$other getBBox]
          if {$other ne $inst && [$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 &&
              [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            dict set found [$other getName] $other
          }
        }
      }
    }
  }
  return [dict values $found]
}

set beside {}
if {[info exists eco_neighbour_reach] && [llength $changed]} {
  set beside [neighbours $changed $eco_neighbour_reach]
}
# A neighbour's clock net keeps its wires, so the tree stays as extracted.
set unique {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set unique [$net getName] $net
    }
  }
}
foreach inst $beside {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set unique [$net getName] $net
    }
  }
}
set nets [dict values $unique]
# A level may route every net again instead (eco_full_reroute), so that the
# router computes every pin's access afresh; a second pass sets its own
# choice (eco2_full_reroute), since it changes far fewer cells.
set full_reroute [expr {[info exists eco_full_reroute] && $eco_full_reroute}]
if {$stage eq "eco2" && [info exists eco2_full_reroute]} {
  set full_reroute $eco2_full_reroute
}
if {$full_reroute && [llength $changed]} {
  set nets [lmap net [[ord::get_db_block] getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  # A level may keep the tree's wires through such a route
  # (eco_keep_clock_wires): in the sixth pass the route of every net moved
  # the clocks of the write port's bank 2 registers by up to 30 ps, and hold
  # there from +10 to -12 ps.
  if {[info exists eco_keep_clock_wires] && $eco_keep_clock_wires} {
    set nets [lmap net $nets {expr {[$net getSigType] eq "CLOCK" && [dict exists $unique [$net getName]] == 0 ? [continue] : $net}}]
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [llength $beside] cells beside them, [llength $nets] nets routed again"
# Every net is routed globally again for its guide. An incremental route
# stops on nets whose guides no longer reach their pins after the route
# stage (GRT-0703). The top's bands hold more wire than their global-route
# cells allow, so the route can end with overflow there (GRT-0116), which
# the detailed router then clears around the wires that stay.
# A level may cap the incremental route's congestion iterations and hand
# what overflow is left to the detailed router (eco_groute_iterations): in
# the thirteenth pass the partition's first pass, with 2,841 delay cells
# (498 more than the twelfth pass's, most of them at the configuration
# inputs and scan heads whose hold the corrected reference shows), spent
# over an hour in the incremental route's maze routing without ending; with
# ten iterations it ended in 39 s with congestion left.
if {$keep_guides} {
  puts "eco: incremental global route from [clock format [clock seconds] -format %T]"
  if {[info exists eco_groute_iterations]} {
    global_route -end_incremental -congestion_iterations $eco_groute_iterations -allow_congestion
  } else {
    global_route -end_incremental
  }
  puts "eco: incremental global route until [clock format [clock seconds] -format %T]"
  if {$keep_chain_guides} {
    restore_chain_guides $eco_chain_guide_window
  }
} else {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion
}

# DETAILED ROUTE
proc drc_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that kept its wires. That net's wires are taken out too, and the route
# runs again, at most eco_route_retries times.
proc eco_detailed_route {retries} {
  for {set attempt 0} {1} {incr attempt} {
    set log $::report_dir/${::stage}_route_$attempt.log
    set command [list detailed_route -output_drc $::report_dir/${::stage}_drc.rpt \
      -droute_end_iter $::route_iterations -verbose 1]
    set failed [catch {tee -file $log $command} message]
    set fallback [expr {!$::full_reroute && [info exists ::eco_fallback_full] && $::eco_fallback_full}]
    if {!$failed} {
      set markers [drc_markers $::report_dir/${::stage}_drc.rpt]
      if {$markers == 0 || !$fallback} {
        return $attempt
      }
      set message "$markers violations left"
    } else {
      set file [open $log]
      set text [read $file]
      close $file
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    }
    if {!$failed || $attempt >= $retries || ![llength $pins]} {
      if {$fallback} {
        # An incremental route that stops or ends with violations is given
        # up, and every net is routed again, as with eco_full_reroute.
        puts "eco: incremental route ended ($message); every net routed again"
        set ::full_reroute 1
        foreach net [[ord::get_db_block] getNets] {
          if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
        global_route -congestion_iterations 50 -allow_congestion
        set attempt -1
        continue
      }
      error "eco: detailed route stopped: $message"
    }
    foreach {match name} $pins {
      set iterm [[ord::get_db_block] findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: detailed route stopped on $name, which has no net here"
      }
      # The nets of the pin's other pins go too (its clock, where the tree
      # kept its wires).
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          puts "eco: wires of [$net getName] taken out for $name"
        }
      }
    }
  }
}

set rounds 0
set retries 0
if {[llength $changed]} {
  set retries [eco_detailed_route $eco_route_retries]
  while {[check_antennas -report_file $report_dir/${stage}_antennas.rpt] && $rounds < $antenna_rounds} {
    repair_antennas
    eco_detailed_route $eco_route_retries
    incr rounds
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set markers [drc_markers $report_dir/${stage}_drc.rpt]
save_stage $stage

extract_routed_parasitics $level_dir/$stage.spef $repair_corners
report_layout $stage $repair_corners $started [list drc_markers $markers antenna_rounds $rounds \
  swapped_to_slvt $swapped slew_swaps $slew_swapped hold_cells $hold_inserted slew_repeaters $repeaters route_retries $retries \
  clock_balance_buffers [llength $balance_buffers] \
  macro_clock_delays $delayed leaf_buffers_moved $relocated leaves_split $split \
  late_clock_buffers [llength $late_clocks] port_clock_taps $port_clock_taps port_clock_delays $port_delays rail_moves $rail_moves hold_bare_chains $hold_bare changed_cells [llength $changed]]
