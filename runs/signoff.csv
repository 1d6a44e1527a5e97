name,figure,value
urx_base,bench_adc_to_decision_cycles,8
urx_base,bench_cycles,216189
urx_base,bench_decision_interval_cycles,32.0625
urx_base,cell_area_um2,1.0379e+06
urx_base,core_area_um2,2.64856e+06
urx_base,die_area_um2,2.69933e+06
urx_base,excepted_endpoints,732
urx_base,exceptions,16
urx_base,hold_slack_ns,0.030334
urx_base,max_delays_ns,47.142
urx_base,period_ns,7.142
urx_base,power_mw,143.406
urx_base,setup_slack_ns,0.101108
urx_base,synth_cells,36533
urx_base,timed_endpoints,45728
urx_base,wire_length_um,4.03916e+06
urx_final,bench_adc_to_decision_cycles,8
urx_final,bench_cycles,218048
urx_final,bench_decision_interval_cycles,32.0624
urx_final,cell_area_um2,1.17717e+06
urx_final,core_area_um2,2.64856e+06
urx_final,die_area_um2,2.69933e+06
urx_final,excepted_endpoints,812
urx_final,exceptions,16
urx_final,hold_slack_ns,0.063509
urx_final,max_delays_ns,47.142
urx_final,period_ns,7.142
urx_final,power_mw,148.079
urx_final,setup_slack_ns,0.047516
urx_final,synth_cells,42508
urx_final,timed_endpoints,51216
urx_final,wire_length_um,4.78223e+06
