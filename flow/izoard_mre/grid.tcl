source $::env(FLOW_DIR)/common/platform.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/common/floorplan_util.tcl
load_stage floorplan
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set die [[ord::get_db_block] getDieArea]
set die_x1 [microns [$die xMax]]

# SUPPLIES
# The partition keeps its own rail on its VDD_SW pin, and every other cell and
# macro is always on.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $switched_net -inst_pattern "^[partition_instance]\$" -pin_pattern "^${switched_net}\$" -power
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net -secondary_power $switched_net

# ALWAYS-ON GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7} {
  lassign [set strap_[string tolower $layer]] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset \
    -nets [list $power_net $ground_net]
}

# The east strip and the two bands are narrower than a strap pitch, so each
# gets its own pair of straps, which the M8 rows then reach. A single pair
# still needs a pitch, which is then of no effect.
set single $bump_pitch
lassign $strap_m5 width spacing
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -number_of_straps 1 \
  -offset [expr {$core_x1 - $core_x0 - $east_strip / 2 - $width - $spacing / 2}] -pitch $single \
  -nets [list $power_net $ground_net]
lassign $strap_m7 width spacing
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -number_of_straps 1 \
  -offset [expr {$core_x1 - $core_x0 - $east_strip / 2 - $width - $spacing / 2}] -pitch $single \
  -nets [list $power_net $ground_net]
lassign $strap_m6 width spacing
foreach band_y [list [expr {$band / 2}] [expr {$core_y1 - $core_y0 - $band / 2}]] {
  add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -number_of_straps 1 \
    -offset [expr {$band_y - $width - $spacing / 2}] -pitch $single -nets [list $power_net $ground_net]
}

# M8 AND M9 MESH
lassign $strap_m8 width spacing pitch offset
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -nets $m8_nets

lassign $strap_m9 width spacing
set pair_pitch [expr {2 * ($width + $spacing)}]
foreach region $m9_regions {
  lassign $region net from to
  set pairs [expr {int(floor(($to - $from + $spacing) / $pair_pitch))}]
  add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pair_pitch -offset $from \
    -number_of_straps $pairs -nets [list $ground_net $net]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via89_cut_pitch

# MACROS
# The partition is joined from the M8 rows to its M7 pins, the session macros
# from M5 to their M4 rails.
define_pdn_grid -name partition -macro -instances "^[partition_instance]\$" -voltage_domains CORE \
  -halo $partition_halo
add_pdn_connect -grid partition -layers {M7 M8}
define_pdn_grid -name session -macro -cells fakeregfile_32x46 -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid session -layers {M4 M5}

pdngen

foreach net [list $power_net $ground_net $switched_net] {
  check_power_grid -net $net -floorplanning
}
save_stage grid
