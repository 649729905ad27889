# DESIGN
# From the clock tree on, repair runs at the slow and the fast corner, and the
# top times the partition by the views written from its own tree or routing.
proc load_layout {stage corners} {
  read_lefs
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach library [cell_libraries $corner] {
      read_liberty {*}$corner_args $library
    }
    foreach macro $::macro_masters {
      read_liberty {*}$corner_args $::env(VIEW_DIR)/$macro.lib
    }
    if {$::level ne $::partition} {
      read_liberty {*}$corner_args [partition_view $corner]
    }
  }
  read_db $::level_dir/$stage.odb
  set_parasitics
}

proc partition_view {corner} {
  return $::build_dir/$::partition/views/${::partition}_$corner.lib
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# CLOCK NETWORK
# Nets of a clock are found from its port through buffers and inverters, and
# through clock gates unless told to stop there.
proc clock_nets {port {through_gates 1}} {
  set start [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

proc flop_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# CLOCK GATES
# A gate sits a whole subtree above the registers it drives, and its enable,
# launched at the registers' mean arrival, loses that subtree's delay. Each
# gate with more registers than one leaf cluster is split into copies that
# drive one cluster of neighbouring registers each, so that the gates sit at
# leaf level and the enables keep nearly the whole period.
# A cluster wider than the diameter is halved along its longer side until it
# fits, so that no gate copy drives registers spread over the block.
proc split_by_diameter {cluster limit} {
  set xs [lmap entry $cluster {lindex $entry 1}]
  set ys [lmap entry $cluster {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $cluster] < 2 || $width + $height <= $limit} {
    return [list $cluster]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $cluster]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_diameter [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_diameter [lrange $sorted $half end] $limit]]
}

proc split_clock_gates {cluster_size {diameter 0}} {
  set block [ord::get_db_block]
  set limit [expr {$diameter * [$block getDbUnitsPerMicron]}]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if {[llength $sinks] <= $cluster_size && $limit == 0} {
      continue
    }
    set groups [expr {int(ceil(double([llength $sinks]) / $cluster_size))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set by_x [lsort -integer -index 1 $sinks]
    set clusters {}
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * [llength $by_x] / $columns}]
      set last [expr {($column + 1) * [llength $by_x] / $columns - 1}]
      set by_y [lsort -integer -index 2 [lrange $by_x $first $last]]
      set pieces [expr {int(ceil(double([llength $by_y]) / $cluster_size))}]
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set low [expr {$piece * [llength $by_y] / $pieces}]
        set high [expr {($piece + 1) * [llength $by_y] / $pieces - 1}]
        lappend clusters [lrange $by_y $low $high]
      }
    }
    if {$limit > 0} {
      set clusters [concat {*}[lmap cluster $clusters {split_by_diameter $cluster $limit}]]
    }
    if {[llength $clusters] < 2} {
      continue
    }
    incr gates
    if {$limit > 0} {
      set x 0
      set y 0
      foreach entry [lindex $clusters 0] {
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      $inst setLocation [expr {$x / [llength [lindex $clusters 0]]}] [expr {$y / [llength [lindex $clusters 0]]}]
    }

    # The first cluster stays on the original gate.
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name [$inst getName]_split_$index
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block ${name}_clk]
      [$copy findITerm GCLK] connect $output
      set x 0
      set y 0
      foreach entry $cluster {
        lassign $entry iterm sink_x sink_y
        $iterm disconnect
        $iterm connect $output
        incr x $sink_x
        incr y $sink_y
      }
      $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock: $gates gates split into $copies more copies"
}

# MACRO CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which clocks
# them well apart from the registers they exchange data with. They are taken
# off before the tree is built and hung on the register tree afterwards.
proc detach_macro_clocks {ports} {
  set detached {}
  foreach port $ports {
    foreach net [clock_nets $port] {
      foreach iterm [$net getITerms] {
        if {[is_macro [$iterm getInst]] && [$iterm isInputSignal]} {
          lappend detached [list $port $iterm $net]
          $iterm disconnect
        }
      }
    }
  }
  return $detached
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro pin gets a buffer of its own beside it, driven from the nearest
# net of the tree under the net the pin was taken from, so that a gated macro
# clock stays behind its gate. Where the tree has clock gates, the nets that
# clock them are used, because the banks are written from gated registers
# that run a gate and a subtree behind, and the 50 ps of macro hold then
# comes from that lead. Otherwise the flop leaves are used.
proc nearest_tap {net iterm} {
  lassign [pin_center $iterm] x y
  set gate_taps {}
  set flop_taps {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$current eq "NULL"} {
      continue
    }
    set driver [$current getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {[llength [register_sinks $current]] > [llength [flop_sinks $current]]} {
        lappend gate_taps [list $current $distance]
      } elseif {[llength [flop_sinks $current]]} {
        lappend flop_taps [list $current $distance]
      }
    }
    foreach load [$current getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        lappend queue [[[$load getInst] findITerm Y] getNet]
      }
    }
  }
  foreach taps [list $gate_taps $flop_taps] {
    if {[llength $taps]} {
      return [lindex [lsort -integer -index 1 $taps] 0 0]
    }
  }
  return $net
}

