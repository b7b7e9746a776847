source [file join [file dirname [info script]] .. flow settings.tcl]

# Setup slack of every endpoint in the functional mode at SS, on a stage
# from the clock tree on, with clocks propagated: after the tree on
# placement's wire estimate, at global route on the router's estimate of
# the global routes (routed again here from the stage's database). MEQ_STAGE
# names the database and MEQ_REPORT the table to write: one row an endpoint
# whose worst slack is under the period, with its slack, its worst path's
# start and the cells at both ends.
set stage $::env(MEQ_STAGE)
set odb_file $layout_dir/$stage.odb
foreach file [concat $liberty_files $odb_file $sdc_file] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    error "cannot read $file"
  }
}
set clock_tree_built 1
read_stage_corners $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "global_route"} {
  set_global_routing_layer_adjustment $signal_layers $routing_adjustment
  global_route
  estimate_parasitics -global_routing
  set estimate global_route
} elseif {$stage in {cts repair}} {
  estimate_parasitics -placement
  set estimate placement
} else {
  error "no gap report for stage $stage"
}
report_worst_slack -max
report_tns -max

set period [get_property [get_clocks clk] period]
set ends [find_timing_paths -path_delay max -scene func_ss -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $period]
proc pin_cell {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}
set table [open $::env(MEQ_REPORT) w]
puts $table "# stage $stage, wires $estimate, scene func_ss, clocks propagated, period $period ps"
puts $table [join {slack_ps end end_cell start start_cell start_clock end_clock} "\t"]
set rows 0
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  puts $table [join [list [format %.1f [get_property $end slack]] \
    [get_full_name $end_pin] [pin_cell $end_pin] \
    [get_full_name $start_pin] [pin_cell $start_pin] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] "\t"]
  incr rows
}
close $table
if {$rows == 0} {
  error "no endpoint under the period"
}
puts "gap report: $rows endpoints under $period ps in $::env(MEQ_REPORT)"
