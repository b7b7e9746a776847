# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeram_256x128}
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
set thread_count 4
# Flip-flops, latches and clock gates stay LVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL
  DLL*_ASAP7_75t_SL DHL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# FLOORPLAN
set target_utilization 0.53
set utilization_tolerance 0.02
set max_utilization 0.62         ;# after scan, buffering and repair
set aspect_ratio 2.0
# Empty until RTL freeze, when the derived outline is typed in here.
set core_width {}
set core_height {}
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
