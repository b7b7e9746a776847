source [file join [file dirname [info script]] .. flow settings.tcl]

set corner ss
if {[info exists ::env(MEQ_CORNER)]} { set corner $::env(MEQ_CORNER) }
if {$corner eq "ss"} {
  set files $liberty_files
} elseif {$corner eq "ff"} {
  set files $fast_liberty_files
} else {
  error "unknown corner $corner"
}
set odb_file $layout_dir/final.odb
set spef_file $layout_dir/final.spef
foreach file [concat $files $odb_file $spef_file $sdc_file] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    error "cannot read $file"
  }
}
foreach file $files {
  read_liberty $file
}
read_db $odb_file

# CONSTRAINTS
# Every mode holds scan_en constant, so its case analysis is lifted and the
# port is timed as a data input with an input delay of 0 after an ideal clk
# edge. clock_tree_built stays unset, because with it the port delays would
# count from a register's clock pin, and such a delay cannot be replaced.
read_sdc $sdc_file
set port [get_ports scan_en]
unset_case_analysis $port
set_input_delay 0 -clock clk $port
source $rc_script
read_spef $spef_file

# SCAN AND TEST ENABLE PINS
# Scan flip-flops and clock gates alike name the enable SE. The lockup
# latches have none.
set flops [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
set pins [concat $flops $gates]
if {[llength $pins] == 0} {
  error "no SE pin of a scan flip-flop or clock gate in $odb_file"
}

set reached {}
foreach pin [get_fanout -from $port -endpoints_only] {
  dict set reached [get_full_name $pin] 1
}
set missed {}
foreach pin $pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  error "scan_en does not reach [llength $missed] enable pins, the first [lindex $missed 0]"
}

# Cells of the tree between the port and the pins
set buffers 0
foreach cell [get_fanout -from $port -only_cells] {
  if {[get_full_name $cell] ne "" && ![regexp {^(SDF|ICG)} [get_property $cell ref_name]]} {
    incr buffers
  }
}

# ARRIVAL AND TRANSITION
set latest -1e30
set earliest 1e30
set worst_slew -1e30
foreach pin $pins {
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$early < $earliest} {
    set earliest $early
    set earliest_pin [get_full_name $pin]
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set slew_pin [get_full_name $pin]
  }
}

set report [open $layout_dir/scan_enable_$corner.rpt w]
puts $report "scan_en at [string toupper $corner], timed from the port with an input delay of 0"
puts $report "layout $odb_file"
puts $report "parasitics $spef_file"
puts $report "constraints $sdc_file, case analysis on scan_en lifted"
puts $report [format "pins %d (%d scan flip-flops, %d clock gates)" [llength $pins] [llength $flops] [llength $gates]]
puts $report [format "cells between port and pins %d" $buffers]
puts $report [format "latest arrival %.1f ps at %s" $latest $latest_pin]
puts $report [format "earliest arrival %.1f ps at %s" $earliest $earliest_pin]
puts $report [format "worst transition %.1f ps at %s" $worst_slew $slew_pin]
close $report
