source [file join [file dirname [info script]] .. flow settings.tcl]

set report [open $layout_dir/check_views.rpt w]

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
set views [list \
  gds final.gds \
  lef meq.lef \
  liberty_ss meq_ss.lib \
  liberty_ff meq_ff.lib \
  netlist final.v \
  spef $spef_view \
  sdc_func meq_func.sdc \
  sdc_shift meq_shift.sdc]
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
  foreach file [lsort -unique [concat $liberty_files $fast_liberty_files]] {
    read_liberty $file
  }
}

# VIEWS AS THE TOP READS THEM
set netlist_linked 0
set lef_read [load lef { read_lef $path(lef) }]
foreach corner {ss ff} {
  load liberty_$corner { read_liberty $path(liberty_$corner) }
}
if {[load netlist { read_verilog $path(netlist); link_design meq }]} {
  set netlist_linked 1
  load spef { read_spef -name routed $path(spef) }
  load sdc_func { read_sdc -mode func $path(sdc_func) }
  load sdc_shift { read_sdc -mode shift $path(sdc_shift) }
  foreach mode {func shift} {
    load scene_$mode {
      define_scene ${mode}_ss -mode $mode -liberty $liberty_files -spef routed
      define_scene ${mode}_ff -mode $mode -liberty $fast_liberty_files -spef routed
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
foreach corner {ss ff} {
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
    foreach corner {ss ff} {
      foreach side {max min} {
        puts $report [format "slack %s %s %s %.2f" $mode $corner $side \
          [worst_slack -$side -scene ${mode}_$corner]]
      }
    }
  }
}

puts $report end
close $report
