source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]

# CHECK ON SIGN-OFF'S EXTRACTION
# The stage's routed database is timed on sign-off's extraction of that same
# database (MEQ_SIGNOFF_RC). Where an end misses, the stage repairs it in
# place, routes the edits and writes the database again, and the make rule
# extracts and checks once more. MEQ_SETTLE_REPAIR=0 checks only, and a
# miss then stops the flow with the ends named.
set stage $::env(MEQ_SETTLE_STAGE)
set repair [expr {![info exists ::env(MEQ_SETTLE_REPAIR)] || $::env(MEQ_SETTLE_REPAIR)}]
set status_file $layout_dir/${stage}_settle.txt
file delete $status_file
set clock_tree_built 1
read_layout $layout_dir/$stage.odb $::env(MEQ_SIGNOFF_RC)
report_corners

# The floors keep 2 ps of setup and 0.5 ps of hold above sign-off's limits,
# for the small differences between this timer and sign-off's on the same
# parasitics.
set setup_floor 2                ;# ps
set hold_floor 6.5               ;# ps, the hold goal is 6
proc ends_under {side floor} {
  set ends {}
  foreach scene $::scenes {
    foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 20 \
        -endpoint_path_count 1 -slack_max $floor] {
      lappend ends [format "%s %s %s %.2f" $scene $side [get_full_name [$path_end pin]] \
        [expr {[$path_end slack] * 1e12}]]
    }
  }
  return $ends
}
set misses [concat [ends_under max $setup_floor] [ends_under min $hold_floor]]
foreach miss $misses {
  puts "under floor: $miss"
}

set channel [open $status_file w]
if {[llength $misses] == 0} {
  puts $channel "settled"
  close $channel
  puts "settled: setup and hold above their floors in every scene"
  exit
}
if {!$repair} {
  puts $channel "unsettled [llength $misses] ends"
  close $channel
  error "[llength $misses] ends under the floors on sign-off's extraction, the first: [lindex $misses 0]"
}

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
puts $channel "repaired [llength $misses] ends"
close $channel
