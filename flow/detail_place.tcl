source [file join [file dirname [info script]] settings.tcl]

read_stage scan_stitch

# LEGALIZATION
# The slice-plan flops are FIRM and stay on their sites.
detailed_placement
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# CONSTRAINTS
# The chains are stitched by now, so every scan input is an endpoint.
check_setup -verbose

write_stage detail_place
