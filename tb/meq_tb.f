tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
rtl/meq_sync.sv
rtl/meq_clock_gate.sv
rtl/meq_sram_256x32.sv
rtl/meq_sram_256x128.sv
rtl/meq_sine_table.sv
rtl/meq_bin_buffer.sv
rtl/meq_derotator.sv
rtl/meq_lane.sv
rtl/meq_slicer.sv
rtl/meq_loop_filter.sv
rtl/meq_reset_handshake.sv
rtl/meq_link.sv
rtl/meq_host.sv
rtl/meq.sv
tb/meq_model_pkg.sv
tb/meq_tb.sv
tb/meq_handshake_check.sv
tb/meq_slot_gate_check.sv
tb/meq_gate_check.sv
tb/meq_hold_check.sv
tb/meq_weight_check.sv
