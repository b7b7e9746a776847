source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] common.tcl]

set clock_tree_built 1
read_layout $release_dir/eco.odb
set block [ord::get_db_block]

# Release 1.0's cells stay where they are. Only the cells of this edit are
# placed, and the router takes only the nets that it changes.
lock_release_cells
open_edit_session

# HOST REGISTER
# CONFIG[23:20] with its reset and write enable. The registers' outputs are
# inverted (QN), so the decode takes the inverted data index as it comes.
set index_zero [add_cell AND5x1 eco_config_index_zero Y \
  [list A [register_output u_host.data_index\[0\]] B [register_output u_host.data_index\[1\]] \
        C [register_output u_host.data_index\[2\]] D [register_output u_host.data_index\[3\]] \
        E [register_output u_host.data_index\[4\]]]]
set write_phase [add_cell INVx1 eco_write_phase Y [list A [register_output u_host.write_phase]]]
set read_phase [add_cell INVx1 eco_read_phase Y [list A [register_output u_host.read_phase]]]
set write_config [add_cell AND2x2 eco_write_config Y [list A $index_zero B $write_phase]]
set keep_config [add_cell INVx1 eco_keep_config Y [list A $write_config]]
set read_config [add_cell AND2x2 eco_read_config Y [list A $index_zero B $read_phase]]
set host_reset [register_output hresetn_q]

for {set bit 0} {$bit < 4} {incr bit} {
  set field [expr {20 + $bit}]
  set mask_flop [add_register u_host.stream_mask\[$bit\] {$_DFFE_PP_} u_host.loop_en]
  set mask_inverted [output_net $mask_flop QN]
  set mask($bit) [add_cell INVx1 eco_stream_mask_$bit Y [list A $mask_inverted]]
  set next_low [add_cell AOI22x1 eco_stream_mask_next_$bit Y \
    [list A1 $write_config A2 [input_port_net ahb_hwdata\[$field\]] B1 $keep_config B2 $mask($bit)]]
  [$mask_flop findITerm D] connect [add_cell NOR2x1 eco_stream_mask_reset_$bit Y \
    [list A $next_low B $host_reset]]

  # Read-back, ORed in ahead of the port buffer. Bits 23:20 of every other
  # register read 0, so the old read data passes unchanged.
  set port_buffer [output_port_buffer ahb_hrdata\[$field\]]
  set read_data [[$port_buffer findITerm A] getNet]
  $port_buffer setDoNotTouch 0
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect [add_cell AO21x1 eco_read_stream_mask_$bit Y \
    [list A1 $read_config A2 $mask($bit) B $read_data]]
  $port_buffer setDoNotTouch 1
}

# HOLDING COPY AND WORKING COPY
# Both sit on the clock nets of their register groups. The working copy of
# each bit starts beside the constellation field of its stream, which feeds
# the slicer too, and clears with the compute reset as the rest of cfg does.
set compute_reset [register_output rst_n_q]
for {set bit 0} {$bit < 4} {incr bit} {
  set field [expr {89 + $bit}]
  set hold_flop [add_register u_host.cfg_hold\[$field\] {$_DFF_P_} u_host.cfg_hold\[88\]]
  [$hold_flop findITerm D] connect $mask($bit)
  set copy_flop [add_register u_link.cfg\[$field\] {$_SDFF_PP0_} u_link.cfg\[[expr {2 * $bit}]\]]
  [$copy_flop findITerm D] connect [add_cell NOR2x1 eco_cfg_reset_$field Y \
    [list A [output_net $hold_flop QN] B $compute_reset]]
  set keep_stream($bit) [output_net $copy_flop QN]
}

# ERROR GATE
# The error register loads zero for a masked stream. The select takes the
# stream tag of the same register stage, and the inverted copies of the mask
# give the keep term directly. Two selects share the twenty gates.
set stream_low_inverted [register_output u_slicer.slice_stream\[0\]]
set stream_high_inverted [register_output u_slicer.slice_stream\[1\]]
set stream_low [add_cell INVx1 eco_stream_low Y [list A $stream_low_inverted]]
set stream_high [add_cell INVx1 eco_stream_high Y [list A $stream_high_inverted]]
set keep_low [add_cell AO22x1 eco_keep_streams_01 Y \
  [list A1 $keep_stream(0) A2 $stream_low_inverted B1 $keep_stream(1) B2 $stream_low]]
set keep_high [add_cell AO22x1 eco_keep_streams_23 Y \
  [list A1 $keep_stream(2) A2 $stream_low_inverted B1 $keep_stream(3) B2 $stream_low]]
for {set half 0} {$half < 2} {incr half} {
  set keep_error($half) [add_cell AO22x2 eco_keep_error_$half Y \
    [list A1 $keep_low A2 $stream_high_inverted B1 $keep_high B2 $stream_high]]
}

for {set bit 0} {$bit < 20} {incr bit} {
  set error_flop [find_register u_slicer.err_data\[$bit\]]
  set error_next [[$error_flop findITerm D] getNet]
  [$error_flop findITerm D] disconnect
  [$error_flop findITerm D] connect [add_cell AND2x2 eco_error_gate_$bit Y \
    [list A $error_next B $keep_error([expr {$bit / 10}])]]
}

# WEIGHT WRITE REPORT
# A COMMIT in its data phase when the compute reset is first seen is
# reported dropped too. The old next state is ORed with that one case, which
# the host reset overrides as before.
set far_reset_inverted [register_output u_host.u_handshake.u_sync_far_flag.q]
set commit_inverted [register_output u_host.commit_phase]
set dropped_flop [find_register u_host.weight_dropped]
set dropped_next [[$dropped_flop findITerm D] getNet]
set commit_dropped [add_cell NOR3x1 eco_commit_dropped Y \
  [list A $host_reset B $far_reset_inverted C $commit_inverted]]
[$dropped_flop findITerm D] disconnect
[$dropped_flop findITerm D] connect [add_cell OR2x2 eco_weight_dropped Y \
  [list A $dropped_next B $commit_dropped]]

# SCAN
# Each new flop joins a chain in its own clock's part, the hclk flops ahead
# of the lockup latch and the clk flops never last, at the link nearest to
# it. The chains that are one flop short take the first ones.
place_new_cells
set chains [read_chains build/layout/cts_scan_chains.tsv]
set chains [insert_in_chains $chains $new_registers]
write_chain_file $layout_dir/scan_chains.tsv $chains

# PLACE AND ROUTE THE EDIT
# The new cells are legalized among the locked ones, and the changed nets
# are routed globally and in detail, with extraction for the report.
global_connect
report_edit edit [route_edit_session]
unlock_release_cells

report_corners
write_stage edit
