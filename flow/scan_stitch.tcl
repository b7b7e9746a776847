source [file join [file dirname [info script]] settings.tcl]

read_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS BY DOMAIN
# Names are compared without the escapes that the database keeps.
set fabric [dict create]
foreach cell [all_registers -clock hclk -cells] {
  dict set fabric [string map {\\ {}} [get_full_name $cell]] 1
}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set domain [expr {[dict exists $fabric [string map {\\ {}} [$inst getName]]] ? "hclk" : "clk"}]
  lappend flops [list $inst [$box xCenter] [$box yCenter] $domain]
}
set flop_count [llength $flops]
puts "scan stitch: $flop_count flops, [dict size $fabric] on hclk"

# BANDS
# The flops are cut by x into bands of equal count, one chain each. A chain
# runs north through the west half of its band and back south through the
# east half, so it starts and ends near its pins on the south edge. hclk
# flops lead their chain, and a lockup latch follows them.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set middle [lindex $band [expr {[llength $band] / 2}] 1]
  set order {}
  foreach domain {hclk clk} {
    set north {}
    set south {}
    foreach flop $band {
      if {[lindex $flop 3] ne $domain} {
        continue
      }
      if {[lindex $flop 1] < $middle} {
        lappend north $flop
      } else {
        lappend south $flop
      }
    }
    set part [concat [lsort -integer -index 2 $north] [lsort -integer -decreasing -index 2 $south]]
    lappend order {*}$part
  }
  lappend chains $order
}

# SYNCHRONIZERS
# The first stage of a synchronizer must feed its second stage and nothing
# else in the functional mode. A chain therefore neither ends on one nor
# leaves one for the lockup latch at its change of domain. Such a flop trades
# places with the nearest flop before it that is not a first stage.
proc first_stage {flop} {
  return [regexp $::sync_first_stage [string map {\\ {}} [[lindex $flop 0] getName]]]
}

proc move_first_stage {order position} {
  if {![first_stage [lindex $order $position]]} {
    return $order
  }
  for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
    if {![first_stage [lindex $order $other]]} {
      set flop [lindex $order $position]
      lset order $position [lindex $order $other]
      lset order $other $flop
      return $order
    }
  }
  return $order
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set last_fabric -1
  for {set position 0} {$position < [llength $order]} {incr position} {
    if {[lindex $order $position 3] eq "hclk"} {
      set last_fabric $position
    }
  }
  if {$last_fabric >= 0 && $last_fabric < [llength $order] - 1} {
    set order [move_first_stage $order $last_fabric]
  }
  set order [move_first_stage $order [expr {[llength $order] - 1}]]
  lset chains $chain $order
}

# STITCH
# A lockup latch is placed on its flop and legalized by the detailed placer.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, with its driver, and goes on up the
# driver's input while that net is left without a load.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers $iterm
    }
    if {[llength $drivers] != 1} {
      return
    }
    set inst [[lindex $drivers 0] getInst]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set latch_master [$db findMaster $lockup_cell]
set records {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]

  # The RTL ties scan_out low, so the tie and its port buffer come off the
  # port first. A net left behind would keep the port's name and give the
  # port a second driver.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  remove_unloaded $tie_net

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set previous_domain [lindex $order 0 3]
  set position 0
  foreach flop $order {
    lassign $flop inst x y domain
    if {$domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      lappend records [format "%d\t%d\t%s\t%s" $chain $position [$latch getName] lockup]
      incr position
    }
    [$inst findITerm SI] connect $net
    lappend records [format "%d\t%d\t%s\t%s" $chain $position [$inst getName] $domain]
    incr position
    set net [output_net $inst QN]
    set previous_domain $domain
    set previous_flop $inst
  }
  $out_port connect $net
}

# RECORD
# Each flop passes on its QN, so the shifted data inverts at every stage.
set file [open $layout_dir/scan_chains.tsv w]
puts $file "chain\tposition\tinstance\tdomain"
puts $file [join $records "\n"]
close $file

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts "chain $chain: [llength [lindex $chains $chain]] flops"
}

write_stage scan_stitch
