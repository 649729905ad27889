set top izoard_mre
set instance u_sw
set mode $::env(MODE)
set sdc $::env(SDC)
set parasitics $::env(PARASITICS)
set corners {slow SS typical TT fast FF}
set partition_sdcs {flow/izoard_sw/clocks.sdc flow/izoard_sw/ports.sdc}

proc need {path what} {
  if {![file isfile $path]} {
    puts "FAIL handoff-flat $::mode: missing $what: $path"
    exit 1
  }
  return $path
}

# LIBRARIES
define_corners {*}[dict keys $corners]
suppress_msg 1212 1140
dict for {corner suffix} $corners {
  foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_${suffix}_nldm_211120 INVBUF_${vt}_${suffix}_nldm_220122 OA_${vt}_${suffix}_nldm_211120 \
                     SIMPLE_${vt}_${suffix}_nldm_211120 SEQ_${vt}_${suffix}_nldm_220123] {
      read_liberty -corner $corner [need $::env(LIB_DIR)/asap7sc7p5t_$group.lib "cell library"]
    }
  }
  foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty -corner $corner [need $::env(VIEW_DIR)/$macro.lib "macro view"]
  }
}

# NETLISTS AND PARASITICS
# Both levels are linked from their final netlists and read with one merged extraction a corner, as the
# project's flat timing check reads them.
read_verilog [need $::env(TOP_NETLIST) "top netlist"]
read_verilog [need $::env(PARTITION_NETLIST) "partition netlist"]
link_design $top
if {[llength [get_cells -quiet $instance/*]] == 0} {
  puts "FAIL handoff-flat $mode: $instance is not linked from its netlist"
  exit 1
}
dict for {corner suffix} $corners {
  read_spef -corner $corner [need $parasitics/$suffix.spef "merged parasitics"]
}

# CONSTRAINTS
# The hand-off SDC, which names the top's own reference registers, and of the partition's SDC what applies
# inside it unchanged: the typical-only macro derate and the clock crossings.
sta::redirect_string_begin
read_sdc [need $sdc "hand-off SDC"]
foreach file $partition_sdcs {
  set handle [open [need $file "partition SDC"]]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    set objects [regexp -all -inline {\[get_\w+} $line]
    if {([string match set_timing_derate* $line] && "\[get_lib_cells" in $objects) ||
        ([regexp {^set_(max_delay|false_path|multicycle_path)} $line] && [llength $objects] > 0 &&
         [llength [lsearch -all -not -exact $objects "\[get_clocks"]] == 0)} {
      eval $line
    }
  }
  close $handle
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found|no valid objects|Error} $messages]} {
  puts "FAIL handoff-flat $mode: the constraints don't read cleanly"
  exit 1
}

# PORT TIMING
source [file dirname [info script]]/handoff_ports.tcl
set handle [open $::env(REPORT) w]
foreach corner [dict keys $corners] {
  write_port_slacks $handle flat $mode $corner
}
close $handle
puts "PASS handoff-flat $mode: ports timed at [join [dict keys $corners] {, }]"
