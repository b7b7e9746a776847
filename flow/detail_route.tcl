source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
read_stage_corners global_route
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
detailed_route -output_drc $layout_dir/detail_route_drc.rpt -verbose 1

# ANTENNAS
# The kit gives no antenna rules, so this should find nothing.
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

# The database is written before extraction, which drops the router's patches.
write_stage detail_route

# TIMING ON EXTRACTED WIRES
use_extraction_rules $extraction_rules
extract_for_timing
report_corners
report_clock_skew
