source [file join [file dirname [info script]] settings.tcl]

# One mode at one corner of a routed stage, on sign-off's extraction of that
# stage, timed as sign-off times it: one corner a session, its copies of the
# sequential libraries, and the port budgets from the register that this
# corner picks. The ends under the floors are written to MEQ_MISSES, one a
# line, and the file is empty when there are none.
set stage $::env(MEQ_SETTLE_STAGE)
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
read_def $layout_dir/$stage.def
read_spef $::env(MEQ_SIGNOFF_RC)/[string toupper $corner].spef
set clock_tree_built 1
read_sdc $mode_sdc
report_worst_slack -max
report_worst_slack -min

# ENDS UNDER THE FLOORS
# The floors keep 2 ps of setup and 0.5 ps of hold above sign-off's limits.
set floors {max 2 min 6.5}     ;# ps, the hold goal is 6
set misses [open $::env(MEQ_MISSES) w]
dict for {side floor} $floors {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
      -slack_max $floor] {
    set line [format "%s_%s %s %s %.2f" $mode $corner $side [get_full_name [$path_end pin]] \
      [expr {[$path_end slack] * 1e12}]]
    puts $misses $line
    puts "under floor: $line"
  }
}
close $misses
