# Does the detailed router route a few nets again among wires it reads back?
#
# Loads a level's routed stage database (PROBE_DB), takes the wires out of
# the first 20 two-pin data nets and changes nothing else, then routes
# globally and runs one detailed-route iteration. In the seventh pass this
# stopped on pins without access points (DRT-1231) on the route stage's
# database, and on the first ECO's database too, which is why the partition's
# ECO routes every data net again (runs/signoff-7.rst). Run as a stage would
# be, with PROBE_OUT for the marker report.
source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/layout.tcl
load_layout $::env(PROBE_DB) slow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set taken 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] == 2 &&
      [$net getSigType] ne "CLOCK"} {
    puts "route-probe: wires of [$net getName] taken out"
    odb::dbWire_destroy [$net getWire]
    if {[incr taken] >= 20} {
      break
    }
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
detailed_route -output_drc $::env(PROBE_OUT)/route_probe_drc.rpt -droute_end_iter 1 -verbose 1
