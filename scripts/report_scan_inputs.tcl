source [file join [file dirname [info script]] .. flow settings.tcl]

# The functional mode at SS on sign-off's extraction of a routed layout.
# MEQ_STAGE names the database, MEQ_SIGNOFF_RC the folder of SS.spef, and
# MEQ_REPORT the table to write.
set stage final
if {[info exists ::env(MEQ_STAGE)]} { set stage $::env(MEQ_STAGE) }
set odb_file $layout_dir/$stage.odb
set spef_file $::env(MEQ_SIGNOFF_RC)/SS.spef
foreach file [concat $liberty_files $odb_file $spef_file $sdc_file] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    error "cannot read $file"
  }
}
read_libraries
read_db $odb_file
read_spef $spef_file
set clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no routed wire"
  }
  return [expr {[$wire getLength] / $::dbu}]
}

# CHAIN HEADS
# Each scan input is followed through its buffers and inverters to the first
# scan flip-flop of its chain.
set table [open $::env(MEQ_REPORT) w]
puts $table [join {port flop distance_um wire_um cells arrival_ps slack_ps sizes} "\t"]
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
foreach port [lsort -dictionary $ports] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set port_box [$bterm getBBox]
  set length [wire_length $net]
  set sizes {}
  set flop {}
  while {$flop eq {}} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "[$net getName] after [$bterm getName] has [llength $loads] loads"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        error "[$bterm getName] reaches [$inst getName] at [[$iterm getMTerm] getName]"
      }
      set flop $inst
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "[$bterm getName] passes [$inst getName] ($master)"
    }
    lappend sizes [regsub {_ASAP7_75t} $master {}]
    set net [[$inst findITerm Y] getNet]
    set length [expr {$length + [wire_length $net]}]
  }
  set flop_box [$flop getBBox]
  set distance [expr {(abs([$flop_box xCenter] - [$port_box xCenter]) + abs([$flop_box yCenter] - [$port_box yCenter])) / $dbu}]
  set pin [get_pins "[$flop getName]/SI"]
  set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set slack [get_property $pin slack_max]
  puts $table [join [list [$bterm getName] [string map {\\ {}} [$flop getName]] [format %.1f $distance] \
    [format %.1f $length] [llength $sizes] [format %.2f $arrival] [format %.2f $slack] [join $sizes ,]] "\t"]
}
close $table
