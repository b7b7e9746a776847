source [file join [file dirname [info script]] settings.tcl]

read_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name
# rather than resized. SI stays open until the chains are stitched.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub $scan_flop_pattern $master_name $scan_twin_pattern twin_name]} {
    if {[string match DFF* $master_name]} {
      lappend missing [$inst getName]
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing] > 0} {
  error "[llength $missing] flip-flops have no scan twin, such as [lindex $missing 0]"
}
puts "scan swap: $swapped flip-flops"

write_stage scan_swap
