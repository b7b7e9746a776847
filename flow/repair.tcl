source [file join [file dirname [info script]] settings.tcl]

read_stage detail_place
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

proc slvt_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc logic_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr count
    }
  }
  return $count
}

# SCAN ENABLE TREE
# The functional mode holds scan_en by case analysis, which keeps repairs off
# its net. The case is lifted while the net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# ELECTRICAL
repair_design

# SETUP
# SLVT is barred once the netlist holds its share, and repair then sizes in LVT.
set share [expr {double([llength [slvt_cells]]) / [logic_cells]}]
puts [format "SLVT before repair: %.1f%%" [expr {100 * $share}]]
if {$share >= $slvt_cap} {
  set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
}
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# SLVT CAP
# Where repair overshot the cap, the SLVT cells with the most slack go back to
# their LVT twins.
set slvt [slvt_cells]
set excess [expr {[llength $slvt] - int(floor($slvt_cap * [logic_cells]))}]
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set worst 1e9
    set cell [get_cells [$inst getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    lappend ranked [list $inst $worst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 0]
    regsub {_SL$} [[$inst getMaster] getName] {_L} twin
    $inst swapMaster [$db findMaster $twin]
  }
  estimate_parasitics -placement
}

# REPORTS
set share [expr {double([llength [slvt_cells]]) / [logic_cells]}]
puts [format "SLVT after repair: %.1f%% of %d cells" [expr {100 * $share}] [logic_cells]]
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# CHECKS
# Repair adds buffers after the grid was built, so their supplies are joined
# here and both nets are checked again. Constraints are checked on the final
# netlist of the stage.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
check_setup -verbose

# WINDOW POWER
report_window_power

write_stage repair
