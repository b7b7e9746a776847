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
