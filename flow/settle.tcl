source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]

# REPAIR ON SIGN-OFF'S EXTRACTION
# flow/settle_check.tcl found ends under its floors on sign-off's extraction
# of this routed stage (MEQ_MISSES). They are repaired in place on the same
# extraction, the edits are routed and the stage is written again, and the
# make rule extracts and checks once more.
set stage $::env(MEQ_SETTLE_STAGE)
set channel [open $::env(MEQ_MISSES)]
set misses [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $misses] == 0} {
  error "no ends to repair in $::env(MEQ_MISSES)"
}
foreach miss $misses {
  puts "under floor: $miss"
}
set clock_tree_built 1
read_layout $layout_dir/$stage.odb $::env(MEQ_SIGNOFF_RC)
report_corners

# REPAIR IN PLACE
# As in the hold stage, setup is repaired to a margin first and hold is then
# padded to its target with buffers alone.
set setup_target 10              ;# ps
lock_release_cells
open_edit_session
remember_cells
repair_setup_in_place $setup_target
unset_dont_use $hold_cells
repair_hold_in_place $hold_target
set_dont_use $hold_cells
collect_new_cells settle
report_corners

detailed_placement
check_placement
global_connect
report_edit settle [route_edit_session]
unlock_release_cells
write_stage $stage
