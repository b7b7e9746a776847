source [file join [file dirname [info script]] settings.tcl]

# CLOCK BALANCE ON ROUTED WIRES
# The tree builder balances clk on its own estimate, and routing adds to the
# spread by an amount that changes with the netlist by a few gates, most of
# all behind the clock gates of the lanes' combiners and the loop filter's
# capture, which lie far from the root. This stage times the routed layout as
# scripts/check_clock_tree.py reads it (the slow corner, the router's
# extraction, no derates: the earliest arrival of any clk sink against the
# latest), and while the spread is over the target it sizes up one clock
# cell at a time: the buffer or gate that drives the most late sinks and
# none of the early ones. A size that does not narrow the spread is taken
# back. The sized cells are legalized and their nets routed again. Slack and
# hold are left to the hold stage, which follows on sign-off's extraction of
# this layout.
set clock_tree_built 1
read_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers
use_extraction_rules $extraction_rules
extract_for_timing
unset_timing_derate

# Skew budget: 5% of clk's period (doc/floorplan.rst); the target keeps a
# tenth of it for the routing of the sized cells and the hold stage.
set clock_period [get_property [get_clocks clk] period]
set skew_budget [expr {0.05 * $clock_period}]
set skew_target [expr {0.9 * $skew_budget}]
set early_guard 5.0               ;# ps, a sized cell drives no sink this close to the earliest
set balance_rounds 40

# Sizes in order of drive. Clock cells stay LVT.
set size_ladders {
  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
   ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
}

proc next_size {master} {
  foreach ladder $::size_ladders {
    set index [lsearch -exact $ladder $master]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return {}
}

set block [ord::get_db_block]

# The clock cells above each sink, leaf first, up to the clock pin.
proc output_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

proc clock_cells_above {iterm} {
  set cells {}
  while {1} {
    set driver [output_driver $iterm]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} {
      error "clock sink [[$iterm getInst] getName] is driven through $master"
    }
    lappend cells $inst
    set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
  }
  return $cells
}

set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "no database pin for $name"
  }
  lappend sinks [list $pin $name [clock_cells_above $iterm]]
}
if {[llength $sinks] == 0} {
  error "clk reaches no sinks"
}

# Earliest arrival at the sinks (min), latest (max), and each sink's max.
proc measure {} {
  set low 1e9
  set high -1e9
  set arrivals {}
  foreach sink $::sinks {
    set pin [lindex $sink 0]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set low [expr {min($low, $early)}]
    set high [expr {max($high, $late)}]
    lappend arrivals [list $early $late]
  }
  return [list $low $high $arrivals]
}

lassign [measure] low high arrivals
set start_spread [expr {$high - $low}]
puts [format "clock balance: clk from %.1f to %.1f ps, spread %.1f ps, target %.1f ps (budget %.1f)" \
  $low $high $start_spread $skew_target $skew_budget]

open_edit_session
set exhausted {}
set sized {}
for {set round 1} {$round <= $balance_rounds && $high - $low > $skew_target} {incr round} {
  # Late sinks under each clock cell, and the earliest arrival under it.
  array unset late_count
  array unset earliest
  foreach sink $sinks arrival $arrivals {
    lassign $arrival early late
    foreach inst [lindex $sink 2] {
      set key [$inst getName]
      if {![info exists earliest($key)] || $early < $earliest($key)} {
        set earliest($key) $early
      }
      if {$late > $low + $skew_target} {
        incr late_count($key)
      }
    }
  }
  set best {}
  set best_count 0
  foreach key [lsort [array names late_count]] {
    set inst [$block findInst $key]
    if {$key in $exhausted || [$inst isDoNotTouch] || $earliest($key) < $low + $early_guard
        || [next_size [[$inst getMaster] getName]] eq {}} {
      continue
    }
    if {$late_count($key) > $best_count} {
      set best $inst
      set best_count $late_count($key)
    }
  }
  if {$best eq {}} {
    puts "clock balance: no clock cell left to size"
    break
  }
  set old_master [$best getMaster]
  set new_name [next_size [$old_master getName]]
  $best swapMaster [[ord::get_db] findMaster $new_name]
  lassign [measure] new_low new_high new_arrivals
  if {$new_high - $new_low < $high - $low - 0.1} {
    puts [format "round %d: %s %s to %s (%d late sinks): spread %.1f ps" $round [$best getName] \
      [$old_master getName] $new_name $best_count [expr {$new_high - $new_low}]]
    dict set sized [$best getName] $new_name
    set low $new_low
    set high $new_high
    set arrivals $new_arrivals
  } else {
    $best swapMaster $old_master
    lappend exhausted [$best getName]
    puts [format "round %d: %s to %s kept back (spread %.1f ps)" $round [$best getName] $new_name \
      [expr {$new_high - $new_low}]]
  }
}
puts [format "clock balance: %d cells sized, spread %.1f ps on the old wires" [dict size $sized] \
  [expr {$high - $low}]]

# Only the sized cells may move.
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
detailed_placement
check_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
foreach {key value} [route_edit_session] {
  puts "clock balance routing: $key $value"
}

extract_for_timing
unset_timing_derate
lassign [measure] low high arrivals
puts [format "clock balance: clk from %.1f to %.1f ps after routing, spread %.1f ps (%.1f before)" \
  $low $high [expr {$high - $low}] $start_spread]
report_clock_latency

write_stage clock_balance
