source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
# Each port is taken to face a BUFx2 in the top level and 5 fF, about 20 um of wire and one register input.
# The timing views for the top are written with undriven ports, because write_timing_model adds a driver's
# delay to every arc that starts at its port (25 ps at the clock ports).
if {![info exists timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set clk_edge [at_mean_arrival clk]
set host_clk_edge [at_mean_arrival host_clk]

# MAIN CLOCK: BOUNDARY WITH THE ALWAYS-ON LOGIC
# The top registers the other end of every one of these ports, so the 915 ps left after uncertainty is
# shared about evenly: 470 ps outside the partition and 445 ps inside.
set boundary_inputs [get_ports {wr* cfg_* sw_rst_n}]
set_input_delay {*}$clk_edge -max 470 $boundary_inputs
set_input_delay {*}$clk_edge -min 0 $boundary_inputs

set boundary_outputs [get_ports {sw_ready}]
set_output_delay {*}$clk_edge -max 470 $boundary_outputs
set_output_delay {*}$clk_edge -min 0 $boundary_outputs

# MAIN CLOCK: MIRROR CHANNELS
# The top's 424 ps at its pins leaves 491 ps between this register and the pin. For the outputs the top
# keeps 246 ps of that for its clamps, port buffers and the east strip, so 670 ps lie outside the
# partition. Each ready input reaches the enables of its channel's output clock gates, which are clocked
# a leaf cluster ahead of the registers, so it keeps 315 ps inside and the top 176 ps for its buffer and
# wire.
set mirror_inputs [get_ports mir?_ready]
set_input_delay {*}$clk_edge -max 600 $mirror_inputs
set_input_delay {*}$clk_edge -min 0 $mirror_inputs

set mirror_outputs [get_ports {mir?_valid mir?_sop mir?_eop mir?_data*}]
set_output_delay {*}$clk_edge -max 670 $mirror_outputs
set_output_delay {*}$clk_edge -min 0 $mirror_outputs

# HOST CLOCK: PUNT CHANNEL
# The top's 500 ps at its pins leaves 722 ps of host_clk, shared evenly with the top's clamps and the
# north band, so 861 ps lie outside the partition.
set punt_inputs [get_ports punt_ready]
set_input_delay {*}$host_clk_edge -max 861 $punt_inputs
set_input_delay {*}$host_clk_edge -min 0 $punt_inputs

set punt_outputs [get_ports {punt_valid punt_sop punt_eop punt_data*}]
set_output_delay {*}$host_clk_edge -max 861 $punt_outputs
set_output_delay {*}$host_clk_edge -min 0 $punt_outputs

# SCAN
# Scan ports get a quarter of their clock's period outside. Chain 17 shifts on host_clk, the others on clk.
set host_chain 17
for {set chain 0} {$chain <= $host_chain} {incr chain} {
  if {$chain == $host_chain} {
    set edge $host_clk_edge
    set outside [expr {$host_clk_period / 4.0}]
  } else {
    set edge $clk_edge
    set outside [expr {$clk_period / 4.0}]
  }
  set scan_input [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$edge -max $outside $scan_input
  set_input_delay {*}$edge -min 0 $scan_input
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$edge -max $outside $scan_output
  set_output_delay {*}$edge -min 0 $scan_output
}

# The flow's constraints may give scan_en less of the period outside (scan_en_outside, in ps).
if {![info exists scan_en_outside]} {
  set scan_en_outside [expr {$clk_period / 4.0}]
}
set_input_delay {*}$clk_edge -max $scan_en_outside [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]

# ASYNCHRONOUS RESET
# host_rst_n asserts at any time and is released through synchronizers. The write side also takes it as
# data through a plain synchronizer on clk, whose first stage would be left unconstrained without an input
# delay, so it gets one of 0 on clk. Its paths are bounded to one clk period, and removal is not checked.
set_input_delay 0 -clock clk [get_ports host_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# CLOCK CROSSINGS
# clk and host_clk are asynchronous, and every path between them ends on a synchronizer's first stage.
# Each is bounded to one clk period, so the bits of a Gray pointer arrive within one update of each other.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# sw_rst_n also clears the host-side reset synchronizer. Its input delay counts from the registers' mean
# clock arrival, which -ignore_clock_latency leaves in, so its bound is two clk periods: the tree's latency
# and the 470 ps outside take most of the first.
set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports sw_rst_n] -to [get_clocks host_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
