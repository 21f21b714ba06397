name,figure,value
fulmar_mudl,bench_length_evaluators,2
fulmar_mudl,bench_plan_cycles,47
fulmar_mudl,bench_words_per_cycle,1
fulmar_mudl,cell_area_um2,12081.8
fulmar_mudl,core_area_um2,44506.3
fulmar_mudl,die_area_um2,45477.9
fulmar_mudl,excepted_endpoints,4508
fulmar_mudl,exceptions,12
fulmar_mudl,hold_slack_ns,0.001074
fulmar_mudl,max_delays_ns,11.176
fulmar_mudl,period_ns,1.176
fulmar_mudl,plan_latency_scaled,94
fulmar_mudl,power_mw,179.848
fulmar_mudl,setup_slack_ns,0.014079
fulmar_mudl,synth_cells,54744
fulmar_mudl,timed_endpoints,79026
fulmar_mudl,wire_length_um,831870
fulmar_mudl-revb,bench_length_evaluators,2
fulmar_mudl-revb,bench_plan_cycles,47
fulmar_mudl-revb,bench_words_per_cycle,1
fulmar_mudl-revb,cell_area_um2,12127.1
fulmar_mudl-revb,core_area_um2,44506.3
fulmar_mudl-revb,die_area_um2,45477.9
fulmar_mudl-revb,excepted_endpoints,4510
fulmar_mudl-revb,exceptions,12
fulmar_mudl-revb,final_utilisation,54.6327
fulmar_mudl-revb,hold_slack_ns,0.000889
fulmar_mudl-revb,max_delays_ns,11.176
fulmar_mudl-revb,period_ns,1.176
fulmar_mudl-revb,plan_latency_scaled,94
fulmar_mudl-revb,power_mw,179.787
fulmar_mudl-revb,setup_slack_ns,0.008305
fulmar_mudl-revb,synth_cells,55370
fulmar_mudl-revb,timed_endpoints,79014
fulmar_mudl-revb,wire_length_um,835060
