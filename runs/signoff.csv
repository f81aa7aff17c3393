name,figure,value
suining_tpi,bench_clocks_per_record,4
suining_tpi,bench_traffic_end_ns,536833
suining_tpi,bench_traffic_start_ns,465408
suining_tpi,cell_area_um2,1.22568e+06
suining_tpi,core_area_um2,4.03607e+06
suining_tpi,die_area_um2,4.13589e+06
suining_tpi,excepted_endpoints,362
suining_tpi,exceptions,18
suining_tpi,hold_slack_ns,0.093091
suining_tpi,max_delays_ns,8.333
suining_tpi,period_ns,8.333
suining_tpi,power_mw,63.2124
suining_tpi,setup_slack_ns,0.001382
suining_tpi,synth_cells,51846
suining_tpi,timed_endpoints,53922
suining_tpi,wire_length_um,4.31948e+06
suining_tpi_eco1,bench_clocks_per_record,4
suining_tpi_eco1,bench_traffic_end_ns,536833
suining_tpi_eco1,bench_traffic_start_ns,465408
suining_tpi_eco1,cell_area_um2,1.22522e+06
suining_tpi_eco1,core_area_um2,4.03607e+06
suining_tpi_eco1,die_area_um2,4.13589e+06
suining_tpi_eco1,excepted_endpoints,354
suining_tpi_eco1,exceptions,18
suining_tpi_eco1,hold_slack_ns,0.100986
suining_tpi_eco1,max_delays_ns,8.333
suining_tpi_eco1,period_ns,8.333
suining_tpi_eco1,power_mw,63.9851
suining_tpi_eco1,setup_slack_ns,0.03472
suining_tpi_eco1,synth_cells,51763
suining_tpi_eco1,timed_endpoints,53864
suining_tpi_eco1,wire_length_um,4.42759e+06
