namespace eval ::handoff {
  variable calls {}
  variable depth 0
  variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_disable_timing set_case_analysis}
  variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_drive
    set_load set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout}
}

# RECORDING
# Every constraint command is wrapped, so that each call is kept with the file and line it came from, and its
# objects are written back by name once the session has resolved them. OpenSTA reads the command of every
# frame as a list to find the SDC line, so the wrapper's own commands must parse as lists.
proc ::handoff::record {} {
  foreach command $::handoff::commands {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff::tool_$command
    proc ::$command {args} [string map [list @ $command] {
      set frame [info frame -1]
      incr ::handoff::depth
      set status [catch [list uplevel 1 [linsert $args 0 ::handoff::tool_@]] result options]
      incr ::handoff::depth -1
      if {$status == 0 && $::handoff::depth == 0} {
        lappend ::handoff::calls [list @ $args $frame]
      }
      return -options $options $result
    }]
  }
}

# OBJECT NAMES
proc ::handoff::object_words {value} {
  if {[llength $value] == 0 || [catch {llength $value}]} {
    return ""
  }
  set groups [dict create]
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return ""
    }
    switch $type {
      Pin { dict lappend groups get_pins [get_full_name $item] }
      Port { dict lappend groups get_ports [get_full_name $item] }
      Net { dict lappend groups get_nets [get_full_name $item] }
      Instance { dict lappend groups get_cells [get_full_name $item] }
      Clock { dict lappend groups get_clocks [get_name $item] }
      LibertyCell { dict lappend groups get_lib_cells "[get_name [$item liberty_library]]/[get_name $item]" }
      LibertyPort { dict lappend groups get_lib_pins [get_full_name $item] }
      default { error "handoff: no SDC form for a $type object" }
    }
  }
  set words {}
  dict for {command names} $groups {
    lappend words "\[$command [list [lsort -dictionary -unique $names]]\]"
  }
  if {[llength $words] == 1} {
    return [lindex $words 0]
  }
  return "\[list [join $words]\]"
}

proc ::handoff::command_line {command arguments} {
  # Port delays are written with the value first, so that a reader can shift it by the reference pin's arrival.
  if {$command in {set_input_delay set_output_delay}} {
    set options {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      if {$argument in {-clock -reference_pin}} {
        lappend options $argument [lindex $arguments [incr index]]
      } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
        lappend options $argument
      } else {
        lappend positional $argument
      }
    }
    set arguments [concat [lrange $positional 0 0] $options [lrange $positional 1 end]]
  }
  set words [list $command]
  foreach argument $arguments {
    set objects [object_words $argument]
    if {$objects ne ""} {
      lappend words $objects
    } elseif {[string is double -strict $argument] || [regexp {^-?[\w.]+$} $argument]} {
      lappend words $argument
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words]
}

# REASONS
# The comment of a command is every comment line of its paragraph above it. Labels in capitals name a group,
# and the other lines are the written reason.
proc ::handoff::source_lines {file} {
  variable sources
  if {![info exists sources($file)]} {
    set handle [open $file]
    set sources($file) [split [read $handle] \n]
    close $handle
  }
  return $sources($file)
}

proc ::handoff::comment {frame} {
  if {![dict exists $frame file] || ![dict exists $frame line]} {
    return {}
  }
  set lines [source_lines [dict get $frame file]]
  set found {}
  for {set index [expr {[dict get $frame line] - 2}]} {$index >= 0} {incr index -1} {
    set line [string trim [lindex $lines $index]]
    if {$line eq ""} break
    if {[string match "#*" $line]} {
      set found [linsert $found 0 $line]
    }
  }
  return $found
}

proc ::handoff::is_label {line} {
  return [regexp {^# [A-Z][A-Z0-9 :/,-]*$} $line]
}

# WRITING
# A command that narrows timing (an exception, a case or a derate on chosen cells) must carry a reason, or the
# file is not written.
proc ::handoff::write_sdc {path design} {
  set missing {}
  set text "current_design $design\n"
  set previous {}
  foreach call $::handoff::calls {
    lassign $call command arguments frame
    set line [command_line $command $arguments]
    set comment [comment $frame]
    set reason [lsearch -all -inline -not -regexp $comment {^# [A-Z][A-Z0-9 :/,-]*$}]
    set narrowing [expr {$command in $::handoff::exceptions ||
      ($command eq "set_timing_derate" && [regexp {\[get_(lib_cells|cells)} $line])}]
    if {$narrowing && ![llength $reason]} {
      set place [expr {[dict exists $frame file] ? "[dict get $frame file]:[dict get $frame line]" : "no source line"}]
      lappend missing "$line ($place)"
    }
    if {$comment ne $previous} {
      append text "\n[join $comment \n]\n"
      set previous $comment
    }
    append text "$line\n"
  }

  # The tree is built, so the clocks are propagated, as sdc.tcl sets them once it measures the arrival.
  set propagated {}
  foreach clock [all_clocks] {
    if {[$clock is_propagated]} {
      lappend propagated [get_name $clock]
    }
  }
  if {[llength $propagated]} {
    append text "\n# ROUTED CLOCKS\nset_propagated_clock \[get_clocks [list $propagated]\]\n"
  }

  if {[llength $missing]} {
    error "handoff: [llength $missing] exceptions have no written reason: [join $missing {; }]"
  }
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# ARRIVAL AT A PIN
# The early (min) or late (max) arrival of the clock's rising edge at a register's clock pin, in ps.
proc ::handoff::arrival {pin clock corner side} {
  set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $times $key]} {
    error "handoff: no $side arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [sta::time_sta_ui [dict get $times $key]]
}
