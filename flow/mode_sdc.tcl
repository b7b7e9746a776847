source [file join [file dirname [info script]] settings.tcl]

set mode func
if {[info exists ::env(MEQ_MODE)]} { set mode $::env(MEQ_MODE) }
if {$mode eq "func"} {
  set mode_sdc $sdc_file
} elseif {$mode eq "shift"} {
  set mode_sdc $shift_sdc_file
} else {
  error "unknown mode $mode"
}

read_libraries
read_db $layout_dir/final.odb
source $rc_script

# The view is written at SS, so it takes that corner's file of sign-off's
# extraction when a folder of it is given.
set spef $layout_dir/final.spef
if {[info exists ::env(MEQ_SIGNOFF_RC)]} {
  set spef $::env(MEQ_SIGNOFF_RC)/SS.spef
}
read_spef $spef

# CONSTRAINTS
# The parasitics are read first, so that the port budgets take their
# reference register from the routed clock tree.
set clock_tree_built 1
read_sdc $mode_sdc
report_worst_slack -max
report_worst_slack -min

# VIEW
set written $layout_dir/meq_$mode.sdc.written
write_sdc -no_timestamp $written
set source [open $written]
set text [read $source]
close $source
file delete $written

set view [open $layout_dir/meq_$mode.sdc w]
puts $view "# meq, $mode mode, written from the routed layout at SS with propagated clocks."
puts $view "# Port delays count from the clock pin of a register near the mean arrival."
puts -nonewline $view $text
close $view
