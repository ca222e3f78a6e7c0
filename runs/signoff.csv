name,figure,value
volturno_prs,bench_idle_end_ns,4552.9
volturno_prs,bench_idle_start_ns,2330.9
volturno_prs,bench_mpps,1080.1
volturno_prs,bench_traffic_end_ns,4953.9
volturno_prs,bench_traffic_start_ns,2275.3
volturno_prs,cell_area_um2,10670
volturno_prs,core_area_um2,49165.5
volturno_prs,die_area_um2,51217
volturno_prs,excepted_endpoints,360
volturno_prs,exceptions,10
volturno_prs,hold_slack_ns,0.002815
volturno_prs,max_delays_ns,1.111
volturno_prs,period_ns,1.111
volturno_prs,power_mw,88.8108
volturno_prs,setup_slack_ns,0.020094
volturno_prs,synth_cells,48812
volturno_prs,timed_endpoints,73190
volturno_prs,wire_length_um,693841
