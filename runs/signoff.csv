name,figure,value
fdc,bench_block_cycles,4096
fdc,cell_area_um2,518183
fdc,core_area_um2,5.91387e+06
fdc,die_area_um2,6.03441e+06
fdc,excepted_endpoints,2512
fdc,exceptions,14
fdc,hold_slack_ns,0.094026
fdc,max_delays_ns,12.5
fdc,period_ns,13
fdc,power_mw,104.068
fdc,setup_slack_ns,1.30377
fdc,synth_cells,38339
fdc,timed_endpoints,31169
fdc,wire_length_um,2.62068e+06
