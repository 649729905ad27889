# The model builder sets the SDC's derates aside, and a chip's derate does not scale check arcs, so each
# input's setup and hold margins are measured again with the derates in force, the way the builder measures
# them from an unclocked arrival at 0, for handoff_liberty.py to write into the view. Call it after
# write_timing_model, since it changes the path groups and the inputs' default clock.
proc write_check_margins {path} {
  set ::sta_input_port_default_clock 1

  # With the clocks propagated, every search warns that clk and host_clk have no common period. No path measured
  # here starts on a clock, so the warning is suppressed.
  suppress_message STA 1010

  # An endpoint keeps only its worst path in each path group, and the groups of recovery checks and of
  # set_max_delay -ignore_clock_latency mix the clocks, so the paths are grouped by clock edge.
  foreach clock [all_clocks] {
    group_path -name [get_name $clock]_rise -rise_to $clock
    group_path -name [get_name $clock]_fall -fall_to $clock
  }

  set margins {}
  foreach port [all_inputs -no_clocks] {
    set pin [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000000] {
        set clock_edge [$end target_clk_edge]
        if {$clock_edge eq "NULL"} {
          continue
        }
        set data [sta::time_sta_ui [$end data_arrival_time]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        if {[$end min_max] eq "max"} {
          set type setup
          set margin [expr {$data - $latency + $check}]
        } else {
          set type hold
          set margin [expr {$latency - $data + $check}]
        }
        append type [expr {[$clock_edge transition] eq "^" ? "_rising" : "_falling"}]
        foreach source [[$clock_edge clock] sources] {
          set key [list $pin [get_full_name $source] $type ${edge}_constraint]
          if {![dict exists $margins $key] || $margin > [lindex [dict get $margins $key] 0]} {
            dict set margins $key [list $margin $data $latency [get_full_name [$end pin]]]
          }
        }
      }
    }
  }
  set file [open $path w]
  puts $file "pin,related_pin,timing_type,constraint,margin_ps,data_ps,latency_ps,endpoint"
  dict for {key value} $margins {
    puts $file [format "%s,%s,%s,%s,%.5f,%.5f,%.5f,%s" {*}$key {*}$value]
  }
  close $file
}
