# urx functional mode

# Clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
set core_quarter [expr {0.25 * 7.142}]
set ring_quarter [expr {0.25 * 40.0}]

# Transmit symbols
set_input_delay {*}$core_clock -max 2.9 [get_ports {tx_sym[*] tx_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {tx_sym[*] tx_valid}]

# ADC samples
set_input_delay {*}$core_clock -max 3.9 [get_ports {adc_sample[*] adc_valid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {adc_sample[*] adc_valid}]

# Decisions
set_output_delay {*}$core_clock -max 3.2 [get_ports {dec_symbol[*] dec_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {dec_symbol[*] dec_valid}]

# Register ring
set_input_delay {*}$ring_clock -max 20.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_clock -max 20.0 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports, chain 7 on the ring clock
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $core_quarter $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_quarter $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_clock -max $ring_quarter [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_clock -max $ring_quarter [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets, each referred to its own clock for check_setup
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# rst_n asserts at any time and is released through the core reset synchronizer, so its assertion only has to reach the synchronizer within a core period.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
# The hold check on rst_n is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts at any time and is released through the ring reset synchronizer, so its assertion only has to reach the synchronizer within a ring period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# The hold check on ring_rst_n is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Every path from clk to ring_clk enters a urx_sync synchronizer or is data held until a synchronized flag selects it, so one core period bounds it.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Every path from ring_clk to clk enters a urx_sync synchronizer or is data held until a synchronized flag selects it, so one core period bounds it.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check from clk to ring_clk has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks are asynchronous, so a hold check from ring_clk to clk has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
