source [file join [file dirname [info script]] .. tools eco_hooks.tcl]

# SETTINGS
set release_dir build/layout      ;# release 1.0's database before fill
set signoff_rc_dir build/eco/rc/parasitics
set hold_target 7                 ;# ps, 6 for timing flat in the top and 1 for the new wires
set new_cells {}
set new_registers {}

# A database with both modes at both corners. With a folder of sign-off's
# parasitics, each corner is timed on its own file, as sign-off times it.
proc read_layout {file {parasitics {}}} {
  if {[file normalize $::layout_dir] eq [file normalize $::release_dir]} {
    error "the edit must not write into the release's folder $::release_dir"
  }
  foreach file_name [lsort -unique [concat $::liberty_files $::fast_liberty_files]] {
    read_liberty $file_name
  }
  read_db $file
  read_constraints
  if {$parasitics ne {}} {
    read_spef -name slow_rc $parasitics/SS.spef
    read_spef -name fast_rc $parasitics/FF.spef
    foreach mode {func shift} {
      define_scene ${mode}_ss -mode $mode -liberty $::liberty_files -spef slow_rc
      define_scene ${mode}_ff -mode $mode -liberty $::fast_liberty_files -spef fast_rc
    }
  } else {
    foreach mode {func shift} {
      define_scene ${mode}_ss -mode $mode -liberty $::liberty_files
      define_scene ${mode}_ff -mode $mode -liberty $::fast_liberty_files
    }
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_thread_count $::route_thread_count
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  use_extraction_rules $::extraction_rules
}

# LOCKING
proc lock_release_cells {} {
  set ::locked_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells $inst
    }
  }
  puts "[llength $::locked_cells] cells of the release locked"
}

proc unlock_release_cells {} {
  foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
  }
}

# REGISTERS BY NAME
# A register is found by its RTL name, without the escapes and the suffix
# that synthesis gives it.
proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
  return $name
}

proc find_register {name} {
  if {![info exists ::registers]} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        set ::registers([register_name $inst]) $inst
      }
    }
  }
  if {![info exists ::registers($name)]} {
    error "no register $name"
  }
  return $::registers($name)
}

# The inverted output of a register, which is all that the scan flops have.
proc register_output {name} {
  return [output_net [find_register $name] QN]
}

# PORTS
proc input_port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "$port has no port buffer"
}

proc output_port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "$port has no driver"
}

# NEW CELLS
# A cell of the edit is named for its purpose. Its inputs are given as pin and
# net pairs, and its output net, named after the cell, is returned.
proc add_cell {kind name output inputs} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm $output] connect $net
  lappend ::new_cells $inst
  return $net
}

# A new register copies the master and the clock net of a register of its
# group, and is placed beside it until the cells are legalized.
proc add_register {name suffix template} {
  set template [find_register $template]
  set escaped [string map {[ \\[ ] \\]} $name]$suffix
  set inst [odb::dbInst_create [ord::get_db_block] [$template getMaster] $escaped]
  [$inst findITerm CLK] connect [[$template findITerm CLK] getNet]
  $inst setLocation {*}[$template getLocation]
  $inst setPlacementStatus PLACED
  set ::registers($name) $inst
  set ::template_of($inst) $template
  lappend ::new_cells $inst
  lappend ::new_registers $inst
  return $inst
}

# Each new logic cell starts at the mean place of the cells that it shares a
# small net with, and the detailed placer then finds it a legal site.
proc place_new_cells {} {
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $::new_cells {
      if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED" && $pass == 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0 && ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::new_cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      error "[$inst getName] has no place"
    }
  }
  detailed_placement
  check_placement
}

# SCAN CHAINS
# The chain file lists each chain's flops and lockup latch in shift order.
proc read_chains {file} {
  set channel [open $file]
  gets $channel
  set chains [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] chain position instance domain
    dict lappend chains $chain [list $instance $domain]
  }
  close $channel
  return $chains
}

proc flop_count {entries} {
  set count 0
  foreach entry $entries {
    if {[lindex $entry 1] ne "lockup"} {
      incr count
    }
  }
  return $count
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# A new flop takes the domain of the register beside which it was added.
proc chain_domain {chains inst} {
  foreach chain [dict keys $chains] {
    foreach entry [dict get $chains $chain] {
      if {[lindex $entry 0] eq [$inst getName]} {
        return [lindex $entry 1]
      }
    }
  }
  error "[$inst getName] is in no chain"
}

# A new flop goes between two flops of its own domain, the hclk flops ahead
# of the lockup latch and the clk flops never last. The chains stay within
# one flop of each other, and the total length of the new links is kept
# short. The flop's scan input takes the net that fed the later flop, which
# takes the flop's output.
proc best_link {chains chain flop domain} {
  set block [ord::get_db_block]
  set entries [dict get $chains $chain]
  set best {}
  for {set position 0} {$position < [llength $entries] - 1} {incr position} {
    lassign [lindex $entries $position] before before_domain
    lassign [lindex $entries [expr {$position + 1}]] after after_domain
    if {$before_domain ne $domain} {
      continue
    }
    if {$after_domain ne $domain && !($domain eq "hclk" && $after_domain eq "lockup")} {
      continue
    }
    set cost [expr {[distance $flop [$block findInst $before]] + [distance $flop [$block findInst $after]]}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost [expr {$position + 1}]]
    }
  }
  return $best
}

