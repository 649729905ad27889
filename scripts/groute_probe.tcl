# Global route of a database as the global-route stage starts it (the
# level's layer adjustments and routing layers), with congestion allowed,
# to compare grid options by their overflow before a run is started.
#
#   ODB     database (a tree database with a grid from scripts/grid_option.tcl)
#   REPORT  congestion report
source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
read_lefs
read_db $::env(ODB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $::env(REPORT)
set count 0
set overflow 0
if {[file exists $::env(REPORT)]} {
  set file [open $::env(REPORT)]
  set text [read $file]
  close $file
  set count [regexp -all {violation type} $text]
  foreach {match value} [regexp -all -inline {overflow:([0-9]+)} $text] {
    incr overflow $value
  }
}
puts "groute-probe: $count congested cells, total overflow $overflow"
