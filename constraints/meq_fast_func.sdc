# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Hold the scan enable low, because this mode times the functional paths and
# leaves every clock gate under the control of its enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set macros [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Compute clock, FFT side and demapper side
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0 [get_ports {bin_valid bin_sob bin_data[*]}]
set_input_delay {*}$outside -max 375 [get_ports {bin_valid bin_sob bin_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sym_valid sym_sob sym_data[*]}]
set_output_delay {*}$outside -max 425 [get_ports {sym_valid sym_sob sym_data[*]}]

# Compute reset and scan ports, half the compute period. The scan ports are
# timed on clk, which clocks most scan cells and most clock gates that scan_en
# reaches.
set half_clk [expr {0.5 * 833}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_clk [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $half_clk [get_ports {scan_out[*]}]

# Fabric clock, AHB-Lite slave and reset
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -min 0 $ahb_inputs
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_output_delay {*}$outside -min 0 $ahb_outputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_input_delay {*}$outside -min 0 [get_ports hresetn]
set_input_delay {*}$outside -max [expr {0.5 * 2500}] [get_ports hresetn]

# CLOCK CROSSINGS
foreach {launch capture} {clk hclk hclk clk} {
  # clk and hclk are asynchronous. Every crossing ends in a two-flop
  # synchronizer or in registers that a synchronized toggle enables, so one
  # compute period bounds the data, measured without the clock trees.
  set_max_delay 833 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # The two clocks have no phase relation, so no hold check applies.
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
