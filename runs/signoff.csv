name,figure,value
borneo_djr,bench_coef_gsps,4.5045
borneo_djr,bench_conceal_latency_cycles,5
borneo_djr,cell_area_um2,11969.3
borneo_djr,core_area_um2,40244.9
borneo_djr,die_area_um2,42034.1
borneo_djr,excepted_endpoints,802
borneo_djr,exceptions,38
borneo_djr,hold_slack_ns,0.002303
borneo_djr,max_delays_ns,13.448
borneo_djr,period_ns,0.888
borneo_djr,power_mw,90.0004
borneo_djr,setup_slack_ns,0.009418
borneo_djr,synth_cells,57652
borneo_djr,timed_endpoints,78344
borneo_djr,wire_length_um,522733
borneo_djr-eco1,bench_coef_gsps,4.5045
borneo_djr-eco1,bench_conceal_latency_cycles,5
borneo_djr-eco1,cell_area_um2,11971.1
borneo_djr-eco1,core_area_um2,40244.9
borneo_djr-eco1,die_area_um2,42034.1
borneo_djr-eco1,excepted_endpoints,802
borneo_djr-eco1,exceptions,38
borneo_djr-eco1,hold_slack_ns,0.002256
borneo_djr-eco1,max_delays_ns,13.448
borneo_djr-eco1,period_ns,0.888
borneo_djr-eco1,power_mw,90.0014
borneo_djr-eco1,setup_slack_ns,0.0096
borneo_djr-eco1,synth_cells,57646
borneo_djr-eco1,timed_endpoints,78328
borneo_djr-eco1,wire_length_um,522863
borneo_djr-eco2,bench_coef_gsps,4.5045
borneo_djr-eco2,bench_conceal_latency_cycles,5
borneo_djr-eco2,cell_area_um2,11977.9
borneo_djr-eco2,core_area_um2,40244.9
borneo_djr-eco2,die_area_um2,42034.1
borneo_djr-eco2,excepted_endpoints,802
borneo_djr-eco2,exceptions,40
borneo_djr-eco2,hold_slack_ns,0.009735
borneo_djr-eco2,max_delays_ns,13.448
borneo_djr-eco2,period_ns,0.888
borneo_djr-eco2,power_mw,90.002
borneo_djr-eco2,setup_slack_ns,0.009457
borneo_djr-eco2,synth_cells,57646
borneo_djr-eco2,timed_endpoints,117492
borneo_djr-eco2,wire_length_um,522905
borneo_djr-release15,bench_coef_gsps,4.5045
borneo_djr-release15,bench_conceal_latency_cycles,5
borneo_djr-release15,cell_area_um2,12161.5
borneo_djr-release15,core_area_um2,40244.9
borneo_djr-release15,die_area_um2,42034.1
borneo_djr-release15,excepted_endpoints,804
borneo_djr-release15,exceptions,44
borneo_djr-release15,hold_slack_ns,0.006148
borneo_djr-release15,max_delays_ns,13.448
borneo_djr-release15,period_ns,0.888
borneo_djr-release15,power_mw,90.8103
borneo_djr-release15,setup_slack_ns,0.01038
borneo_djr-release15,synth_cells,58386
borneo_djr-release15,timed_endpoints,118152
borneo_djr-release15,wire_length_um,531126
