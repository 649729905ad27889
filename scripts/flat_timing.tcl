set mode $::env(MODE)
set top izoard_mre
set partition izoard_sw
set instance u_sw
set lib_dir $::env(LIB_DIR)
set view_dir $::env(VIEW_DIR)
set parasitics $::env(PARASITICS)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/$top/$mode.sdc"}]
set partition_sdcs [list flow/$partition/clocks.sdc flow/$partition/ports.sdc]
set corners {slow SS fast FF}
set path_count 5
set failures 0

proc fail {text} {
  puts "FAIL flat-timing $::mode: $text"
  incr ::failures
}

proc need {path what} {
  if {![file isfile $path]} {
    fail "missing $what: $path"
    exit 1
  }
  return $path
}

# LIBRARIES
# The partition is linked from its netlist, so its own timing views are never read here. The macro views are
# typical-only, and the fast corner takes the view already read for the slow one (message 1140).
set macros {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}
define_corners {*}[dict keys $corners]
suppress_msg 1212 1140
dict for {corner suffix} $corners {
  foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${suffix}_nldm_211120 INVBUF_${vt}_${suffix}_nldm_220122 OA_${vt}_${suffix}_nldm_211120 \
                     SIMPLE_${vt}_${suffix}_nldm_211120 SEQ_${vt}_${suffix}_nldm_220123] {
      read_liberty -corner $corner [need $lib_dir/asap7sc7p5t_$group.lib "cell library"]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner [need $view_dir/$macro.lib "macro view"]
  }
}

