# PLATFORM
source [file join [file dirname [info script]] .. tools hooks.tcl]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set buffer_master fakeram7_256x32   ;# bin buffer banks
set weight_master fakeram_256x128   ;# lane weights
set macro_masters [list $buffer_master $weight_master]
set rc_script $platform_dir/setRC.tcl

# Slow corner only. LVT and SLVT are the two flavors the block may use.
set liberty_files {}
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
foreach master $macro_masters {
  lappend liberty_files $platform_dir/lib/NLDM/$master.lib
}

# INPUTS AND OUTPUTS
set netlist build/synth/meq.v
set sdc_file constraints/meq_func.sdc
if {[info exists ::env(MEQ_NETLIST)]} { set netlist $::env(MEQ_NETLIST) }
if {[info exists ::env(MEQ_SDC)]} { set sdc_file $::env(MEQ_SDC) }
set layout_dir build/layout
if {[info exists ::env(MEQ_LAYOUT_DIR)]} { set layout_dir $::env(MEQ_LAYOUT_DIR) }
set thread_count 4
# Flip-flops, latches and clock gates stay LVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL
  DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# FLOORPLAN
set target_utilization 0.53
set utilization_tolerance 0.02
set max_utilization 0.62         ;# after scan, buffering and repair
set aspect_ratio 2.0
# Fixed at RTL freeze from the outline that the measured area gave: 53.0%
# of cells and macros over the core, aspect 2.0.
set core_width 240.624
set core_height 120.420
set core_margin 2.16             ;# 8 rows, 45 M4 tracks
set macro_grid 0.432             ;# common multiple of the site and M4/M5 pitches
set macro_halo 1.08
set macro_halo_y 1.08
set min_row_width 14.0
set bank_channel 6.0
set derotator_width 25.0
set east_width 11.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set clock_pin_span 4.0

# ROUTING
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set routing_adjustment 0.25

# POWER GRID
set rail_width 0.018
set m8_width 0.08
set m8_pitch 21.6                ;# 80 rows
set m8_offset 4.455              ;# halfway between two rails
set m8_spacing 10.72             ;# 40 rows centre to centre
set m9_width 1.0
set m9_pitch 7.56                ;# under the 8.36 um buffer macro, so each macro gets both nets
set m9_offset 2.16
set stack_columns 4
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# SCAN
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_L
set sync_first_stage {\.stage1(\$.*)?$}
set scan_flop_pattern {^DFFHQN(x[1-3])_ASAP7_75t_(L|SL)$}
set scan_twin_pattern {SDFH\1_ASAP7_75t_\2}

# Release 1.3 gives the scan inputs half of its 0.833 ns period as input
# delay, which leaves too little for the wire to a host register in the
# north. Its chains start at a clk flop beside their scan input, carry their
# hclk flops in the middle between two lockup latches, and end beside their
# scan output.
set chains_from_pins 0
if {[info exists ::env(MEQ_RELEASE)] && $::env(MEQ_RELEASE) eq "1.3"} { set chains_from_pins 1 }

# A flop stands in a chain as {instance x y domain}. The first stage of a
# synchronizer must feed its second stage and nothing else in the functional
# mode, so a chain neither ends on one nor leaves one for a lockup latch at a
# change of domain. Such a flop trades places with the nearest flop before
# it that is not a first stage.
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

proc keep_synchronizers_off_ends {order} {
  for {set position 0} {$position < [llength $order] - 1} {incr position} {
    if {[lindex $order $position 3] ne [lindex $order [expr {$position + 1}] 3]} {
      set order [move_first_stage $order $position]
    }
  }
  return [move_first_stage $order [expr {[llength $order] - 1}]]
}

