source [file join [file dirname [info script]] settings.tcl]

# One corner a session, because a view written with both corners loaded
# takes the slow clock-to-output into the fast model too.
set corner ss
if {[info exists ::env(MEQ_CORNER)]} { set corner $::env(MEQ_CORNER) }
if {$corner eq "ss"} {
  set files $liberty_files
} elseif {$corner eq "ff"} {
  set files $fast_liberty_files
} else {
  error "unknown corner $corner"
}
foreach file $files {
  read_liberty $file
}
read_db $layout_dir/final.odb

# CONSTRAINTS
# The driving cell on the clock port would count into every arc of the
# model, so the views are timed from a copy of the constraints without it.
set source [open $sdc_file]
set text [read $source]
close $source
set abstract_sdc $layout_dir/meq_abstract_$corner.sdc
set copy [open $abstract_sdc w]
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
set clock_tree_built 1
read_sdc $abstract_sdc
source $rc_script

# PARASITICS
# A folder of sign-off's extraction, when given, replaces the router's SPEF,
# and each corner reads its own file from it.
set spef $layout_dir/final.spef
if {[info exists ::env(MEQ_SIGNOFF_RC)]} {
  set spef $::env(MEQ_SIGNOFF_RC)/[string toupper $corner].spef
}
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# VIEWS
set model $layout_dir/meq_$corner.lib
write_timing_model -library_name meq_$corner -cell_name meq $model

# MODEL NOTE
set source [open $model]
set lines [split [read $source] "\n"]
close $source
set at [lsearch -regexp $lines {^library\s*\(}]
if {$at < 0} {
  error "no library group in $model"
}
set note [list \
  "  /* meq, functional mode (scan_en held at 0), [string toupper $corner] corner. */" \
  "  /* Arcs through an SRAM macro and the minimum period rest on its typical-only view and are estimates. */"]
set target [open $model w]
puts -nonewline $target [join [linsert $lines [expr {$at + 1}] {*}$note] "\n"]
close $target
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/meq.lef
}
