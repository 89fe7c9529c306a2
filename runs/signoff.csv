name,figure,value
desna_sch,bench_grant_latency_cycles,19
desna_sch,bench_match_interval_cycles,16
desna_sch,cell_area_um2,5790.52
desna_sch,core_area_um2,105592
desna_sch,die_area_um2,109315
desna_sch,excepted_endpoints,12
desna_sch,exceptions,14
desna_sch,hold_slack_ns,0.008515
desna_sch,max_delays_ns,14.4901
desna_sch,period_ns,1.111
desna_sch,power_mw,41.9818
desna_sch,setup_slack_ns,0.006525
desna_sch,synth_cells,23334
desna_sch,timed_endpoints,32058
desna_sch,wire_length_um,1.54772e+06
sch_tile,bench_grant_latency_cycles,19
sch_tile,bench_match_interval_cycles,16
sch_tile,cell_area_um2,4416.24
sch_tile,core_area_um2,6868.64
sch_tile,die_area_um2,7234.42
sch_tile,excepted_endpoints,0
sch_tile,exceptions,4
sch_tile,hold_slack_ns,0.003411
sch_tile,period_ns,1.111
sch_tile,power_mw,1.59583
sch_tile,setup_slack_ns,0.035217
sch_tile,synth_cells,29570
sch_tile,timed_endpoints,18010
sch_tile,wire_length_um,181337
