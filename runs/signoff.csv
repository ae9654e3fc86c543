name,figure,value
isernia_ecc,bench_clean_latency_cycles,6
isernia_ecc,bench_iterative_cycles_per_line,12
isernia_ecc,bench_lines_per_kcycle,1000
isernia_ecc,bench_retry_permille,6
isernia_ecc,cell_area_um2,17423.2
isernia_ecc,core_area_um2,55697.9
isernia_ecc,die_area_um2,56733.7
isernia_ecc,excepted_endpoints,340
isernia_ecc,exceptions,14
isernia_ecc,hold_slack_ns,0.008127
isernia_ecc,max_delays_ns,0.889
isernia_ecc,period_ns,0.889
isernia_ecc,power_mw,70.1721
isernia_ecc,setup_slack_ns,0.001682
isernia_ecc,synth_cells,112613
isernia_ecc,timed_endpoints,73720
isernia_ecc,wire_length_um,1.0193e+06