# A buffer placed by hand between a net and some of its loads, legalized with
# the next detailed placement.
proc insert_clock_buffer {net loads master name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_clock_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc attach_macro_clocks {detached master} {
  foreach entry $detached {
    lassign $entry port iterm net
    set tap [nearest_tap $net $iterm]
    set name clock_[string map {. _ / _ [ _ ] _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    $iterm connect $tap
    insert_clock_buffer $tap [list $iterm] $master $name [pin_center $iterm]
    puts "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$tap getName]"
  }
}

# LEAF CLOCK BUFFERS
# The tree builder leaves a few leaf buffers far from the registers they
# drive, and the long wire after them misses the clock slew limit. Such a
# buffer is moved to the middle of its registers, so the wire lies before it,
# where its stronger input drives it. The next legalization places it.
proc move_leaf_buffers {distance} {
  set limit [expr {$distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set moved {}
  foreach port [clock_ports] {
    foreach net [clock_nets $port] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set sinks [flop_sinks $net]
      if {![string match BUF* [[$inst getMaster] getName]] || [llength $sinks] == 0 ||
          [llength $sinks] != [llength [$net getITerms]] - 1} {
        continue
      }
      set x 0
      set y 0
      foreach sink $sinks {
        lassign [pin_center $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      set x [expr {$x / [llength $sinks]}]
      set y [expr {$y / [llength $sinks]}]
      lassign [$inst getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $limit} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend moved $inst
      }
    }
  }
  puts "clock: [llength $moved] leaf clock buffers moved to their registers"
  return $moved
}

# MACRO CLOCK DELAYS
# A buffer bank hangs on the clock-gate taps, so its clock leads the gated
# registers that write it. The lead gives its hold, and can cost the write
# data its setup. While a macro's inputs miss the target and its outputs keep
# the margin beyond it, each of its clock pins gets one more delay buffer a
# round. Hold at its inputs is repaired afterwards.
proc worst_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc macro_timing_pins {inst} {
  set clocks {}
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [$inst getName]/[$mterm getName]]
    if {[$mterm getSigType] eq "CLOCK" || [string match *clk [$mterm getName]]} {
      lappend clocks $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  return [list $clocks $inputs $outputs]
}

proc delay_macro_clocks {rounds target margin master prefix estimate} {
  set delayed 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_macro $inst] || [[$inst getMaster] getName] eq $::partition} {
        continue
      }
      lassign [macro_timing_pins $inst] clocks inputs outputs
      set input_slack [worst_slack $inputs]
      set output_slack [worst_slack $outputs]
      if {$input_slack >= $target || $output_slack < $margin + $target - $input_slack} {
        continue
      }
      set name [$inst getName]
      puts [format "clock: %s inputs %.1f ps, outputs %.1f ps, clock delayed" $name $input_slack $output_slack]
      foreach iterm $clocks {
        insert_clock_buffer [$iterm getNet] [list $iterm] $master \
          ${prefix}_[string map {. _ / _ [ _ ] _} $name]_[[$iterm getMTerm] getName]_$round [pin_center $iterm]
      }
      incr changed
    }
    if {$changed == 0} {
      break
    }
    incr delayed $changed
  }
  puts "clock: $delayed macro clock delays"
  return $delayed
}

# HOLD REPAIR
# A level may free delay cells for hold repair alone (hold_buffer_cells):
# the platform's dont-use list bars every *xp* cell, delay cells among them,
# so repair otherwise strings BUFx2 cells, which give a third of an HB4xp67's
# delay for 70% of its area.
proc hold_repair {} {
  set cells {}
  if {[info exists ::hold_buffer_cells]} {
    set cells $::hold_buffer_cells
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

# TRUNK RULE
# Nets of the tree that drive no register are the trunk. They get double
# width and spacing once timing repair is done, since repair_timing can stop
# on a tree that already carries a rule.
proc assign_trunk_rule {ports rule} {
  set count 0
  foreach port $ports {
    foreach net [clock_nets $port 0] {
      if {[llength [register_sinks $net]] == 0 && [llength [$net getITerms]] > 0} {
        assign_ndr -ndr $rule -net [$net getName]
        incr count
      }
    }
  }
  puts "clock: $rule on $count trunk nets"
}

# EXTRACTION
# Extraction drops the router's patches from the database, so it runs only
# after the stage's database is written.
proc extract_routed_parasitics {spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] == 1} {
    read_spef $spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# REPORTS
proc slack_ps {side corner} {
  set worst [sta::worst_slack_scene [sta::find_scene $corner] $side]
  if {abs($worst) > 1e6} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui $worst]]
}

proc report_layout {stage corners started {extra {}}} {
  report_stage $stage
  set file [open $::report_dir/$stage.rpt a]
  foreach corner $corners {
    puts $file "setup wns $corner [slack_ps max $corner] ps"
    puts $file "hold wns $corner [slack_ps min $corner] ps"
  }
  close $file
  report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 \
    >> $::report_dir/$stage.rpt
  report_clock_skew -setup -digits 1 >> $::report_dir/$stage.rpt
  report_clock_latency -digits 1 >> $::report_dir/$stage.rpt

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set units [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isFiller]} {
      continue
    }
    set used_area [expr {$used_area + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set file [open $::report_dir/${stage}_figures.txt w]
  puts $file [format "%-22s %s" stage $stage]
  foreach corner $corners {
    puts $file [format "%-22s %s" "setup_wns_${corner}_ps" [slack_ps max $corner]]
    puts $file [format "%-22s %s" "hold_wns_${corner}_ps" [slack_ps min $corner]]
  }
  puts $file [format "%-22s %.1f" tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $file [format "%-22s %.0f" cell_area_um2 $cell_area]
  puts $file [format "%-22s %.1f" utilization_pct [expr {100.0 * $used_area / $core_area}]]
  foreach {name value} $extra {
    puts $file [format "%-22s %s" $name $value]
  }
  puts $file [format "%-22s %.1f" run_minutes [expr {([clock seconds] - $started) / 60.0}]]
  close $file
  puts [string trim [exec cat $::report_dir/${stage}_figures.txt]]
}

# SCAN ORDER
# Chains are stitched by location before the tree exists, so neighbours in a
# chain often hang on different leaf clusters, and their shift paths need
# hold buffers for the skew between them. Once the tree is built, each
# chain visits its flops one leaf net at a time, in the order in which the
# stitched chain first reached each net. The first and the last flop keep
# their places, so the chain's length, polarity and tail are unchanged.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return $iterm
    }
    if {$depth > 0 && [regexp {^(BUF|HB)} $master]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc remove_dead_buffers {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" ||
        ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend nets $input
  }
  return $removed
}

proc reorder_scan_chains {chains} {
  set block [ord::get_db_block]
  set moved 0
  set touched {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_buffer [$block findInst scan_in_buffer_$chain]
    if {$in_buffer eq "NULL"} {
      error "scan order: no scan_in_buffer_$chain"
    }
    set flops {}
    set net [[$in_buffer findITerm Y] getNet]
    while 1 {
      set iterm [scan_successor $net 8]
      if {$iterm eq ""} {
        error "scan order: chain $chain breaks after [llength $flops] flops"
      }
      set inst [$iterm getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} {
        break
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }

    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups {}
    foreach flop [lrange $flops 1 end-1] {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [list $first]
    dict for {leaf members} $groups {
      lappend order {*}$members
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} {
      error "scan order: chain $chain lost flops"
    }

    set previous $first
    foreach flop [lrange $order 1 end] {
      set si [$flop findITerm SI]
      set source [[$previous findITerm QN] getNet]
      if {[$si getNet] ne $source} {
        lappend touched [$si getNet]
        $si disconnect
        $si connect $source
        incr moved
      }
      set previous $flop
    }
    puts "scan order: chain $chain, [llength $flops] flops on [dict size $groups] leaf nets"
  }
  puts "scan order: $moved scan inputs moved, [remove_dead_buffers $touched] scan buffers removed"
}
