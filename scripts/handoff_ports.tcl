# INTERFACES
# Inputs are timed from their ports and outputs to them. Each row is the worst port of its group.
set port_groups {
  tap0_in      from {tap0_valid tap0_sop tap0_eop tap0_data[*] tap0_meta[*]}
  tap0_out     to   {tap0_dec_valid tap0_dec_sample}
  tap1_in      from {tap1_valid tap1_sop tap1_eop tap1_data[*] tap1_meta[*]}
  tap1_out     to   {tap1_dec_valid tap1_dec_sample}
  mir0_out     to   {mir0_valid mir0_sop mir0_eop mir0_data[*]}
  mir0_ready   from {mir0_ready}
  mir1_out     to   {mir1_valid mir1_sop mir1_eop mir1_data[*]}
  mir1_ready   from {mir1_ready}
  mir2_out     to   {mir2_valid mir2_sop mir2_eop mir2_data[*]}
  mir2_ready   from {mir2_ready}
  punt_out     to   {punt_valid punt_sop punt_eop punt_data[*]}
  punt_ready   from {punt_ready}
  host_reset   from {host_rst_n}
  main_reset   from {rst_n}
  sequencer    from {pwr_iso_en pwr_sw_rst_n}
  scan_in      from {scan_in[*] scan_en}
  scan_out     to   {scan_out[*]}
}

# Properties are read right after each query, since a PathEnd can't be read once another query has run.
proc write_port_slacks {handle view mode corner} {
  foreach {group direction patterns} $::port_groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
      error "no port matches $group ($patterns)"
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -$direction $ports -path_delay $delay -corner $corner -group_path_count 1 \
        -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $handle [join [list $view $mode $corner $group $check "" "" ""] ,]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set port [expr {$direction eq "from" ? $start : $end}]
      set other [expr {$direction eq "from" ? $end : $start}]
      puts $handle [join [list $view $mode $corner $group $check $port [format %.2f $slack] $other] ,]
    }
  }
}
