source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
read_stage_corners detail_route
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers
use_extraction_rules $extraction_rules
extract_for_timing

# BEFORE
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# REPAIR ON EXTRACTED WIRES
# Each round sizes and buffers on the extracted parasitics, routes the
# touched nets again and extracts once more. A round that loses is undone.
report_hold_ends $eco_hold_margin
unset_dont_use $hold_cells
repair_routed $eco_setup_margin $eco_hold_margin
set_dont_use $hold_cells

# THRESHOLD RECOVERY BY SLACK
# The router's power recovery below is all or nothing: where its last step,
# which resizes some 8,000 cells at once, lands under its margin, it takes
# its whole result back, and on which netlist that happens changes with a
# few gates. This step follows it in every case. Each SLVT cell goes back to its LVT
# twin, the cell with the most setup slack first, and keeps the swap only
# where the worst slack at its outputs stays at or above the margin; a swap
# that costs more is undone alone. The twins share the footprint and the
# pins, so no wire changes. The scan input repeaters keep their sizes, as
# they do in the power recovery.
proc recover_vt_by_slack {margin} {
  set ranked {}
  set repeaters [scan_input_repeaters]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] || $inst in $repeaters
        || ![string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      continue
    }
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst >= $margin} {
      lappend ranked [list $inst $worst]
    }
  }
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set inst [lindex $entry 0]
    set master [$inst getMaster]
    regsub {_SL$} [$master getName] {_L} twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < $margin} {
      $inst swapMaster $master
    } else {
      incr kept
    }
  }
  puts "threshold recovery: $kept of [llength $ranked] SLVT cells with $margin ps of setup slack back to LVT"
  report_worst_slack -max
}

# POWER RECOVERY
# The recovery takes its whole result back where its last step lands under
# the margin, and that step overshoots by 2 to 5 ps. It therefore runs to a
# margin of 0 on the router's own extraction, which reads setup more
# cautiously than sign-off, after the repair above, and a second repair
# then brings the ends that it left under the margin back to it.
if {[info exists ::env(MEQ_ACTIVITY)]} {
  set recovery_setup_margin 6     ;# ps
  report_checks -path_delay max -scenes func_ss -to [get_pins u_derotator.product_*/D] -format end -group_path_count 3
  recover_power_routed 0 func_ss
  unset_dont_use $hold_cells
  repair_routed $recovery_setup_margin $eco_hold_margin
  set_dont_use $hold_cells
  report_window_power func_ss
  recover_vt_by_slack $eco_setup_margin
  report_window_power func_ss
  report_checks -path_delay max -scenes func_ss -to [get_pins u_derotator.product_*/D] -format end -group_path_count 3
}

hold_slvt_cap

# ANTENNAS
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations after the ECO"
}

# The database is written before extraction, which drops the router's patches.
write_stage eco

# AFTER
extract_for_timing
report_corners
report_clock_skew
report_design_area