# Takes for each chain the clk flop nearest its pin of the given port, one
# that is not a synchronizer first stage, and returns these flops in chain
# order with the flops that are left.
proc flops_at_pins {flops port} {
  set block [ord::get_db_block]
  set chosen {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set box [[$block findBTerm "$port\[$chain\]"] getBBox]
    set pin_x [$box xCenter]
    set pin_y [$box yCenter]
    set best -1
    set best_distance 1e18
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      if {[lindex $flop 3] ne "clk"} {
        continue
      }
      set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
      if {$distance < $best_distance && ![first_stage $flop]} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "no clk flop for $port\[$chain\]"
    }
    lappend chosen [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
  return [list $chosen $flops]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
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
    if {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]} {
      return
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Connects the scan inputs of one chain in order from the given net, with a
# lockup latch where the domain changes, and returns the net of the last
# output with the chain's records. A lockup latch is placed on the flop
# before it and legalized by the detailed placer. A chain's second latch
# and any after it get a count behind the chain's number.
proc stitch_chain {chain order net} {
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster $::lockup_cell]
  set records {}
  set previous_domain [lindex $order 0 3]
  set position 0
  set latches 0
  foreach flop $order {
    lassign $flop inst x y domain
    if {$domain ne $previous_domain} {
      set name scan_lockup_$chain
      if {$latches > 0} {
        append name _$latches
      }
      set latch [odb::dbInst_create $block $latch_master $name]
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      lappend records [format "%d\t%d\t%s\t%s" $chain $position [$latch getName] lockup]
      incr position
      incr latches
    }
    [$inst findITerm SI] connect $net
    lappend records [format "%d\t%d\t%s\t%s" $chain $position [$inst getName] $domain]
    incr position
    set net [output_net $inst QN]
    set previous_domain $domain
    set previous_flop $inst
  }
  return [list $net $records]
}

proc write_chains {file records} {
  set channel [open $file w]
  puts $channel "chain\tposition\tinstance\tdomain"
  puts $channel [join $records "\n"]
  close $channel
}

# SLICE PLAN
set slice_column_width 1.35      ;# SDFHx1
set slice_columns 13
set slice_row_pitch 6            ;# rows from one register row to the next
set slice_tolerance 1.0
set slice_file $layout_dir/slice_sites.tsv

# PLACEMENT
set place_density 0.62

# REPAIR
set slvt_cap 0.28

# Release 1.3 repairs at the cap, so a swap back to LVT can land on a
# path that another swap has already slowed. Its cells go back one at a
# time, each only where its own paths keep this much setup slack afterwards.
set slvt_cap_by_slack $chains_from_pins
set slvt_swap_margin 12          ;# ps
set setup_margin 0
set hold_margin 0

# COMMON
proc read_libraries {} {
  foreach file $::liberty_files {
    read_liberty $file
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::layout_dir/$name.odb
  read_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_thread_count $::thread_count
}

proc write_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
}

# CLOCK TREE
set port_buffer BUFx2_ASAP7_75t_L       ;# for ports that buffer_ports leaves bare
# Hold is repaired from here on at both corners, so the fast libraries join
# the slow ones. The SRAM macros have one view, which serves both.
set fast_liberty_files {}
foreach file $liberty_files {
  lappend fast_liberty_files [string map {_SS_ _FF_} $file]
}
set clock_wire_layer M5          ;# 19 ohm/um against the platform's 51
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set hclk_delay_buffer BUFx4_ASAP7_75t_L
set clock_max_skew 30
set clock_max_slew 60
set clock_tree_hold_margin 0      ;# ps, global routing repairs hold again

# Both modes are timed from here on, so that hold is repaired on the shift
# paths too. Each mode has a slow and a fast scene.
set shift_sdc_file constraints/meq_shift.sdc
set scenes {func_ss func_ff shift_ss shift_ff}

proc read_constraints {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
}

proc read_stage_corners {name} {
  foreach file [lsort -unique [concat $::liberty_files $::fast_liberty_files]] {
    read_liberty $file
  }
  read_db $::layout_dir/$name.odb
  read_constraints
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $::liberty_files
    define_scene ${mode}_ff -mode $mode -liberty $::fast_liberty_files
  }
  source $::rc_script
  set_dont_use $::dont_use_cells
  set_thread_count $::thread_count
}

proc report_corners {} {
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach scene $::scenes {
    puts "scene $scene"
    report_check_types -max_delay -min_delay -corner $scene
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Mean and spread of the clock arrival at the registers of each clock, and
# each macro clock pin against the mean of its clock.
proc report_clock_arrivals {} {
  foreach clock {clk hclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s: registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $clock \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean($clock)]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      puts [format "macro %s: clock arrival %.1f ps, %+.1f ps from the mean" [$inst getName] \
        $arrival [expr {$arrival - $mean(clk)}]]
    }
  }
}

# Hold repair may use the kit's delay cells, which the fractional-drive bar
# in dont_use_cells catches too. At FF and a light load HB4xp67 gives about
# 29 ps against 11 ps for BUFx2, and HB1xp67 a BUFx2's delay in 80% of its
# area. Every other repair keeps them barred.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin} {
  report_hold_ends $margin
  unset_dont_use $::hold_cells
  repair_hold_timing $margin
  set_dont_use $::hold_cells
}

# Counts the ends under a hold margin in each scene, by the kind of pin, so
# that the logs show which mode and corner each hold repair serves.
# POWER RECOVERY
# A release that gives the power window's switching activity (MEQ_ACTIVITY,
# a SAIF file of its synthesized netlist run on the workload) reports power
# with it, and gives setup slack above a margin back as power on the routed
# layout, by smaller or slower cells off the late paths. Without the file
# these steps do nothing.
proc report_window_power {{scene {}}} {
  if {![info exists ::env(MEQ_ACTIVITY)]} {
    return
  }
  read_saif -scope meq_tb/dut $::env(MEQ_ACTIVITY)
  if {$scene eq {}} {
    report_power -digits 5
  } else {
    report_power -scene $scene -digits 5
  }
}

