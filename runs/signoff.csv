name,figure,value
desna_sch,bench_grant_latency_cycles,19
desna_sch,bench_match_interval_cycles,16
desna_sch,cell_area_um2,5254.03
desna_sch,core_area_um2,112230
desna_sch,die_area_um2,116073
desna_sch,excepted_endpoints,12
desna_sch,exceptions,14
desna_sch,hold_slack_ns,0.003403
desna_sch,max_delays_ns,14.493
desna_sch,period_ns,1.111
desna_sch,power_mw,102.007
desna_sch,setup_slack_ns,0.009632
desna_sch,synth_cells,23259
desna_sch,timed_endpoints,31846
desna_sch,wire_length_um,1.544e+06
sch_tile,bench_grant_latency_cycles,19
sch_tile,bench_match_interval_cycles,16
sch_tile,cell_area_um2,4389.5
sch_tile,core_area_um2,7492.14
sch_tile,die_area_um2,7874.02
sch_tile,excepted_endpoints,0
sch_tile,exceptions,4
sch_tile,hold_slack_ns,0.004344
sch_tile,period_ns,1.111
sch_tile,power_mw,4.09856
sch_tile,setup_slack_ns,0.027405
sch_tile,synth_cells,29287
sch_tile,timed_endpoints,17830
sch_tile,wire_length_um,181732
