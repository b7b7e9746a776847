source [file join [file dirname [info script]] .. flow settings.tcl]

# Release 1.2 reads its views back one corner a session, as sign-off times
# them, from views written for that corner alone.
set corners {ss ff}
set report_name check_views.rpt
if {[info exists ::env(MEQ_VIEW_CORNER)]} {
  set corners $::env(MEQ_VIEW_CORNER)
  if {$corners ni {ss ff}} {
    error "unknown corner $corners"
  }
  set report_name check_views_$corners.rpt
}
set report [open $layout_dir/$report_name w]
set suffix ""
if {[llength $corners] == 1} {
  puts $report "corner $corners"
  set suffix _$corners
}
set corner_liberty [dict create ss $liberty_files ff $fast_liberty_files]

# Every failure to read is written to the report, and the session goes on
# with the next view, so that the report names all of them.
proc load {view script} {
  if {[catch {uplevel #0 $script} message]} {
    puts $::report "error $view [string map {"\n" " "} $message]"
    return 0
  }
  puts $::report "loaded $view"
  return 1
}

# VIEW FILES
set spef_view final.spef
if {[info exists ::env(MEQ_SPEF_VIEW)]} { set spef_view $::env(MEQ_SPEF_VIEW) }
set views [list gds final.gds lef meq.lef]
foreach corner $corners {
  lappend views liberty_$corner meq_$corner.lib
}
lappend views netlist final.v spef $spef_view
foreach mode {func shift} {
  lappend views sdc_$mode$suffix meq_$mode$suffix.sdc
}
foreach {view name} $views {
  set path($view) $layout_dir/$name
  if {[file isfile $path($view)] && [file size $path($view)] > 0} {
    puts $report "file $view $path($view) [file size $path($view)]"
  } else {
    puts $report "missing $view $path($view)"
  }
}

# PLATFORM
load platform {
  read_lef $tech_lef
  foreach file $cell_lefs {
    read_lef $file
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach file [lsort -unique [concat {*}[lmap corner $corners { dict get $corner_liberty $corner }]]] {
    read_liberty $file
  }
}

# VIEWS AS THE TOP READS THEM
set netlist_linked 0
set lef_read [load lef { read_lef $path(lef) }]
foreach corner $corners {
  load liberty_$corner { read_liberty $path(liberty_$corner) }
}
if {[load netlist { read_verilog $path(netlist); link_design meq }]} {
  set netlist_linked 1
  load spef { read_spef -name routed $path(spef) }
  foreach mode {func shift} {
    load sdc_$mode$suffix { read_sdc -mode $mode $path(sdc_$mode$suffix) }
  }
  foreach mode {func shift} {
    load scene_$mode {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_liberty $corner] -spef routed
      }
    }
  }
}

# ABSTRACT PINS
set master [[ord::get_db] findMaster meq]
if {$lef_read && $master ne "NULL"} {
  set units [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  puts $report [format "macro %s %s %.3f %.3f" [$master getName] [$master getType] \
    [expr {[$master getWidth] / $units}] [expr {[$master getHeight] / $units}]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        puts $report [format "lef_pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] \
          [$mterm getSigType] [$mterm getIoType] [$layer getName] \
          [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
          [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
      }
    }
  }
}

# MODEL PINS
foreach corner $corners {
  foreach pin [get_lib_pins -quiet meq_$corner/meq/*] {
    puts $report "liberty_pin $corner [get_name $pin] [get_property $pin direction]"
  }
}

# NETLIST PORTS AND TIMING
if {$netlist_linked} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    puts $report "port [$bterm getName] [$bterm getSigType] [$bterm getIoType]"
  }
  foreach mode {func shift} {
    foreach corner $corners {
      foreach side {max min} {
        puts $report [format "slack %s %s %s %.2f" $mode $corner $side \
          [worst_slack -$side -scene ${mode}_$corner]]
      }
    }
  }
}

puts $report end
close $report