proc assignment_cost {assignment cost} {
  set total 0
  dict for {flop chain} $assignment {
    set total [expr {$total + [dict get $cost $flop $chain]}]
  }
  return $total
}

# Every short chain holds one or two new flops and every other chain at most
# one, so that the chains stay within one flop of each other.
proc assignment_fits {assignment room} {
  dict for {chain limit} $room {
    set count [llength [lsearch -all [dict values $assignment] $chain]]
    if {$count > $limit || ($limit == 2 && $count == 0)} {
      return 0
    }
  }
  return 1
}

proc insert_in_chains {chains flops} {
  set block [ord::get_db_block]
  set fewest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] {flop_count [dict get $chains $chain]}]]
  set room [dict create]
  foreach chain [dict keys $chains] {
    dict set room $chain [expr {[flop_count [dict get $chains $chain]] == $fewest ? 2 : 1}]
  }

  # Cost of each flop in each chain, at its nearest link there.
  set cost [dict create]
  foreach flop $flops {
    set domain [chain_domain $chains $::template_of($flop)]
    foreach chain [dict keys $chains] {
      set link [best_link $chains $chain $flop $domain]
      dict set cost $flop $chain [expr {$link eq {} ? 1e12 : [lindex $link 0]}]
    }
  }

  # A first choice fills the short chains in order, then single flops and
  # pairs of flops change chains while the total length of links falls.
  set assignment [dict create]
  set short [lsort -integer [lmap chain [dict keys $room] {expr {[dict get $room $chain] == 2 ? $chain : [continue]}}]]
  set long [lsort -integer [lmap chain [dict keys $room] {expr {[dict get $room $chain] == 1 ? $chain : [continue]}}]]
  foreach flop $flops chain [lrange [concat $short $long] 0 [expr {[llength $flops] - 1}]] {
    dict set assignment $flop $chain
  }
  if {![assignment_fits $assignment $room]} {
    error "[llength $flops] new flops cannot keep the chains within one flop"
  }
  set improved 1
  while {$improved} {
    set improved 0
    set present [assignment_cost $assignment $cost]
    foreach flop $flops {
      foreach chain [dict keys $chains] {
        set trial [dict replace $assignment $flop $chain]
        if {[assignment_fits $trial $room] && [assignment_cost $trial $cost] < $present} {
          set assignment $trial
          set present [assignment_cost $trial $cost]
          set improved 1
        }
      }
      foreach other $flops {
        set trial [dict replace $assignment $flop [dict get $assignment $other] $other [dict get $assignment $flop]]
        if {[assignment_cost $trial $cost] < $present} {
          set assignment $trial
          set present [assignment_cost $trial $cost]
          set improved 1
        }
      }
    }
  }

  # STITCH
  foreach flop $flops {
    set chain [dict get $assignment $flop]
    set domain [chain_domain $chains $::template_of($flop)]
    lassign [best_link $chains $chain $flop $domain] link_cost position
    set entries [dict get $chains $chain]
    set before_inst [$block findInst [lindex $entries [expr {$position - 1}] 0]]
    set after_inst [$block findInst [lindex $entries $position 0]]
    set after_pin [expr {[lindex $entries $position 1] eq "lockup" ? "D" : "SI"}]
    [$flop findITerm SI] connect [[$after_inst findITerm $after_pin] getNet]
    [$flop findITerm SE] connect [[$before_inst findITerm SE] getNet]
    [$after_inst findITerm $after_pin] disconnect
    [$after_inst findITerm $after_pin] connect [output_net $flop QN]
    dict set chains $chain [linsert $entries $position [list [$flop getName] $domain]]
    puts [format "scan: %s into chain %s at %d, %.1f um of links" [$flop getName] $chain $position \
      [expr {$link_cost / double([$block getDefUnits])}]]
  }
  return $chains
}

proc write_chain_file {file chains} {
  set records {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set position 0
    foreach entry [dict get $chains $chain] {
      lappend records [format "%d\t%d\t%s\t%s" $chain $position {*}$entry]
      incr position
    }
  }
  write_chains $file $records
}

# NEW CELL COUNT
# The cells of a stage are those that were not in the database before it.
proc remember_cells {} {
  set ::cells_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::cells_before [$inst getName] 1
  }
}

proc collect_new_cells {stage} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::cells_before [$inst getName]]} {
      lappend ::new_cells $inst
      incr count
    }
  }
  puts "$stage: $count cells added"
}

# The names of a stage's cells go to a file, for the picture and the record.
proc report_edit {stage result} {
  set registers [llength $::new_registers]
  puts "$stage: [llength $::new_cells] cells added, of them $registers registers"
  foreach {key value} $result {
    puts "$stage: $key $value"
  }
  set channel [open $::layout_dir/${stage}_cells.txt w]
  foreach inst $::new_cells {
    puts $channel "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $channel
}
