source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. eco common.tcl]

# LAST HOLD PADDING AND SETUP CHECK ON SIGN-OFF'S PARASITICS
# The router's extraction differs from sign-off's by an amount that changed
# sign between releases, so no fixed correction is applied to it. After
# detailed routing, the repair on the router's own extraction and the clock
# balance (flow/clock_balance.tcl), each corner is timed on sign-off's extraction of this layout, the ends under
# the hold target are padded to it with buffers alone, and setup is checked
# on the same files. MEQ_SIGNOFF_RC names the folder of SS.spef and FF.spef.
set signoff_rc_dir $::env(MEQ_SIGNOFF_RC)
set clock_tree_built 1
read_layout $layout_dir/clock_balance.odb $signoff_rc_dir

# Every cell now placed stays where it is; only the hold cells of this stage
# are placed.
lock_release_cells
open_edit_session

report_corners

# MACRO CLOCK PINS
# The tree builder balances each SRAM clock pin with the registers on its
# estimate, but on routed wires one bin-buffer SRAM came out 28 ps ahead of
# the mean of clk, which alone set the clock skew. An SRAM that leads the
# mean of its clock by more than the limit gets a clock buffer at its pin,
# of the size that brings it nearest to half the limit, so that its inputs
# need as little new hold padding as the skew allows.
set macro_clock_lead 15          ;# ps
set macro_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
proc clock_lead {pin clock} {
  return [expr {[mean_arrival $clock] - [get_property $pin arrival_max_rise]}]
}
remember_cells
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins "[$inst getName]/clk"]
  set clock [get_name [get_property $pin clocks]]
  set lead [clock_lead $pin $clock]
  puts [format "macro %s: clock pin %.1f ps before the mean of %s" [$inst getName] $lead $clock]
  if {$lead <= $macro_clock_lead} {
    continue
  }
  set box [[$inst findITerm clk] getBBox]
  set buffer [insert_buffer -load_pins [list $pin] -buffer_cell [lindex $macro_clock_buffers 0] \
    -location [list [expr {[$box xCenter] / $dbu - 2.0}] [expr {[$box yCenter] / $dbu}]] \
    -buffer_name clkbuf_macro_delay_ -net_name clknet_macro_delay_]
  set best {}
  foreach cell $macro_clock_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    set lead [clock_lead $pin $clock]
    puts [format "  with %s: %.1f ps before the mean" $cell $lead]
    set distance [expr {abs($lead - 0.5 * $macro_clock_lead)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $cell $distance]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  $buffer setDoNotTouch 1
  puts [format "macro %s: %s added at the clock pin, now %.1f ps before the mean" [$inst getName] \
    [lindex $best 0] [clock_lead $pin $clock]]
}
collect_new_cells clock

# SETUP ON SIGN-OFF'S PARASITICS
# The router's extraction read some long port paths more hopefully than
# sign-off after power recovery (-4 ps here where the router gave +6.6 ps),
# so the ends under the margin are repaired here first, in place. A margin
# of 3 ps reached +1.6 ps here and left -1.4 ps at sign-off after the hold
# cells were routed.
set signoff_setup_margin 10       ;# ps
remember_cells
repair_setup_in_place $signoff_setup_margin
if {$slvt_cap_by_slack} {
  hold_slvt_cap
}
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
