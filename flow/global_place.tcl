source [file join [file dirname [info script]] settings.tcl]

read_stage slice_plan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# PLACEMENT
# The slice-plan flops are FIRM, so the placer takes them as fixed.
global_placement -timing_driven -routability_driven -density $place_density

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# CONGESTION
global_route -allow_congestion -congestion_report_file $layout_dir/global_place_congestion.rpt

write_stage global_place
