name,figure,value
fdc,bench_block_cycles,4096
fdc,cell_area_um2,515663
fdc,core_area_um2,6.20583e+06
fdc,die_area_um2,6.32925e+06
fdc,excepted_endpoints,4172
fdc,exceptions,14
fdc,hold_slack_ns,0.101836
fdc,logic_clock_power_mw,25.155
fdc,max_delays_ns,10
fdc,period_ns,13
fdc,power_mw,99.3569
fdc,setup_slack_ns,3.01112
fdc,synth_cells,42112
fdc,timed_endpoints,34585
fdc,wire_length_um,2.70383e+06
fdc-eco,bench_block_cycles,4096
fdc-eco,cell_area_um2,515663
fdc-eco,core_area_um2,6.20583e+06
fdc-eco,die_area_um2,6.32925e+06
fdc-eco,excepted_endpoints,4172
fdc-eco,exceptions,14
fdc-eco,hold_slack_ns,0.101836
fdc-eco,logic_clock_power_mw,25.4709
fdc-eco,max_delays_ns,10
fdc-eco,period_ns,12.5
fdc-eco,power_mw,101.033
fdc-eco,setup_slack_ns,2.77612
fdc-eco,synth_cells,42112
fdc-eco,timed_endpoints,34585
fdc-eco,wire_length_um,2.70383e+06
fdc-fast,bench_block_cycles,4096
fdc-fast,cell_area_um2,515663
fdc-fast,core_area_um2,6.20583e+06
fdc-fast,die_area_um2,6.32925e+06
fdc-fast,excepted_endpoints,4172
fdc-fast,exceptions,14
fdc-fast,hold_slack_ns,0.101836
fdc-fast,logic_clock_power_mw,32.1198
fdc-fast,max_delays_ns,10
fdc-fast,period_ns,10
fdc-fast,power_mw,116.54
fdc-fast,setup_slack_ns,0.838332
fdc-fast,synth_cells,42112
fdc-fast,timed_endpoints,34585
fdc-fast,wire_length_um,2.70383e+06
fdc-metal,bench_block_cycles,4096
fdc-metal,cell_area_um2,477026
fdc-metal,core_area_um2,6.20583e+06
fdc-metal,die_area_um2,6.32925e+06
fdc-metal,excepted_endpoints,2512
fdc-metal,exceptions,14
fdc-metal,hold_slack_ns,0.089933
fdc-metal,logic_clock_power_mw,28.9457
fdc-metal,max_delays_ns,12.5
fdc-metal,period_ns,13
fdc-metal,power_mw,103.156
fdc-metal,setup_slack_ns,0.723244
fdc-metal,synth_cells,38260
fdc-metal,timed_endpoints,31197
fdc-metal,wire_length_um,2.61652e+06
fdc-metal-eco,bench_block_cycles,4096
fdc-metal-eco,cell_area_um2,477026
fdc-metal-eco,core_area_um2,6.20583e+06
fdc-metal-eco,die_area_um2,6.32925e+06
fdc-metal-eco,excepted_endpoints,2512
fdc-metal-eco,exceptions,14
fdc-metal-eco,hold_slack_ns,0.089933
fdc-metal-eco,logic_clock_power_mw,29.5013
fdc-metal-eco,max_delays_ns,12.5
fdc-metal-eco,period_ns,12.5
fdc-metal-eco,power_mw,105.071
fdc-metal-eco,setup_slack_ns,0.238243
fdc-metal-eco,synth_cells,38260
fdc-metal-eco,timed_endpoints,31197
fdc-metal-eco,wire_length_um,2.61652e+06
fdc-sq,bench_block_cycles,4096
fdc-sq,cell_area_um2,526153
fdc-sq,core_area_um2,6.23231e+06
fdc-sq,die_area_um2,6.3376e+06
fdc-sq,excepted_endpoints,4172
fdc-sq,exceptions,14
fdc-sq,hold_slack_ns,0.018187
fdc-sq,logic_clock_power_mw,33.5225
fdc-sq,max_delays_ns,10
fdc-sq,period_ns,10
fdc-sq,power_mw,117.939
fdc-sq,setup_slack_ns,0.371335
fdc-sq,synth_cells,42112
fdc-sq,timed_endpoints,34597
fdc-sq,wire_length_um,2.83449e+06
