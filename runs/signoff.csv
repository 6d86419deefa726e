name,figure,value
sos,bench_set_cycles,2052
sos,cell_area_um2,1.81178e+06
sos,core_area_um2,9.10089e+06
sos,die_area_um2,9.23183e+06
sos,excepted_endpoints,9688
sos,exceptions,16
sos,hold_slack_ns,-0.056106
sos,max_delays_ns,47.3
sos,period_ns,7.3
sos,power_mw,169.703
sos,setup_slack_ns,-6.363
sos,synth_cells,143082
sos,timed_endpoints,59804
sos,wire_length_um,1.18091e+07
