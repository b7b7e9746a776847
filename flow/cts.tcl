source [file join [file dirname [info script]] settings.tcl]

read_stage_corners repair
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_wire_rc -clock -layer $clock_wire_layer

# PORT BUFFERS
# Every switching port must meet a buffer alone. scan_en is held constant in
# both modes and keeps its tree from the repair.
buffer_ports -inputs -outputs

# buffer_ports can leave a port bare (seen on a scan input whose only load
# was a scan flop), so every signal port is checked and buffered here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in {clk hclk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    puts "port buffer added on [$bterm getName]"
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  }
}

# Later repairs remove buffers that a path can do without, which left a scan
# input bare after routing. Port buffers are therefore kept from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] in {clk hclk}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
detailed_placement
estimate_parasitics -placement

# SRAM CLOCK PINS
# Left on the net, the macros would get a tree of their own, clocked well
# ahead of the registers. Their pins come off here and join the register
# tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend macro_clocks [list $iterm $net]
  $iterm disconnect
}

# TREES
build_clock_trees $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew

# MACROS ON THE REGISTER TREE
# Each macro gets a strong buffer beside its pin. A macro clock pin is a
# heavy load, so this buffer takes about twice a leaf buffer's delay. It is
# fed from the net of the nearest ungated leaf buffer or from the net one
# level above, whichever brings the macro closer to the mean arrival at the
# registers. Clock gates and their branches are left out.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      foreach load [$output getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set macro_buffer_gap 1.5
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best {}
  set best_distance 1e18
  foreach buffer [leaf_buffers $root] {
    set box [$buffer getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no leaf buffer of [$root getName] for [$macro getName]"
  }
  set feeds [list [[$best findITerm A] getNet]]
  foreach driver [[lindex $feeds 0] getITerms] {
    set parent [$driver getInst]
    if {[$driver isOutputSignal] && [string match BUF* [[$parent getMaster] getName]]} {
      lappend feeds [[$parent findITerm A] getNet]
    }
  }

  $iterm connect [lindex $feeds 0]
  set x [expr {[[$macro getBBox] xMax] / double($dbu) + $macro_halo + $macro_buffer_gap}]
  set y [expr {$pin_y / double($dbu)}]
  set clock_pin [get_pins [$macro getName]/clk]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $clock_pin -location [list $x $y] \
    -buffer_name clkbuf_macro${index}_ -net_name clknet_macro${index}_
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      set input [[$driver getInst] findITerm A]
    }
  }

  set chosen {}
  set best_gap 1e9
  foreach feed $feeds {
    $input disconnect
    $input connect $feed
    estimate_parasitics -placement
    set gap [expr {abs([get_property $clock_pin arrival_max_rise] - $mean_arrival)}]
    if {$gap < $best_gap} {
      set chosen $feed
      set best_gap $gap
    }
  }
  $input disconnect
  $input connect $chosen
  puts [format "%s fed from %s, %.1f ps from the mean arrival" [$macro getName] [$chosen getName] $best_gap]
  incr index
}
detailed_placement
estimate_parasitics -placement
balance_clock_trees $clock_max_skew

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives arrivals.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# SCAN ENABLE
repair_design -case_ports

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $clock_tree_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# SLVT CAP
hold_slvt_cap
estimate_parasitics -placement

# REPORTS
report_clock_skew
report_clock_latency
report_corners
report_cts
report_design_area

write_stage cts
