source [file join [file dirname [info script]] settings.tcl]

set clock_tree_built 1
# The stage before fill: the ECO stage, or the hold stage on sign-off's
# parasitics where a release has one.
set final_from eco
if {[info exists ::env(MEQ_FINAL_FROM)]} { set final_from $::env(MEQ_FINAL_FROM) }
read_stage_corners $final_from

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
# Sign-off reads the DEF. Both are written before extraction, which drops
# the router's patches.
write_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $layout_dir/final.v

# PARASITICS
use_extraction_rules $extraction_rules
extract_for_spef
write_spef $layout_dir/final.spef

# REPORTS
extract_for_timing
report_corners
report_clock_skew
report_clock_latency
report_design_area

# CLOCK TREE RECORD
# Latencies at the slow corner without derates, for the tree check.
unset_timing_derate
sta::redirect_file_begin $layout_dir/clock_tree.rpt
report_clock_latency -corner func_ss
sta::redirect_file_end
