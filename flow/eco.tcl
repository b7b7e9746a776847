source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
read_stage_corners detail_route
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers
use_extraction_rules $extraction_rules
extract_for_timing

# POWER RECOVERY
# On sign-off's parasitics the recovery overshot its margin by 3 to 4 ps and
# took itself back, so it runs on the router's own extraction, which reads
# setup more cautiously, before the repair below. The derotator's product
# paths, the worst of release 1.1, are left out of it.
if {[info exists ::env(MEQ_ACTIVITY)]} {
  set derotator_cells {}
  foreach cell [get_fanin -to [get_pins u_derotator.product_*/D] -only_cells] {
    if {[get_full_name $cell] ne {}} {
      lappend derotator_cells $cell
    }
  }
  puts "derotator product cones: [llength $derotator_cells] cells"
  report_checks -path_delay max -scenes func_ss -to [get_pins u_derotator.product_*/D] -format end -group_path_count 3
  set_dont_touch $derotator_cells
  recover_power_routed $eco_recovery_margin func_ss
  unset_dont_touch $derotator_cells
  report_checks -path_delay max -scenes func_ss -to [get_pins u_derotator.product_*/D] -format end -group_path_count 3
}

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
