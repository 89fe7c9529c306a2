name,figure,value
desna_sch,bench_grant_latency_cycles,19
desna_sch,bench_match_interval_cycles,16
desna_sch,cell_area_um2,5636.56
desna_sch,core_area_um2,105141
desna_sch,die_area_um2,108851
desna_sch,excepted_endpoints,12
desna_sch,exceptions,14
desna_sch,hold_slack_ns,0.009868
desna_sch,max_delays_ns,14.4607
desna_sch,period_ns,1.111
desna_sch,power_mw,43.4977
desna_sch,setup_slack_ns,0.023237
desna_sch,synth_cells,23402
desna_sch,timed_endpoints,32022
desna_sch,wire_length_um,1.60103e+06
sch_tile,bench_grant_latency_cycles,19
sch_tile,bench_match_interval_cycles,16
sch_tile,cell_area_um2,4388.33
sch_tile,core_area_um2,6863.53
sch_tile,die_area_um2,7229.2
sch_tile,excepted_endpoints,0
sch_tile,exceptions,4
sch_tile,hold_slack_ns,0.004592
sch_tile,period_ns,1.111
sch_tile,power_mw,1.73292
sch_tile,setup_slack_ns,0.035581
sch_tile,synth_cells,29586
sch_tile,timed_endpoints,17986
sch_tile,wire_length_um,182308
