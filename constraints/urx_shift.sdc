# urx scan shift mode

# Clocks, both from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan held on in shift mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drive, load and derates
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
set quarter [expr {0.25 * 40.0}]

# Core-domain ports, chains 0 to 6 and the reset, which the tester holds during shift
set core_inputs [get_ports {rst_n tx_sym[*] tx_valid adc_sample[*] adc_valid scan_en scan_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dec_symbol[*] dec_valid
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $quarter $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $quarter $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ring-domain ports and chain 7
set ring_inputs [get_ports {ring_rst_n ring_in_data[*] ring_in_valid scan_in[7]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[7]}]
set_input_delay {*}$ring_clock -max $quarter $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max $quarter $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# Crossings between clk and ring_clk
# No chain crosses between the domains, and functional crossings only capture outside shift, so a shift period bounds every path from clk to ring_clk.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No chain crosses between the domains, and functional crossings only capture outside shift, so a shift period bounds every path from ring_clk to clk.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The tester clocks are not related in phase, so a hold check from clk to ring_clk has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The tester clocks are not related in phase, so a hold check from ring_clk to clk has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