# The buffers and inverters from each scan input to the first flop of its
# chain. That flop is a host register up to 300 um away, so the wire is
# driven by a string of repeaters.
proc scan_input_repeaters {} {
  set block [ord::get_db_block]
  set repeaters {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      set inst [lindex $loads 0]
      if {[llength $loads] != 1 || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        break
      }
      lappend repeaters $inst
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $repeaters
}

proc recover_power_routed {margin scene} {
  if {![info exists ::env(MEQ_ACTIVITY)]} {
    return
  }
  report_window_power $scene
  open_edit_session

  # The scan input repeaters get their sizes back after the recovery. Sized
  # down on the router's extraction, which reads these long wires more
  # hopefully than sign-off, they missed setup at sign-off by up to 10 ps.
  # Held out of the recovery instead, they changed its course, and its last
  # step then fell under the margin and took the whole recovery back.
  set sizes {}
  foreach inst [scan_input_repeaters] {
    dict set sizes [$inst getName] [$inst getMaster]
  }
  repair_timing -recover_power 100 -setup_margin $margin
  set restored 0
  dict for {name master} $sizes {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "power recovery removed the scan input repeater $name"
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
  }
  puts "power recovery: $restored of [dict size $sizes] scan input repeaters restored"
  detailed_placement
  check_placement
  route_edit_session
  extract_for_timing
  report_power -scene $scene -digits 5
}

proc report_hold_ends {margin} {
  set file [file join $::layout_dir hold_ends.rpt]
  foreach scene $::scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -slack_max $margin > $file
    array unset count
    array set count {scan 0 macro 0 data 0}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^(\S+)/(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> inst pin cell]} {
        continue
      }
      if {$pin eq "SI"} {
        incr count(scan)
      } elseif {[string match fakeram* $cell]} {
        incr count(macro)
      } else {
        incr count(data)
      }
    }
    close $channel
    puts [format "hold ends under %.1f ps in %s: %d scan inputs, %d macro pins, %d other" \
      $margin $scene $count(scan) $count(macro) $count(data)]
  }
  file delete $file
}

# Swaps cells of the ranked list back to LVT one at a time, keeping each
# swap only where the cell's worst setup slack stays above the margin, until
# the excess is gone. Returns the count swapped and the rest of the list,
# whose first entries the caller swaps if the margin left too few.
proc slvt_swaps_by_slack {ranked excess} {
  set kept 0
  set rest {}
  foreach entry $ranked {
    set inst [lindex $entry 0]
    if {$kept >= $excess || [lindex $entry 1] < $::slvt_swap_margin} {
      lappend rest $entry
      continue
    }
    set master [$inst getMaster]
    regsub {_SL$} [$master getName] {_L} twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst < $::slvt_swap_margin} {
      $inst swapMaster $master
      lappend rest $entry
      continue
    }
    incr kept
  }
  puts "SLVT cap: $kept cells back to LVT above $::slvt_swap_margin ps, [expr {max(0, $excess - $kept)}] more by slack alone"
  return [list $kept $rest]
}

# SLVT cells beyond the cap go back to their LVT twins, those with the most
# setup slack first. The port buffers are kept as they are.
proc hold_slvt_cap {} {
  set slvt {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]
        || [string match FILLER* [$master getName]]} {
      continue
    }
    incr count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend slvt $inst
    }
  }
  set excess [expr {[llength $slvt] - int(floor($::slvt_cap * $count))}]
  if {$excess > 0} {
    set ranked {}
    foreach inst $slvt {
      if {[$inst isDoNotTouch]} {
        continue
      }
      set worst 1e9
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
      lappend ranked [list $inst $worst]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set remaining $excess
    if {$::slvt_cap_by_slack} {
      lassign [slvt_swaps_by_slack $ranked $excess] kept ranked
      set remaining [expr {$excess - $kept}]
    }
    foreach entry [lrange $ranked 0 [expr {$remaining - 1}]] {
      set inst [lindex $entry 0]
      regsub {_SL$} [[$inst getMaster] getName] {_L} twin
      $inst swapMaster [[ord::get_db] findMaster $twin]
    }
    set slvt [lrange $slvt 0 end-$excess]
  }
  puts [format "SLVT: %d of %d cells, %.1f%%" [llength $slvt] $count \
    [expr {100.0 * [llength $slvt] / $count}]]
}

# GLOBAL AND DETAILED ROUTE
set route_hold_margin 2           ;# ps
set route_thread_count 8

# ECO
set extraction_rules $platform_dir/rcx_patterns.rules
set eco_setup_margin 10          ;# ps
set eco_hold_margin 5

# FINAL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
