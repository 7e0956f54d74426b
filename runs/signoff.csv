name,figure,value
rdc_chip,bench_read_msps,100
rdc_chip,cell_area_um2,513923
rdc_chip,core_area_um2,1.93499e+06
rdc_chip,die_area_um2,4.48084e+06
rdc_chip,excepted_endpoints,10582
rdc_chip,exceptions,25
rdc_chip,hold_slack_ns,0.058825
rdc_chip,max_delays_ns,27.3
rdc_chip,period_ns,7.3
rdc_chip,power_mw,38.4457
rdc_chip,setup_slack_ns,0.025215
rdc_chip,synth_cells,30714
rdc_chip,timed_endpoints,31770
rdc_chip,wire_length_um,2.24283e+06
