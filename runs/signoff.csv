name,figure,value
whithorn_pkf,bench_frame_rate_hz,2098.1
whithorn_pkf,bench_latency_cycles,1054
whithorn_pkf,cell_area_um2,1.48995e+06
whithorn_pkf,core_area_um2,2.88751e+06
whithorn_pkf,die_area_um2,2.96252e+06
whithorn_pkf,excepted_endpoints,4
whithorn_pkf,exceptions,8
whithorn_pkf,hold_slack_ns,0.03094
whithorn_pkf,max_delays_ns,7.2727
whithorn_pkf,period_ns,7.2727
whithorn_pkf,power_mw,141.525
whithorn_pkf,setup_slack_ns,0.150821
whithorn_pkf,synth_cells,126725
whithorn_pkf,timed_endpoints,59642
whithorn_pkf,wire_length_um,3.98688e+06
whithorn_pkf_eco,bench_frame_rate_hz,2098.1
whithorn_pkf_eco,bench_latency_cycles,1054
whithorn_pkf_eco,cell_area_um2,1.46994e+06
whithorn_pkf_eco,core_area_um2,2.88751e+06
whithorn_pkf_eco,die_area_um2,2.96252e+06
whithorn_pkf_eco,excepted_endpoints,19612
whithorn_pkf_eco,exceptions,8
whithorn_pkf_eco,hold_slack_ns,0.011915
whithorn_pkf_eco,max_delays_ns,47.2727
whithorn_pkf_eco,period_ns,7.2727
whithorn_pkf_eco,power_mw,140.804
whithorn_pkf_eco,setup_slack_ns,0.167029
whithorn_pkf_eco,synth_cells,126725
whithorn_pkf_eco,timed_endpoints,59838
whithorn_pkf_eco,wire_length_um,3.9755e+06
