# Jeanel-URX base revision: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling, twice the 31,000-cell estimate

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142              # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0               # 25 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift, 25 MHz
uncertainty_ns = [0.05, 0.2]

# functional ports
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 20.0]

# scan ports, and every port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: mean cycles between a pair's decisions in the sustained workload
[[goal]]
figure = "bench_decision_interval_cycles"
max = 32.07

# ADC sample to decision, largest seen
[[goal]]
figure = "bench_adc_to_decision_cycles"
max = 15

# outline set at RTL freeze by 52% utilization of the base netlist: die 2,005.92 x 1,345.68 um
[[goal]]
figure = "die_area_um2"
max = 2699330
