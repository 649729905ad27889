# Hold endpoints of a routed database, by kind of pin.
#
# Loads a level's stage database with its extraction at the slow and fast
# corners and the flow's constraints (scan_en free, as the ECO judges hold),
# and writes every endpoint with less hold slack than PROBE_MARGIN (ps) to
# PROBE_OUT/hold_<stage>.txt: the kind of pin (D, SI, SE, macro/<pin>), its
# hold slack and its setup slack. Used to compare the hold of the route stage
# with that of an ECO's route (runs/signoff-7.rst). Run as a stage would be:
#   env LEVEL=izoard_sw BUILD_DIR=build FLOW_DIR=flow LIB_DIR=build/platform/lib \
#     VIEW_DIR=build/views PLATFORM_DIR=... SDC_FILE=flow/izoard_sw/place.sdc \
#     PROBE_DB=route PROBE_OUT=<folder> PROBE_MARGIN=25 openroad -exit scripts/hold_probe.tcl
source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/layout.tcl
set db $::env(PROBE_DB)
load_layout $db {slow fast}
set ::clock_tree_built 1
# The extraction is read before the constraints as well, so that the ports'
# reference register is chosen on the routed clocks, as the ECO stages and
# sign-off choose it; read after only, it put hold at req_data_q[40]/D at
# -23.6 ps in the fifteenth pass's third ECO, where the stages read -6.8.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/$db.spef
}
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/$db.spef
}
# Path ends die with the next timing update, so pins and slacks are taken
# before any setup slack is asked for.
set ends {}
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(PROBE_MARGIN)] {
  lappend ends [list [get_property $end endpoint] [get_property $end slack]]
}
set out [open $::env(PROBE_OUT)/hold_$db.txt w]
set kinds {}
foreach entry $ends {
  lassign $entry pin hold
  if {[get_property $pin is_port]} {
    set kind port
  } else {
    set name [get_property $pin lib_pin_name]
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind macro/[regsub {\[.*} $name {}]
    } else {
      set kind $name
    }
  }
  dict incr kinds $kind
  puts $out [format "%-14s %8.1f %8.1f %s" $kind $hold [get_property $pin slack_max] [get_full_name $pin]]
}
close $out
dict for {kind count} $kinds {
  puts "hold-probe: $kind $count endpoints under $::env(PROBE_MARGIN) ps"
}
