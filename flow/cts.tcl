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
# The macro clock pins stay on the clock net. The tree builder takes each as
# a sink with its own leaf buffer and balances it with the registers.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst findITerm clk] getNet] eq "NULL"} {
    error "[$inst getName] has no clock"
  }
}

# TREES
build_clock_trees $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew
balance_clock_trees $clock_max_skew

# HCLK TRUNK DELAY
# The shift mode pulses both clocks together, so the paths from the host's
# registers into the datapath's are timed between the two trees. Buffers at
# the hclk pin bring the host's tree to the datapath's mean arrival, which
# spares the hold buffers that those paths would need.
proc mean_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

estimate_parasitics -placement
set hclk_pin [$block findBTerm hclk]
set hclk_location [list [expr {[[$hclk_pin getBBox] xCenter] / double($dbu)}] \
  [expr {[[$hclk_pin getBBox] yMin] / double($dbu) - 2.0}]]
set gap [expr {[mean_arrival clk] - [mean_arrival hclk]}]
set step 0
set index 0
while {$gap > $step / 2.0} {
  set buffer [insert_buffer -net [[$hclk_pin getNet] getName] -buffer_cell $hclk_delay_buffer \
    -location $hclk_location -buffer_name clkbuf_hclk_delay${index}_ -net_name clknet_hclk_delay${index}_]
  $buffer setDoNotTouch 1
  estimate_parasitics -placement
  set new_gap [expr {[mean_arrival clk] - [mean_arrival hclk]}]
  set step [expr {$gap - $new_gap}]
  set gap $new_gap
  incr index
}
puts [format "hclk trunk: %d buffers, mean arrival %.1f ps before clk's" $index $gap]
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS ALONG THE TREES
# The chains are stitched again in the order in which a walk of each tree
# meets the flops, nearest branch first, so that neighbours on a chain share
# a leaf buffer or the branch above it. Their skew is then small and mostly
# common path, and the shift paths need few hold buffers. Ports, lockup
# latches and the synchronizer rules stay as in the first stitching.
proc tree_walk {net x y} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match DLL* $master]} {
      continue
    }
    set box [$inst getBBox]
    lappend items [list $inst [$box xCenter] [$box yCenter] [string match SDFH* $master]]
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] inst item_x item_y
      set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] inst x y flop
    set items [lreplace $items $best $best]
    if {$flop} {
      lappend order [list $inst $x $y]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [tree_walk [$output getNet] $x $y] part x y
        lappend order {*}$part
      }
    }
  }
  return [list $order $x $y]
}

set walks {}
foreach domain {hclk clk} {
  set pin_box [[$block findBTerm $domain] getBBox]
  lassign [tree_walk [[$block findBTerm $domain] getNet] [$pin_box xCenter] [$pin_box yCenter]] part
  set walk {}
  foreach flop $part {
    lappend walk [concat $flop $domain]
  }
  dict set walks $domain $walk
}
set flops [concat [dict get $walks hclk] [dict get $walks clk]]
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}
if {[llength $flops] != $scan_flop_count} {
  error "the clock trees reach [llength $flops] of $scan_flop_count scan flops"
}

# Each chain keeps its ports: the net behind the scan_in buffer and the
# scan_out buffer's input.
set heads {}
set tails {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$head getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set head [[$inst findITerm Y] getNet]
    }
  }
  lappend heads $head
  set tail {}
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  if {$tail eq {}} {
    error "scan_out\[$chain\] has no buffer"
  }
  [$tail getInst] setDoNotTouch 0
  $tail disconnect
  lappend tails $tail
}

set lockup_nets {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    lappend lockup_nets [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
  }
}
set old_nets {}
foreach flop $flops {
  set iterm [[lindex $flop 0] findITerm SI]
  if {[$iterm getNet] ni $lockup_nets} {
    lappend old_nets [$iterm getNet]
  }
  $iterm disconnect
}
foreach net $lockup_nets {
  odb::dbNet_destroy $net
}

# Every chain takes its share of the hclk walk and then of the clk walk, so
# that it ends on a clk flop. A scan_out port is timed on clk, and an hclk
# flop at the end of a chain would make a crossing into it.
set records {}
set flop_count [llength $flops]
set hclk_walk [dict get $walks hclk]
set clk_walk [dict get $walks clk]
set hclk_count [llength $hclk_walk]
if {$chains_from_pins} {
  lassign [flops_at_pins $clk_walk scan_in] heads_at_pins clk_walk
  lassign [flops_at_pins $clk_walk scan_out] tails_at_pins clk_walk
}
set clk_first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {($chain + 1) * $flop_count / $scan_chains - $chain * $flop_count / $scan_chains}]
  set hclk_first [expr {$chain * $hclk_count / $scan_chains}]
  set hclk_last [expr {($chain + 1) * $hclk_count / $scan_chains - 1}]
  set hclk_part [lrange $hclk_walk $hclk_first $hclk_last]
  if {!$chains_from_pins} {
    set clk_last [expr {$clk_first + $size - [llength $hclk_part] - 1}]
    set order [concat $hclk_part [lrange $clk_walk $clk_first $clk_last]]
    set clk_first [expr {$clk_last + 1}]
  } else {
    # Release 1.3 puts its pin flops at both ends and the hclk share inside
    # the chain's share of the clk walk. The walk is cut where its flops come
    # nearest the hclk share, within the middle half, so that the wires
    # through both lockup latches stay short.
    set clk_last [expr {$clk_first + $size - [llength $hclk_part] - 3}]
    set clk_part [lrange $clk_walk $clk_first $clk_last]
    set clk_first [expr {$clk_last + 1}]
    lassign [lrange [lindex $hclk_part 0] 1 2] hclk_x hclk_y
    lassign [lrange [lindex $hclk_part end] 1 2] hclk_end_x hclk_end_y
    set cut [expr {[llength $clk_part] / 2}]
    set best_distance 1e18
    for {set index [expr {[llength $clk_part] / 4}]} {$index <= 3 * [llength $clk_part] / 4} {incr index} {
      lassign [lrange [lindex $clk_part [expr {$index - 1}]] 1 2] x y
      lassign [lrange [lindex $clk_part $index] 1 2] next_x next_y
      set distance [expr {abs($x - $hclk_x) + abs($y - $hclk_y) + abs($next_x - $hclk_end_x)
        + abs($next_y - $hclk_end_y)}]
      if {$distance < $best_distance} {
        set cut $index
        set best_distance $distance
      }
    }
    set order [concat [lrange $heads_at_pins $chain $chain] [lrange $clk_part 0 [expr {$cut - 1}]] $hclk_part \
      [lrange $clk_part $cut end] [lrange $tails_at_pins $chain $chain]]
  }
  set order [keep_synchronizers_off_ends $order]
  lassign [stitch_chain $chain $order [lindex $heads $chain]] net chain_records
  lappend records {*}$chain_records
  [lindex $tails $chain] connect $net
  [[lindex $tails $chain] getInst] setDoNotTouch 1
  puts "chain $chain: [llength $order] flops"
}
foreach net [lsort -unique $old_nets] {
  remove_unloaded $net
}
write_chains $layout_dir/cts_scan_chains.tsv $records
detailed_placement
estimate_parasitics -placement

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives arrivals.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_clock_arrivals

# SCAN ENABLE
repair_design -case_ports

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin
repair_hold $clock_tree_hold_margin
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
