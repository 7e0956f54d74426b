name,figure,value
rdc_chip,bench_read_msps,100
rdc_chip,cell_area_um2,492884
rdc_chip,core_area_um2,2.28614e+06
rdc_chip,die_area_um2,5.00757e+06
rdc_chip,excepted_endpoints,10788
rdc_chip,exceptions,25
rdc_chip,hold_slack_ns,0.012541
rdc_chip,max_delays_ns,27.3
rdc_chip,period_ns,7.3
rdc_chip,power_mw,39.8996
rdc_chip,setup_slack_ns,0.033561
rdc_chip,synth_cells,30336
rdc_chip,timed_endpoints,32226
rdc_chip,wire_length_um,2.0305e+06
