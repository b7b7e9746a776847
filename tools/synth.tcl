set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set_thread_count 8

# LIBRARIES
# Slow corner standard cells go first, since the first library sets the units
# (ps and fF). The SRAM libraries are in ns and are converted on reading.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x128.lib

# CELL CHOICE
# Fractional drive cells are barred as in the kit's own flow, except the half
# adder, which has no other size.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
unset_dont_use {HAxp5_ASAP7_75t_L HAxp5_ASAP7_75t_SL}

# The flow swaps every DFFHQN for an SDFH after the floorplan, so only
# flip-flops with a scan twin are allowed, and only in LVT.
set_dont_use {SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_L
set_dont_use {DFF*_ASAP7_75t_SL TIE*_ASAP7_75t_SL}

# Paths between registers are built 5% longer than the constraints say, to
# leave room for placement. Leakage is priced as the default, which keeps SLVT
# near a fifth of the cells, below the 28% cap.
set_layout_estimate -figures {derate 0.05 leak_price 0.04}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top meq $sources
read_sdc -read_dir /opt/signoff $sdc

set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# SYNTHESIS
file mkdir $out
file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/meq.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 10 > $out/paths.rpt

# CELL SUMMARY
set count [dict create logic 0 flops 0 buffers 0 inverters 0 macros 0 L 0 SL 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  switch -glob $name {
    fakeram*  { dict incr count macros; continue }
    DFF*      { dict incr count flops }
    BUF*      { dict incr count buffers }
    INV*      { dict incr count inverters }
    default   { dict incr count logic }
  }
  if {[regexp {_ASAP7_75t_(SL|L)$} $name -> flavour]} {
    dict incr count $flavour
  }
}

set cells [expr {[dict get $count L] + [dict get $count SL]}]
set summary [open $out/summary.rpt w]
foreach key {logic flops buffers inverters macros} {
  puts $summary [format "%-12s %8d" $key [dict get $count $key]]
}
puts $summary [format "%-12s %8d" "std cells" $cells]
puts $summary [format "%-12s %8.1f" "area um2" $area]
puts $summary [format "%-12s %8.1f" "slvt %" [expr {100.0 * [dict get $count SL] / $cells}]]
close $summary
