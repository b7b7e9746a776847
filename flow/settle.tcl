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

# NAMED HOLD ENDS
# The worst shortfall of each hold end against the check's floor, and the
# router's own slack there before the repair.
set hold_floor 6.5               ;# ps, the check's
set hold_step_margin 0.5         ;# ps
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "no pin $name"
  }
  return $pin
}
proc end_slack {pin scene} {
  set ends [find_timing_paths -path_delay min -scene $scene -to $pin -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no hold path to [get_full_name $pin] in $scene"
  }
  return [get_property [lindex $ends 0] slack]
}
set shortfalls [dict create]
foreach miss $misses {
  lassign $miss scene side name slack
  set shortfall [expr {$hold_floor + $hold_step_margin - $slack}]
  if {$side eq "min" && (![dict exists $shortfalls $name] || $shortfall > [lindex [dict get $shortfalls $name] 1])} {
    dict set shortfalls $name [list $scene $shortfall]
  }
}
set before [dict create]
dict for {name entry} $shortfalls {
  dict set before $name [end_slack [find_pin $name] [lindex $entry 0]]
}

# REPAIR IN PLACE
# As in the hold stage, setup is repaired to a margin first and hold is then
# padded to its target with buffers alone.
set setup_target 10              ;# ps
lock_release_cells
open_edit_session
remember_cells
repair_setup_in_place $setup_target
if {$slvt_cap_by_slack} {
  hold_slvt_cap
}
unset_dont_use $hold_cells
repair_hold_in_place $hold_target
set_dont_use $hold_cells

# The router times the port budgets from other registers than sign-off, so
# a hold end that the check named can read above the target here and get no
# padding above (release 1.3's rst_n_q and in_sob). Such an end gets a hold
# cell at its pin, the smallest that adds what the repair left of the
# check's shortfall in the router's own timing.
dict for {name entry} $shortfalls {
  lassign $entry scene shortfall
  set pin [find_pin $name]
  set need [expr {$shortfall - ([end_slack $pin $scene] - [dict get $before $name])}]
  if {$need <= 0} {
    continue
  }
  set start [end_slack $pin $scene]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $hold_cells 0] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name settle_hold_ -net_name settle_hold_net_]
  foreach cell $hold_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set gain [expr {[end_slack $pin $scene] - $start}]
    if {$gain >= $need} {
      break
    }
  }
  puts [format "settle: %s at %s, %.2f ps more hold in %s for %.2f ps needed" $cell $name $gain $scene $need]
}
collect_new_cells settle
report_corners

detailed_placement
check_placement
global_connect
report_edit settle [route_edit_session]
unlock_release_cells
write_stage $stage
