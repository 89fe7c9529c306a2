name,figure,value
desna_sch,bench_closing_input13_output29_grants,160
desna_sch,bench_closing_input29_output29_grants,80
desna_sch,bench_drift_input10_output20_grants,1200
desna_sch,bench_drift_input10_output20_unbounded,1200
desna_sch,bench_drift_input1_output7_grants,1200
desna_sch,bench_drift_input1_output7_unbounded,1200
desna_sch,bench_drift_input4_output20_grants,1200
desna_sch,bench_drift_input4_output20_unbounded,1200
desna_sch,bench_drift_input4_output7_grants,1200
desna_sch,bench_drift_input4_output7_unbounded,1200
desna_sch,bench_grant_latency_cycles,19
desna_sch,bench_match_interval_cycles,16
desna_sch,bench_shares_output14_input12_grants,300
desna_sch,bench_shares_output14_input20_grants,150
desna_sch,bench_shares_output14_ratio,2
desna_sch,bench_shares_output7_input3_grants,300
desna_sch,bench_shares_output7_input5_grants,150
desna_sch,bench_shares_output7_ratio,2
desna_sch,cell_area_um2,6865.52
desna_sch,core_area_um2,148724
desna_sch,die_area_um2,152974
desna_sch,excepted_endpoints,14
desna_sch,exceptions,16
desna_sch,hold_slack_ns,0.007008
desna_sch,max_delays_ns,14.6138
desna_sch,period_ns,1.111
desna_sch,power_mw,47.2372
desna_sch,setup_slack_ns,0.012065
desna_sch,synth_cells,29939
desna_sch,timed_endpoints,36923
desna_sch,wire_length_um,2.30028e+06
sch_tile,bench_closing_input13_output29_grants,160
sch_tile,bench_closing_input29_output29_grants,80
sch_tile,bench_drift_input10_output20_grants,1200
sch_tile,bench_drift_input10_output20_unbounded,1200
sch_tile,bench_drift_input1_output7_grants,1200
sch_tile,bench_drift_input1_output7_unbounded,1200
sch_tile,bench_drift_input4_output20_grants,1200
sch_tile,bench_drift_input4_output20_unbounded,1200
sch_tile,bench_drift_input4_output7_grants,1200
sch_tile,bench_drift_input4_output7_unbounded,1200
sch_tile,bench_grant_latency_cycles,19
sch_tile,bench_match_interval_cycles,16
sch_tile,bench_shares_output14_input12_grants,300
sch_tile,bench_shares_output14_input20_grants,150
sch_tile,bench_shares_output14_ratio,2
sch_tile,bench_shares_output7_input3_grants,300
sch_tile,bench_shares_output7_input5_grants,150
sch_tile,bench_shares_output7_ratio,2
sch_tile,cell_area_um2,5965.89
sch_tile,core_area_um2,9157.44
sch_tile,die_area_um2,9579.32
sch_tile,excepted_endpoints,0
sch_tile,exceptions,4
sch_tile,hold_slack_ns,0.00303
sch_tile,period_ns,1.111
sch_tile,power_mw,2.08109
sch_tile,setup_slack_ns,0.02485
sch_tile,synth_cells,38539
sch_tile,timed_endpoints,22048
sch_tile,wire_length_um,271411
