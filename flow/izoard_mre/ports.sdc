source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
# Each port is taken to face a BUFx2 of the neighbouring block and 5 fF, about 20 um of wire and one register input.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set clk_edge [at_mean_arrival clk]
set host_clk_edge [at_mean_arrival host_clk]

# MAIN CLOCK: TAP LANES
set tap_inputs [get_ports {tap?_valid tap?_sop tap?_eop tap?_data* tap?_meta*}]
set_input_delay {*}$clk_edge -max 613 $tap_inputs
set_input_delay {*}$clk_edge -min 0 $tap_inputs

set tap_outputs [get_ports {tap?_dec_valid tap?_dec_sample}]
set_output_delay {*}$clk_edge -max 613 $tap_outputs
set_output_delay {*}$clk_edge -min 0 $tap_outputs

# MAIN CLOCK: MIRROR CHANNELS
set mirror_inputs [get_ports mir?_ready]
set_input_delay {*}$clk_edge -max 424 $mirror_inputs
set_input_delay {*}$clk_edge -min 0 $mirror_inputs

set mirror_outputs [get_ports {mir?_valid mir?_sop mir?_eop mir?_data*}]
set_output_delay {*}$clk_edge -max 424 $mirror_outputs
set_output_delay {*}$clk_edge -min 0 $mirror_outputs

# MAIN CLOCK: POWER SEQUENCER
set sequencer_inputs [get_ports {pwr_iso_en pwr_sw_rst_n}]
set_input_delay {*}$clk_edge -max 470 $sequencer_inputs
set_input_delay {*}$clk_edge -min 0 $sequencer_inputs

# HOST CLOCK: PUNT CHANNEL
set punt_inputs [get_ports punt_ready]
set_input_delay {*}$host_clk_edge -max 500 $punt_inputs
set_input_delay {*}$host_clk_edge -min 0 $punt_inputs

set punt_outputs [get_ports {punt_valid punt_sop punt_eop punt_data*}]
set_output_delay {*}$host_clk_edge -max 500 $punt_outputs
set_output_delay {*}$host_clk_edge -min 0 $punt_outputs

# SCAN
# Scan ports get a quarter of their clock's period outside. Chain 21 shifts on host_clk, the others on clk.
set host_chain 21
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

# ASYNCHRONOUS RESETS
# rst_n and host_rst_n assert at any time and are released through synchronizers, so rst_n gets no input
# delay. host_rst_n also reaches the partition's plain synchronizer on clk as data, whose first stage would be
# left unconstrained, so it gets an input delay of 0 on clk. Their paths are bounded to one clk period, and
# removal is not checked.
set_input_delay 0 -clock clk [get_ports host_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# CLOCK CROSSINGS
# clk and host_clk are asynchronous. The isolation state is the only signal that crosses at this level, into a
# synchronizer's first stage on host_clk, so it is bounded to one clk period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
