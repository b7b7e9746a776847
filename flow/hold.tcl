source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]

# LAST HOLD PADDING AND SETUP CHECK ON SIGN-OFF'S PARASITICS
# The router's extraction differs from sign-off's by an amount that changed
# sign between releases, so no fixed correction is applied to it. After
# detailed routing and the repair on the router's own extraction, each
# corner is timed on sign-off's extraction of this layout, the ends under
# the hold target are padded to it with buffers alone, and setup is checked
# on the same files. MEQ_SIGNOFF_RC names the folder of SS.spef and FF.spef.
set signoff_rc_dir $::env(MEQ_SIGNOFF_RC)
set clock_tree_built 1
read_layout $layout_dir/eco.odb $signoff_rc_dir

# Every cell now placed stays where it is; only the hold cells of this stage
# are placed.
lock_release_cells
open_edit_session

report_corners

# SETUP ON SIGN-OFF'S PARASITICS
# The router's extraction read some long port paths more hopefully than
# sign-off after power recovery (-4 ps here where the router gave +6.6 ps),
# so the ends under the margin are repaired here first, in place. A margin
# of 3 ps reached +1.6 ps here and left -1.4 ps at sign-off after the hold
# cells were routed.
set signoff_setup_margin 10       ;# ps
remember_cells
repair_setup_in_place $signoff_setup_margin
collect_new_cells setup
report_corners

report_hold_ends $hold_target
remember_cells
unset_dont_use $hold_cells
repair_hold_in_place $hold_target
set_dont_use $hold_cells
report_hold_ends $hold_target
collect_new_cells hold

detailed_placement
check_placement
global_connect
report_edit hold [route_edit_session]
unlock_release_cells

# The setup and hold figures that this stage reports are still on sign-off's
# extraction of the layout before the hold cells; the new wires are read by
# sign-off itself.
report_corners
write_stage hold
