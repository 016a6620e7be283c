name,figure,value
fdc,bench_block_cycles,4096
fdc,cell_area_um2,516117
fdc,core_area_um2,6.20583e+06
fdc,die_area_um2,6.32925e+06
fdc,excepted_endpoints,2604
fdc,exceptions,14
fdc,hold_slack_ns,0.086376
fdc,logic_clock_power_mw,25.5087
fdc,max_delays_ns,10
fdc,period_ns,13
fdc,power_mw,99.7019
fdc,setup_slack_ns,2.99916
fdc,synth_cells,41949
fdc,timed_endpoints,34437
fdc,wire_length_um,2.73896e+06
fdc-eco,bench_block_cycles,4096
fdc-eco,cell_area_um2,516117
fdc-eco,core_area_um2,6.20583e+06
fdc-eco,die_area_um2,6.32925e+06
fdc-eco,excepted_endpoints,2604
fdc-eco,exceptions,14
fdc-eco,hold_slack_ns,0.086376
fdc-eco,logic_clock_power_mw,25.831
fdc-eco,max_delays_ns,10
fdc-eco,period_ns,12.5
fdc-eco,power_mw,101.384
fdc-eco,setup_slack_ns,2.76417
fdc-eco,synth_cells,41949
fdc-eco,timed_endpoints,34437
fdc-eco,wire_length_um,2.73896e+06
fdc-fast,bench_block_cycles,4096
fdc-fast,cell_area_um2,516117
fdc-fast,core_area_um2,6.20583e+06
fdc-fast,die_area_um2,6.32925e+06
fdc-fast,excepted_endpoints,2604
fdc-fast,exceptions,14
fdc-fast,hold_slack_ns,0.086376
fdc-fast,logic_clock_power_mw,32.6084
fdc-fast,max_delays_ns,10
fdc-fast,period_ns,10
fdc-fast,power_mw,117.017
fdc-fast,setup_slack_ns,0.728914
fdc-fast,synth_cells,41949
fdc-fast,timed_endpoints,34437
fdc-fast,wire_length_um,2.73896e+06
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
