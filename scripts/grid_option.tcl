# Rebuilds a level's power grid on a later database with some of its grid
# settings changed, so that grid options can be compared with
# scripts/grid_estimate.tcl on placed cells and the clock tree before a run
# from the grid stage is started. It runs the level's own grid script with
# its load and save replaced.
#
#   ODB   database with a grid (cts.odb, say)
#   OUT   database written with the new grid
#   SET   Tcl run after the level's settings, e.g. "set strap_m5 {0.12 0.072 1.35 0.3}"
set grid_file $::env(FLOW_DIR)/$::env(LEVEL)/grid.tcl
set file [open $grid_file]
set text [read $file]
close $file
set load "load_stage floorplan"
set save "save_stage grid"
if {[string first $load $text] < 0 || [string first $save $text] < 0} {
  error "grid-option: $grid_file has no '$load' or no '$save'"
}
# Every special wire of the supply nets goes, rails and rings included, and
# the grid script builds them all again.
set reload {
eval $::env(SET)
read_lefs
read_db $::env(ODB)
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
      incr removed
    }
  }
}
puts "grid-option: $removed special wires removed; $::env(SET)"
}
set text [string map [list $load $reload $save {write_db $::env(OUT)}] $text]
eval $text
