source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_libraries
read_verilog $netlist
link_design meq
read_sdc $sdc_file
set_thread_count $thread_count

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MEASURED AREA
# Flip-flops are counted at their scan twin's size, since the swap follows
# straight after this stage.
set cell_area 0.0
set macro_area 0.0
set buffer_macros {}
set weight_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub $scan_flop_pattern $name $scan_twin_pattern twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq $buffer_master} {
      lappend buffer_macros [$inst getName]
    } elseif {$name eq $weight_master} {
      lappend weight_macros [$inst getName]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "measured: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
if {[llength $buffer_macros] != 6 || [llength $weight_macros] != 4} {
  error "expected 6 buffer and 4 weight macros, found [llength $buffer_macros] and [llength $weight_macros]"
}

# OUTLINE
set row_height 0.27
set site_width 0.054
if {$core_width eq {} || $core_height eq {}} {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $macro_grid) * $macro_grid}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x1 $core_margin
set core_y1 $core_margin
set core_x2 [expr {$core_margin + $core_width}]
set core_y2 [expr {$core_margin + $core_height}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.3f" \
  $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $platform_dir/openRoad/make_tracks.tcl

# BIN BUFFER MACROS
# Sorted by name, the first three belong to bank A and the rest to bank B.
# MY turns the pin edge east, into the channel beside each macro.
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set buffer_macros [lsort -dictionary $buffer_macros]
lassign [master_size $buffer_master] buffer_width buffer_height
for {set i 0} {$i < 6} {incr i} {
  set column [expr {$i % 3}]
  set x [snap [expr {$core_x1 + $column * ($buffer_width + $bank_channel)}] $macro_grid]
  if {$i < 3} {
    set y $core_y1
  } else {
    set y [expr {floor(($core_y2 - $buffer_height) / $macro_grid) * $macro_grid}]
  }
  place_macro -macro_name [lindex $buffer_macros $i] -location [list $x $y] -orientation MY -exact
}
set west_edge [expr {$core_x1 + 3 * ($buffer_width + $bank_channel)}]

# WEIGHT MACROS
# Lane l takes the macro under g_lane[l], flush with the south edge, pins east.
lassign [master_size $weight_master] weight_width weight_height
set lanes_x1 [expr {$west_edge + $derotator_width}]
set lanes_x2 [expr {$core_x2 - $east_width}]
set lane_pitch [expr {($lanes_x2 - $lanes_x1) / 4.0}]
set strip_width [expr {$lane_pitch - $weight_width - 2 * $macro_halo}]
if {$strip_width < $min_row_width} {
  error [format "lane strip of %.2f um is too narrow for tapped rows" $strip_width]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set matches {}
  foreach name $weight_macros {
    if {[string first "g_lane\[$lane\].u_lane." [string map {\\ {}} $name]] == 0} {
      lappend matches $name
    }
  }
  if {[llength $matches] != 1} {
    error "lane $lane: expected one weight macro, found [llength $matches]"
  }
  set x [snap [expr {$lanes_x1 + $lane * $lane_pitch}] $macro_grid]
  place_macro -macro_name [lindex $matches 0] -location [list $x $core_y1] -orientation MY -exact
}
puts [format "regions: west to %.2f, derotator and host to %.2f, lanes %.2f wide to %.2f" \
  $west_edge $lanes_x1 $lane_pitch $lanes_x2]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Channels between the bank macros are left without rows, because rows
# narrower than the tap rule allows cannot hold a tap.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y -row_min_width $min_row_width

# PINS
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bin pins take the gap between the banks, next to the input registers.
set bin_y1 [expr {$core_y1 + $buffer_height + $macro_halo}]
set bin_y2 [expr {$core_y2 - $buffer_height - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports bin_*] -region left:$bin_y1-$bin_y2
set_io_pin_constraint -pin_names [get_ports sym_*] -region right:*

set host_x1 $west_edge
set host_x2 $lanes_x1
set_io_pin_constraint -pin_names [get_ports {ahb_* hclk hresetn}] -region top:$host_x1-$host_x2

set mid_x [expr {$die_width / 2.0}]
set clock_x1 [expr {$mid_x - $clock_pin_span / 2.0}]
set clock_x2 [expr {$mid_x + $clock_pin_span / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region top:$clock_x1-$clock_x2

# Scan pins take the south edge between the macros.
set_io_pin_constraint -pin_names [get_ports scan_*] -region bottom:*
set excludes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] == [expr {round($core_y1 * $dbu)}]} {
      set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
      set x2 [expr {[$box xMax] / double($dbu) + $macro_halo}]
      lappend excludes -exclude bottom:$x1-$x2
    }
  }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes

# PINS OF AN EARLIER RELEASE
# A release laid out anew for a top that keeps its floorplan names a table
# of the earlier release's pins in MEQ_PIN_TABLE (scripts/pin_table.py).
# Each signal pin then takes the layer and shape that it has there, since
# the pin placer's result follows the netlist.
proc copy_pins {table} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set channel [open $table]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^# .*units (\d+) per micron} $line -> units] && $units != [$block getDefUnits]} {
      error "$table: its units differ from the database's"
    }
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line "\t"] name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$tech findLayer $layer] eq "NULL"} {
      error "$table: cannot place '$line'"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    incr count
  }
  close $channel
  puts "$count pins placed from $table"
}

if {[info exists ::env(MEQ_PIN_TABLE)]} {
  copy_pins $::env(MEQ_PIN_TABLE)
}

report_design_area

write_stage floorplan
