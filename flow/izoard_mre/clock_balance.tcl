# PARTITION CLOCK BALANCE
# The partition's registers sit behind its own tree, whose mean arrival at
# each corner is written beside its timing view. The top's registers must
# arrive that much after the partition's clock pin. The tree stage balances
# on placement parasitics, and the ECO stage again on the extraction.

proc view_insertion {corner pin} {
  set name [file rootname [partition_view $corner]]_arrival.txt
  set file [open $name]
  set arrivals [read $file]
  close $file
  if {![dict exists $arrivals $pin]} {
    error "cts: no mean arrival for $pin in $name"
  }
  return [dict get $arrivals $pin]
}

proc pin_arrival {name clock corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

proc balance_gap {clock pin_name insertion corner} {
  return [expr {[mean_clock_arrival $clock $corner] - [pin_arrival $pin_name $clock $corner] - $insertion}]
}

# FINE TRIM
# One delay buffer moves the two sides 20 to 30 ps apart at the slow corner,
# so the rounds below can stop half a step away: the ninth pass's ECO left
# the registers here 10.2 ps after the partition's mean at the slow corner
# and 2.8 ps at the fast one, and flat timing read 10.6 ps against its limit
# of 10. The rounds are therefore followed by a trim: the branch's root
# buffer and each delay buffer of this clock's branches are sized in turn,
# among balance_trim_masters, to the master that leaves the smaller gap at
# the worse of the repair corners. A probe of the ninth pass's top (second
# ECO, extraction) read the root at BUFx4 1.0 ps and 2.6 ps the other way,
# at BUFx8 5.1 and 0.0 ps, against 12.3 and 2.8 ps at BUFx16f. Returns the
# buffers whose master changed.
proc trim_balance {clock pin_name candidates estimate} {
  set corners $::repair_corners
  set insertion {}
  foreach corner $corners {
    dict set insertion $corner [view_insertion $corner [lindex [split $pin_name /] end]]
  }
  set worst_gap {{} {
    upvar insertion insertion clock clock pin_name pin_name corners corners estimate estimate
    if {$estimate} {
      estimate_parasitics -placement
    }
    set worst 0.0
    foreach corner $corners {
      set worst [expr {max($worst, abs([balance_gap $clock $pin_name [dict get $insertion $corner] $corner]))}]
    }
    return $worst
  }}
  set db [ord::get_db]
  set changed {}
  foreach inst $candidates {
    set original [[$inst getMaster] getName]
    set best $original
    set best_gap [apply $worst_gap]
    foreach name $::balance_trim_masters {
      if {$name eq $original} {
        continue
      }
      set master [$db findMaster $name]
      if {$master eq "NULL"} {
        error "clock: no master $name for the balance trim"
      }
      $inst swapMaster $master
      set gap [apply $worst_gap]
      if {$gap < $best_gap - 0.05} {
        set best $name
        set best_gap $gap
      }
    }
    $inst swapMaster [$db findMaster $best]
    if {$best ne $original} {
      lappend changed $inst
    }
    puts [format "clock: %s trim %s as %s, worst gap %.1f ps" $pin_name [$inst getName] $best [apply $worst_gap]]
  }
  return $changed
}

# The root buffer of the partition's branch and the delay buffers of both
# sides of one clock, from the port to the partition's pin.
proc balance_candidates {clock root} {
  set found [list $root]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *partition_${clock}_delay_* $name] || [string match *register_${clock}_delay_* $name]} {
      lappend found $inst
    }
  }
  return $found
}

# Delays whichever side arrives early by one buffer a round, the partition's
# branch or the register tree below the port, until the registers here lie
# within the tolerance of the partition's mean at the balance corner, and
# then trims the buffers' sizes as above. With estimate set, placement
# parasitics are estimated before each judgement; without it the extraction
# read before stands, and the new buffers' short nets go unannotated until
# the next extraction. Returns the new buffers and the resized ones.
proc balance_partition_branch {clock iterm port_net root location home corner rounds tolerance master prefix
                                estimate} {
  set pin_name [partition_instance]/[[$iterm getMTerm] getName]
  set insertion [view_insertion $corner [[$iterm getMTerm] getName]]
  set added {}
  set last {}
  for {set round 0} {$round < $rounds} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set gap [balance_gap $clock $pin_name $insertion $corner]
    puts [format "clock: %s round %d, registers here %.1f ps after the partition's mean" $pin_name $round $gap]
    if {[llength $last] && abs($gap) > abs([lindex $last 1])} {
      remove_clock_buffer [lindex $last 0]
      set added [lrange $added 0 end-1]
      puts "clock: $pin_name overshoots, last delay buffer taken out"
      break
    }
    if {abs($gap) <= $tolerance} {
      break
    }
    if {$gap > 0} {
      set buffer [insert_clock_buffer [$iterm getNet] [list $iterm] $master ${prefix}partition_${clock}_delay_$round \
        $location]
    } else {
      set loads {}
      foreach load [$port_net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $root} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 0} {
        error "clock: $clock has no register tree below its port to delay"
      }
      set buffer [insert_clock_buffer $port_net $loads $master ${prefix}register_${clock}_delay_$round $home]
    }
    lappend added $buffer
    set last [list $buffer $gap]
  }
  foreach inst [trim_balance $clock $pin_name [balance_candidates $clock $root] $estimate] {
    if {$inst ni $added} {
      lappend added $inst
    }
  }
  return $added
}
