source [file join [file dirname [info script]] settings.tcl]

read_stage pdn

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# LANE REGISTERS
# A flop named g_lane[l].u_lane.NAME[b]$... is bit b of register NAME. Names
# are compared without the escapes that the database keeps.
set registers [dict create]
set weight_macro [dict create]
set fixed_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {![regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} {
    if {[$inst isFixed] && ![$master isBlock]} {
      lappend fixed_cells $inst
    }
    continue
  }
  if {[$master isBlock]} {
    dict set weight_macro $lane $inst
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  regsub {\$.*$} $name {} bit_name
  if {[regexp {^(.*)\[(\d+)\]$} $bit_name -> register bit]} {
  } else {
    set register $bit_name
    set bit 0
  }
  dict lappend registers $lane [list $register $bit $inst]
}

# BLOCKED SITES
# Taps and end caps are already fixed in the rows, so a register row that
# would land on one moves to the next free row.
set blocked [dict create]
foreach inst $fixed_cells {
  set box [$inst getBBox]
  dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_is_free {y x1 x2} {
  if {![dict exists $::blocked $y]} {
    return 1
  }
  foreach span [dict get $::blocked $y] {
    if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
      return 0
    }
  }
  return 1
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# SITES
# Each planned flop is FIRM, which the placers and repairs leave in place.
set core [$block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_y2 [$core yMax]
set row_step [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set end_cap [[[ord::get_db] findMaster $tap_cell] getWidth]
set site [expr {round($site_width * $dbu)}]

proc on_site {x direction} {
  set sites [expr {double($x - $::core_x1) / $::site}]
  if {$direction eq "ceil"} {
    set sites [expr {ceil($sites)}]
  } else {
    set sites [expr {floor($sites)}]
  }
  return [expr {$::core_x1 + round($sites) * $::site}]
}

set lanes [lsort -integer [dict keys $weight_macro]]
set strip_width 0
set records {}
foreach lane $lanes {
  set macro_box [[dict get $weight_macro $lane] getBBox]
  set strip_x1 [expr {[on_site [expr {[$macro_box xMax] + $halo}] ceil] + $end_cap}]
  if {[dict exists $weight_macro [expr {$lane + 1}]]} {
    set next_box [[dict get $weight_macro [expr {$lane + 1}]] getBBox]
    set strip_x2 [expr {[on_site [expr {[$next_box xMin] - $halo}] floor] - $end_cap}]
    set strip_width [expr {$strip_x2 - $strip_x1}]
  } else {
    set strip_x2 [expr {$strip_x1 + $strip_width}]
  }
  # Columns are as wide as the widest flop of the lane, SDFHx1 at the least.
  set column_step [expr {round($slice_column_width * $dbu)}]
  set widths [dict create]
  foreach entry [dict get $registers $lane] {
    set inst [lindex $entry 2]
    set column_step [expr {max($column_step, [[$inst getMaster] getWidth])}]
    dict incr widths [lindex $entry 0]
  }
  set columns [expr {min($slice_columns, ($strip_x2 - $strip_x1) / $column_step)}]

  # Fold every register into rows of at most $columns bits, bit 0 west. Small
  # registers share a row when they fit whole.
  set bits [lsort -dictionary -index 0 [lsort -integer -index 1 [dict get $registers $lane]]]
  set plan {}
  set row_bits {}
  set previous {}
  foreach entry $bits {
    lassign $entry register bit inst
    set width [dict get $widths $register]
    if {$register ne $previous} {
      set free [expr {$columns - [llength $row_bits]}]
      if {[llength $row_bits] > 0 && ($width > $free || $width > $columns)} {
        lappend plan $row_bits
        set row_bits {}
      }
      set previous $register
    } elseif {[llength $row_bits] == $columns} {
      lappend plan $row_bits
      set row_bits {}
    }
    lappend row_bits $entry
  }
  if {[llength $row_bits] > 0} {
    lappend plan $row_bits
  }

  # Spread the register rows evenly over the strip, with logic rows between.
  set available [expr {($core_y2 - $core_y1) / $row_step}]
  set pitch [expr {$available / [llength $plan]}]
  if {$pitch < 2} {
    error "lane $lane: [llength $plan] register rows do not fit with room for logic"
  }
  set pitch [expr {min($pitch, $slice_row_pitch)}]
  set first [expr {($available - $pitch * [llength $plan]) / 2}]
  set row_index $first
  foreach row_bits $plan {
    set y [expr {$core_y1 + $row_index * $row_step}]
    set x2 [expr {$strip_x1 + [llength $row_bits] * $column_step}]
    while {![row_is_free $y $strip_x1 $x2]} {
      incr y $row_step
      if {$y >= $core_y2} {
        error "lane $lane: no free row for [lindex $row_bits 0 0]"
      }
    }
    set column 0
    foreach entry $row_bits {
      lassign $entry register bit inst
      set x [expr {$strip_x1 + $column * $column_step}]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend records [format "%s\t%s\t%d\t%d\t%.3f\t%.3f" \
        [$inst getName] $register $bit $lane [microns $x] [microns $y]]
      incr column
    }
    incr row_index $pitch
  }
  puts [format "lane %d: %d register bits in %d rows of up to %d columns, every %d rows" \
    $lane [llength $bits] [llength $plan] $columns $pitch]
}

# RECORD
set file [open $slice_file w]
puts $file "instance\tregister\tbit\tlane\tx\ty"
puts $file [join $records "\n"]
close $file

write_stage slice_plan