# NETLISTS
# Taps, fillers and decaps have no timing view and become black boxes. Any other cell without one fails.
# Messages are caught while the tools read, and every input is looked for before that.
set top_netlist [need $::env(TOP_NETLIST) "top netlist"]
set partition_netlist [need $::env(PARTITION_NETLIST) "partition netlist"]
need $sdc "SDC"
foreach file $partition_sdcs {
  need $file "partition SDC"
}
sta::redirect_string_begin
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $top
set messages [sta::redirect_string_end]
foreach line [split [string trim $messages] \n] {
  if {[regexp {module (\S+) not found} $line -> module] && ![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    fail "no timing view for $module: $line"
  } elseif {$line ne "" && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
    puts $line
  }
}
if {[llength [get_cells -quiet $instance/*]] == 0} {
  fail "$instance is not linked as a module of [get_property [get_cells $instance] ref_name]"
  exit 1
}
set instances [llength [get_cells -hierarchical *]]
puts "flat-timing $mode: $instance linked from $partition_netlist, $instances instances in all"

# PARASITICS
# Each level's folder holds one SPEF for each corner, named as sign-off names them (SS.spef, FF.spef). Without
# parasitics the clocks stay ideal, as on a netlist before its tree is built.
if {$parasitics eq "none"} {
  set clock_tree_built 0
  puts "flat-timing $mode: no parasitics and ideal clocks, so these figures are estimates without wires or clock tree"
} else {
  # OpenSTA keeps one parasitic set a corner, and a second read_spef replaces the first, so the two levels'
  # extractions come merged into one file a corner (scripts/merge_spef.py), joined at the partition's pins.
  set clock_tree_built 1
  dict for {corner suffix} $corners {
    read_spef -corner $corner [need $parasitics/$suffix.spef "merged parasitics"]
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name] || [llength [get_ports -quiet $name]]} {
      continue
    }
    # Outputs with no load, such as the tree's dummy loads, have no net to extract.
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  puts "flat-timing $mode: [llength $unannotated] drivers of loaded nets without parasitics, ports apart"
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers have no parasitics, such as [lrange $unannotated 0 4]"
  }
}

# CONSTRAINTS
# The top's SDC times both levels. Of the partition's own SDC, only what names library cells or clocks applies
# inside it unchanged, which is the typical-only macro derate and the clock crossings. Its port budgets give way
# to the real paths, so they are not read.
sta::redirect_string_begin
read_sdc $sdc
set partition_lines 0
foreach file $partition_sdcs {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    set objects [regexp -all -inline {\[get_\w+} $line]
    if {([string match set_timing_derate* $line] && "\[get_lib_cells" in $objects) ||
        ([regexp {^set_(max_delay|false_path|multicycle_path)} $line] && [llength $objects] > 0 &&
         [llength [lsearch -all -not -exact $objects "\[get_clocks"]] == 0)} {
      puts "flat-timing $mode: from $file: $line"
      eval $line
      incr partition_lines
    }
  }
  close $handle
}
set messages [sta::redirect_string_end]
foreach line [split [string trim $messages] \n] {
  puts $line
  if {[regexp {not found|no valid objects} $line]} {
    fail "a constraint matches nothing: $line"
  }
}
if {$partition_lines == 0} {
  fail "no derate or clock crossing read from the partition's SDC"
}

# SLACK
dict for {corner suffix} $corners {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "$corner: no $check path was timed"
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    puts [format "flat-timing %s %s: %s worst slack %.1f ps (%s to %s)" $mode $corner $check $slack \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    if {$slack < 0} {
      fail [format "%s %s slack is %.1f ps" $corner $check $slack]
    }
  }
}

# BOUNDARY
# A path through any pin of the partition but its clocks crosses the boundary.
set boundary {}
foreach pin [get_pins $instance/*] {
  if {[get_name $pin] ni {clk host_clk}} {
    lappend boundary $pin
  }
}
dict for {corner suffix} $corners {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $boundary -path_delay $delay -corner $corner -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts [format "flat-timing %s %s: %s across the boundary %.1f ps, %s to %s" $mode $corner $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

# UNCONSTRAINED CROSSINGS
# An unconstrained endpoint is in a crossing when its fan-in starts on the other side of the boundary.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set endpoints {}
foreach line [split $listing \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $line]
  }
  if {[llength $pins] != 1} {
    fail "unparsed line from check_setup: $line"
    continue
  }
  lappend endpoints $pins
}
set unconstrained 0
foreach endpoint $endpoints {
  set inside [string match $instance/* [get_full_name $endpoint]]
  foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
    if {[string match $instance/* [get_full_name $start]] != $inside} {
      incr unconstrained
      if {$unconstrained <= 10} {
        fail "unconstrained endpoint [get_full_name $endpoint] is reached across the boundary from [get_full_name $start]"
      }
      break
    }
  }
}
puts "flat-timing $mode: [llength $endpoints] unconstrained endpoints, $unconstrained of them in a crossing"
if {$unconstrained > 10} {
  fail "[expr {$unconstrained - 10}] more unconstrained endpoints in a crossing"
}

# CLOCK ARRIVAL
# Each level's port budgets count from its own registers' mean clock arrival, and the top's tree is balanced on
# the partition's mean from its view. The two means of clk must agree in flat timing as well. Macro clock pins
# are no sinks of either tree and are left out, as in the layout.
proc arrival_figures {clock suffix label times} {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set square 0.0
  foreach time $times {
    set square [expr {$square + ($time - $mean) ** 2}]
  }
  puts [format "arrival %s %s %s: mean %.1f ps, min %.1f, max %.1f, sd %.1f, registers %d" $clock $suffix $label \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {sqrt($square / $count)}] $count]
  return $mean
}

set arrival_limit 10.0
set arrival_compared 0
if {!$clock_tree_built} {
  puts "flat-timing $mode: ideal clocks, so the two levels' clock arrivals are not compared"
} elseif {[info commands ::clock_arrival::latencies] eq ""} {
  fail "no clock arrival can be measured, because the SDC did not source the sign-off SDC procedures"
} else {
  set latencies [::clock_arrival::latencies $macros]
  foreach clock {clk host_clk} {
    if {![dict exists $latencies $clock]} {
      fail "$clock reaches no register with a propagated arrival"
      continue
    }
    dict for {corner suffix} $corners {
      set times [dict create $top {} $partition {}]
      set missing {}
      dict for {pin pin_corners} [dict get $latencies $clock] {
        if {![dict exists $pin_corners $corner]} {
          lappend missing [get_full_name $pin]
          continue
        }
        set level [expr {[string match $instance/* [get_full_name $pin]] ? $partition : $top}]
        dict lappend times $level [sta::time_sta_ui [dict get $pin_corners $corner]]
      }
      if {[llength $missing]} {
        fail "$clock $suffix: [llength $missing] register clock pins have no arrival, such as [lrange $missing 0 4]"
      }
      set means {}
      foreach level [list $top $partition] {
        if {[llength [dict get $times $level]] == 0} {
          fail "$clock $suffix: no register of $level has a clock arrival"
          continue
        }
        dict set means $level [arrival_figures $clock $suffix $level [dict get $times $level]]
      }
      if {[dict size $means] < 2} {
        continue
      }
      arrival_figures $clock $suffix "both levels" [concat {*}[dict values $times]]
      set difference [expr {[dict get $means $partition] - [dict get $means $top]}]
      puts [format "arrival %s %s: %s mean minus %s mean %.1f ps" $clock $suffix $partition $top $difference]
      if {$clock eq "clk"} {
        incr arrival_compared
        if {abs($difference) > $arrival_limit} {
          fail [format "clk %s: the mean register arrival of %s is %.1f ps from that of %s, more than %.0f ps" \
            $suffix $partition $difference $top $arrival_limit]
        }
      }
    }
  }
}

# VERDICT
if {$failures} {
  puts "FAIL flat-timing $mode: $failures failures"
  exit 1
}
if {$arrival_compared} {
  set arrival_verdict [format "both levels' mean clk arrival within %.0f ps" $arrival_limit]
} else {
  set arrival_verdict "clock arrivals not compared with ideal clocks"
}
puts "PASS flat-timing $mode: no negative setup or hold slack at [join [dict keys $corners] { and }], every crossing\
  constrained, $arrival_verdict"
