name,figure,value
csl,bench_throughput_pct,100
csl,cell_area_um2,1.9542e+06
csl,core_area_um2,5.96549e+06
csl,die_area_um2,6.11811e+06
csl,excepted_endpoints,5506
csl,exceptions,11
csl,hold_slack_ns,0.065815
csl,max_delays_ns,44.722
csl,period_ns,7.861
csl,power_mw,158.739
csl,setup_slack_ns,0.15449
csl,synth_cells,99606
csl,timed_endpoints,66959
csl,wire_length_um,6.28853e+06
