source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
read_stage_corners cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL ROUTE
# Overflow stops the stage here, because detailed routing is only worth
# starting on a route that fits.
global_route -congestion_report_file $layout_dir/global_route_congestion.rpt \
  -guide_file $layout_dir/global_route.guide
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin
hold_slvt_cap
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
set antennas [check_antennas]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# REPORTS
report_corners
report_clock_skew
report_design_area

write_stage global_route
