name,figure,value
calypso_kvc,bench_vector_cycles,32
calypso_kvc,cell_area_um2,2339.38
calypso_kvc,core_area_um2,27556.2
calypso_kvc,die_area_um2,28284
calypso_kvc,excepted_endpoints,1198
calypso_kvc,exceptions,12
calypso_kvc,hold_slack_ns,0.008623
calypso_kvc,logic_power_mw,9.00012
calypso_kvc,max_delays_ns,0.909
calypso_kvc,period_ns,0.909
calypso_kvc,power_mw,52.995
calypso_kvc,setup_slack_ns,0.071568
calypso_kvc,synth_cells,8518
calypso_kvc,timed_endpoints,20834
calypso_kvc,wire_length_um,201299
calypso_kvc_1_1,bench_vector_cycles,32
calypso_kvc_1_1,cell_area_um2,2456.72
calypso_kvc_1_1,core_area_um2,27556.2
calypso_kvc_1_1,die_area_um2,28284
calypso_kvc_1_1,excepted_endpoints,1192
calypso_kvc_1_1,exceptions,12
calypso_kvc_1_1,hold_slack_ns,0.007249
calypso_kvc_1_1,max_delays_ns,0.909
calypso_kvc_1_1,period_ns,0.909
calypso_kvc_1_1,power_mw,88.0077
calypso_kvc_1_1,setup_slack_ns,0.04251
calypso_kvc_1_1,synth_cells,11534
calypso_kvc_1_1,timed_endpoints,20696
calypso_kvc_1_1,wire_length_um,199616
calypso_kvc_1_3,bench_vector_cycles,32
calypso_kvc_1_3,cell_area_um2,2568.34
calypso_kvc_1_3,core_area_um2,27556.2
calypso_kvc_1_3,die_area_um2,28284
calypso_kvc_1_3,excepted_endpoints,1198
calypso_kvc_1_3,exceptions,12
calypso_kvc_1_3,hold_slack_ns,0.005921
calypso_kvc_1_3,max_delays_ns,0.909
calypso_kvc_1_3,period_ns,0.909
calypso_kvc_1_3,power_mw,87.9799
calypso_kvc_1_3,setup_slack_ns,0.037743
calypso_kvc_1_3,synth_cells,10775
calypso_kvc_1_3,timed_endpoints,20702
calypso_kvc_1_3,wire_length_um,208469
calypso_kvc_1g2,bench_vector_cycles,32
calypso_kvc_1g2,cell_area_um2,2339.38
calypso_kvc_1g2,core_area_um2,27556.2
calypso_kvc_1g2,die_area_um2,28284
calypso_kvc_1g2,excepted_endpoints,1198
calypso_kvc_1g2,exceptions,12
calypso_kvc_1g2,hold_slack_ns,0.008623
calypso_kvc_1g2,logic_power_mw,9.81993
calypso_kvc_1g2,max_delays_ns,0.833
calypso_kvc_1g2,period_ns,0.833
calypso_kvc_1g2,power_mw,57.751
calypso_kvc_1g2,setup_slack_ns,0.034454
calypso_kvc_1g2,synth_cells,8518
calypso_kvc_1g2,timed_endpoints,20834
calypso_kvc_1g2,wire_length_um,201299
kv_core,bench_vector_cycles,32
kv_core,cell_area_um2,4324.84
kv_core,core_area_um2,16003
kv_core,die_area_um2,16281.8
kv_core,excepted_endpoints,0
kv_core,exceptions,2
kv_core,hold_slack_ns,0.007147
kv_core,logic_power_mw,9.29402
kv_core,period_ns,0.909
kv_core,power_mw,30.9684
kv_core,setup_slack_ns,0.051683
kv_core,synth_cells,23229
kv_core,timed_endpoints,27720
kv_core,wire_length_um,267876
kv_core_1g2,bench_vector_cycles,32
kv_core_1g2,cell_area_um2,4324.84
kv_core_1g2,core_area_um2,16003
kv_core_1g2,die_area_um2,16281.8
kv_core_1g2,excepted_endpoints,0
kv_core_1g2,exceptions,2
kv_core_1g2,hold_slack_ns,0.007147
kv_core_1g2,logic_power_mw,9.94426
kv_core_1g2,period_ns,0.833
kv_core_1g2,power_mw,33.6859
kv_core_1g2,setup_slack_ns,0.012684
kv_core_1g2,synth_cells,23229
kv_core_1g2,timed_endpoints,27720
kv_core_1g2,wire_length_um,267876
