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

# Delays whichever side arrives early by one buffer a round, the partition's
# branch or the register tree below the port, until the registers here lie
# within the tolerance of the partition's mean at the balance corner. With
# estimate set, placement parasitics are estimated before each judgement;
# without it the extraction read before stands, and the new buffers' short
# nets go unannotated until the next extraction. Returns the new buffers.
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
  return $added
}
