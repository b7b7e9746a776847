# CLOCKS
# The tester pulses both clock pins from one shift clock, so the two clocks
# are timed together in this mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Hold the scan enable high, because this mode times the shift paths through
# the scan inputs of the flip-flops with every clock gate forced open.
set_case_analysis 1 [get_ports scan_en]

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

set outside [at_mean_arrival clk]
set clk_inputs [get_ports {rst_n bin_valid bin_sob bin_data[*] scan_en scan_in[*]}]
set clk_outputs [get_ports {sym_valid sym_sob sym_data[*] scan_out[*]}]
set_input_delay {*}$outside -min 0 $clk_inputs
set_input_delay {*}$outside -max 3000 $clk_inputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_output_delay {*}$outside -max 3000 $clk_outputs

set outside [at_mean_arrival hclk]
set hclk_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set hclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -min 0 $hclk_inputs
set_input_delay {*}$outside -max 3000 $hclk_inputs
set_output_delay {*}$outside -min 0 $hclk_outputs
set_output_delay {*}$outside -max 3000 $hclk_outputs
