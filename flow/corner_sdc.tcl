source [file join [file dirname [info script]] settings.tcl]

set mode $::env(MEQ_MODE)
if {$mode eq "func"} {
  set mode_sdc $sdc_file
} elseif {$mode eq "shift"} {
  set mode_sdc $shift_sdc_file
} else {
  error "unknown mode $mode"
}
set corner $::env(MEQ_CORNER)
if {$corner eq "ss"} {
  set files $liberty_files
} elseif {$corner eq "ff"} {
  set files $fast_liberty_files
} else {
  error "unknown corner $corner"
}

# LIBRARIES
# Sign-off times the clock gates from its own copies of the sequential
# libraries, which drop the when condition of the clock arc. A gate whose SE
# is held at 1, as in the shift mode, then passes the clock to its registers.
# The platform's file would stop it there and change the mean arrival.
set signoff_liberty $::env(MEQ_SIGNOFF_LIBERTY)
set copies 0
foreach file $files {
  set copy $signoff_liberty[file normalize $file]
  if {[file isfile $copy]} {
    set file $copy
    incr copies
  }
  read_liberty $file
}
if {$copies == 0} {
  error "no copy of a library of this corner in $signoff_liberty"
}

# LAYOUT
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $layout_dir/final.def
read_spef $::env(MEQ_SIGNOFF_RC)/[string toupper $corner].spef

# CONSTRAINTS
# The parasitics are read first, so that the port budgets take their
# reference register from the routed clock tree at this corner alone.
set clock_tree_built 1
read_sdc $mode_sdc
foreach clock {clk hclk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  puts "reference $clock [get_full_name $reference]"
  report_arrival $reference
}
report_worst_slack -max
report_worst_slack -min

# VIEW
set view_name meq_${mode}_$corner.sdc
set written $layout_dir/$view_name.written
write_sdc -no_timestamp -digits 4 $written
set source [open $written]
set text [read $source]
close $source
file delete $written

set view [open $layout_dir/$view_name w]
puts $view "# meq, $mode mode, [string toupper $corner] corner, written from the routed layout with propagated clocks."
puts $view "# Port delays count from the clock pin of the register nearest the mean arrival at this corner."
puts -nonewline $view $text
close $view
