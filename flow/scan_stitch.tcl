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

# PIN FLOPS
if {$chains_from_pins} {
  lassign [flops_at_pins $flops scan_in] heads flops
  lassign [flops_at_pins $flops scan_out] tails flops
}

# BANDS
# The flops are cut by x into bands of equal count, one chain each. A chain
# runs north through the west half of its band and back south through the
# east half, so it starts and ends near its pins on the south edge. hclk
# flops lead their chain, and a lockup latch follows them. With the pin
# flops of release 1.3, the hclk flops stand between the two halves instead.
set flops [lsort -integer -index 1 $flops]
set band_count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $band_count / $scan_chains}]
  set last [expr {($chain + 1) * $band_count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set middle [lindex $band [expr {[llength $band] / 2}] 1]
  set parts [dict create]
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
    dict set parts $domain north [lsort -integer -index 2 $north]
    dict set parts $domain south [lsort -integer -decreasing -index 2 $south]
  }
  if {$chains_from_pins} {
    set order [concat [lrange $heads $chain $chain] [dict get $parts clk north] \
      [dict get $parts hclk north] [dict get $parts hclk south] [dict get $parts clk south] \
      [lrange $tails $chain $chain]]
  } else {
    set order [concat [dict get $parts hclk north] [dict get $parts hclk south] \
      [dict get $parts clk north] [dict get $parts clk south]]
  }
  lappend chains $order
}

# SYNCHRONIZERS
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lset chains $chain [keep_synchronizers_off_ends [lindex $chains $chain]]
}

# STITCH
set records {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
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
  lassign [stitch_chain $chain [lindex $chains $chain] $net] net chain_records
  lappend records {*}$chain_records
  $out_port connect $net
}

# RECORD
# Each flop passes on its QN, so the shifted data inverts at every stage.
write_chains $layout_dir/scan_chains.tsv $records
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  puts "chain $chain: [llength [lindex $chains $chain]] flops"
}

write_stage scan_stitch
