name,figure,value
csl,bench_throughput_pct,100
csl,cell_area_um2,1.99968e+06
csl,core_area_um2,5.35702e+06
csl,die_area_um2,5.50566e+06
csl,excepted_endpoints,5730
csl,exceptions,11
csl,hold_slack_ns,0.084534
csl,max_delays_ns,44.722
csl,period_ns,7.861
csl,power_mw,135.518
csl,setup_slack_ns,0.15511
csl,synth_cells,101012
csl,timed_endpoints,67503
csl,wire_length_um,6.90536e+06
csl_metal_eco,bench_throughput_pct,100
csl_metal_eco,cell_area_um2,1.99968e+06
csl_metal_eco,core_area_um2,5.35702e+06
csl_metal_eco,die_area_um2,5.50566e+06
csl_metal_eco,excepted_endpoints,5730
csl_metal_eco,exceptions,11
csl_metal_eco,hold_slack_ns,0.084534
csl_metal_eco,max_delays_ns,44.722
csl_metal_eco,period_ns,7.861
csl_metal_eco,power_mw,135.518
csl_metal_eco,setup_slack_ns,0.15511
csl_metal_eco,synth_cells,101012
csl_metal_eco,timed_endpoints,67503
csl_metal_eco,wire_length_um,6.90562e+06
csl_table_full,bench_throughput_pct,100
csl_table_full,cell_area_um2,1.9542e+06
csl_table_full,core_area_um2,5.96549e+06
csl_table_full,die_area_um2,6.11811e+06
csl_table_full,excepted_endpoints,5506
csl_table_full,exceptions,11
csl_table_full,hold_slack_ns,0.065815
csl_table_full,max_delays_ns,44.722
csl_table_full,period_ns,7.861
csl_table_full,power_mw,158.738
csl_table_full,setup_slack_ns,0.155091
csl_table_full,synth_cells,99779
csl_table_full,timed_endpoints,66975
csl_table_full,wire_length_um,6.29324e+06
