set design izoard_mre
set chip ${design}_chip
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set work_dir $::env(WORK_DIR)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$handoff_dir/$design.lef"}]
set liberty [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$handoff_dir/${design}_$corner.lib"}]
set sdc $handoff_dir/${design}_$mode.sdc
set clocks $handoff_dir/${design}_${mode}_clocks.csv
file mkdir $work_dir

# A view that can't be read stops the step, and so does a message of the reader's that names an error.
proc read_view {what command path} {
  if {[string match */* $path] && ![file isfile $path]} {
    puts "FAIL handoff-readback: missing $what: $path"
    exit 1
  }
  if {[catch {uplevel 1 [list {*}$command $path]} message]} {
    puts "FAIL handoff-readback: $what can't be read: [string trim $message]"
    exit 1
  }
}

# PHYSICAL VIEW
read_view "technology LEF" read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_view "block LEF" read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "FAIL handoff-readback: $lef holds no macro $design"
  exit 1
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [$mterm getIoType]
  }
}
puts "handoff-readback: $design is [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
  [dict size $lef_pins] signal pins, supply pins [lsort $supply_pins]"
foreach net {VDD VDD_SW VSS} {
  if {$net ni $supply_pins} {
    puts "FAIL handoff-readback: the LEF has no supply pin $net"
    exit 1
  }
}

# TIMING VIEWS
define_corners $corner
suppress_message STA 1212
foreach vt {LVT SLVT} {
  foreach group [list AO_${vt}_${suffix}_nldm_211120 INVBUF_${vt}_${suffix}_nldm_220122 OA_${vt}_${suffix}_nldm_211120 \
                   SIMPLE_${vt}_${suffix}_nldm_211120 SEQ_${vt}_${suffix}_nldm_220123] {
    read_view "cell library" read_liberty $::env(LIB_DIR)/asap7sc7p5t_$group.lib
  }
}
read_view "block Liberty" read_liberty $liberty
set lib_cell [get_lib_cells -quiet */$design]
if {[llength $lib_cell] != 1} {
  puts "FAIL handoff-readback: $liberty holds no cell $design"
  exit 1
}

# PINS OF BOTH VIEWS
set lib_pins {}
set lib_supplies {}
set ports [$lib_cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    lappend lib_supplies [get_name $port]
  } elseif {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      set bit [$bits next]
      dict set lib_pins [get_name $bit] [get_property $bit direction]
    }
    $bits finish
  } else {
    dict set lib_pins [get_name $port] [get_property $port direction]
  }
}
$ports finish
set only_lef {}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $lib_pins $pin]} {
    lappend only_lef $pin
  }
}
set only_lib {}
foreach pin [dict keys $lib_pins] {
  if {![dict exists $lef_pins $pin]} {
    lappend only_lib $pin
  }
}
if {[llength $only_lef] || [llength $only_lib]} {
  puts "FAIL handoff-readback: pins differ: only in the LEF [lrange $only_lef 0 9], only in the Liberty [lrange $only_lib 0 9]"
  exit 1
}
if {[lsort $lib_supplies] ne [lsort $supply_pins]} {
  puts "FAIL handoff-readback: supply pins differ: [lsort $supply_pins] in the LEF, [lsort $lib_supplies] in the Liberty"
  exit 1
}
puts "handoff-readback: the LEF and the Liberty agree on [dict size $lib_pins] signal pins and [llength $lib_supplies] supply pins"

# CHIP NETLIST
# The block is placed alone in a netlist whose ports carry its pins' names, as the chip would connect them.
set buses {}
dict for {pin direction} $lef_pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> name bit]} {
    dict lappend buses $name $bit
    dict set directions $name $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [string tolower [dict get $directions $name]] $range$name;"
  lappend connections "    .$name\($name\)"
}
set netlist $work_dir/$chip.v
set handle [open $netlist w]
puts $handle "module $chip ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_engine (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle
read_view "chip netlist" read_verilog $netlist
read_view "chip netlist" link_design $chip

# CONSTRAINTS
# The block's SDC names registers inside it, which the views don't have. A budget that counts from a reference
# register is shifted by that register's arrival at this corner, from the clock arrivals written with the SDC,
# so that it counts from the clock pin: the late arrival, as OpenSTA takes it for the reference pin of a setup
# check. Output hold keeps the late arrival too, which is pessimistic by the clock path that flat timing shares
# between launch and reference. Cases and derates inside the block are left out, since the Liberty arcs were
# timed with them. Anything else that names an object inside the block is an error.
set arrival {}
set handle [open $clocks]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line ,] clock line_corner pin early late
  if {$pin ne ""} {
    dict set arrival $pin $line_corner [list $early $late]
  }
}
close $handle

set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set translated {}
set left_out 0
set shifted 0
foreach line $lines {
  if {[regexp {^current_design } $line]} {
    set line "current_design $chip"
  } elseif {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{*([^\}\s]+?)\}*\] (.*)$} \
               $line -> command value before pin after]} {
    if {![dict exists $arrival $pin $corner]} {
      puts "FAIL handoff-readback: $clocks gives no arrival of $pin at $corner"
      exit 1
    }
    lassign [dict get $arrival $pin $corner] early late
    set side [expr {[regexp -- {-min} "$before$after"] ? "min" : "max"}]
    switch -- $command,$side {
      set_input_delay,max { set value [expr {$value + $late}] }
      set_input_delay,min { set value [expr {$value + $early}] }
      set_output_delay,max { set value [expr {$value - $late}] }
      set_output_delay,min { set value [expr {$value - $late}] }
    }
    set line [format "%s %.2f %s%s" $command $value $before $after]
    incr shifted
  } elseif {[regexp {^(set_case_analysis .*\[get_pins |set_timing_derate .*\[get_lib_cells )} $line]} {
    puts "handoff-readback: left out: [string range $line 0 119]"
    incr left_out
    continue
  } elseif {[regexp {\[get_(pins|cells|nets) } $line]} {
    puts "FAIL handoff-readback: the SDC names an object inside the block: [string range $line 0 119]"
    exit 1
  }
  lappend translated $line
}
set chip_sdc $work_dir/${chip}_$mode.sdc
set handle [open $chip_sdc w]
puts $handle [join $translated \n]
close $handle
puts "handoff-readback: $sdc: $shifted port delays shifted to the clock pins, $left_out lines left out"
read_view "SDC" read_sdc $chip_sdc

# PORT TIMING
source [file dirname [info script]]/handoff_ports.tcl
set handle [open $::env(REPORT) w]
write_port_slacks $handle abstract $mode $corner
close $handle
puts "PASS handoff-readback $mode $corner: LEF, Liberty and SDC read, ports timed"
