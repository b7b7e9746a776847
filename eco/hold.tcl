source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
read_layout $layout_dir/edit.odb $signoff_rc_dir

# Every cell now placed stays where it is, and only the hold cells of this
# stage are placed.
lock_release_cells
open_edit_session

# HOLD ON SIGN-OFF'S PARASITICS
# The router's own extraction read hold 2.6 ps more hopeful than sign-off on
# release 1.0, so the ends are chosen on sign-off's files. Only the ends
# under the target are padded, and only up to it.
report_corners
report_hold_ends $hold_target
remember_cells
unset_dont_use $hold_cells
repair_hold_in_place $hold_target
set_dont_use $hold_cells
report_hold_ends $hold_target
collect_new_cells hold

# PLACE AND ROUTE THE HOLD CELLS
detailed_placement
check_placement
global_connect
report_edit hold [route_edit_session]
unlock_release_cells

report_corners
write_stage eco
