name,figure,value
calypso_kvc,bench_vector_cycles,32
calypso_kvc,cell_area_um2,2583.59
calypso_kvc,core_area_um2,27556.2
calypso_kvc,die_area_um2,28284
calypso_kvc,excepted_endpoints,1120
calypso_kvc,exceptions,12
calypso_kvc,hold_slack_ns,0.01358
calypso_kvc,max_delays_ns,0.909
calypso_kvc,period_ns,0.909
calypso_kvc,power_mw,89.1264
calypso_kvc,setup_slack_ns,0.013794
calypso_kvc,synth_cells,11601
calypso_kvc,timed_endpoints,20624
calypso_kvc,wire_length_um,198731
kv_core,bench_vector_cycles,32
kv_core,cell_area_um2,4270.5
kv_core,core_area_um2,16003
kv_core,die_area_um2,16281.8
kv_core,excepted_endpoints,0
kv_core,exceptions,2
kv_core,hold_slack_ns,0.011708
kv_core,period_ns,0.909
kv_core,power_mw,46.9711
kv_core,setup_slack_ns,0.000998
kv_core,synth_cells,21743
kv_core,timed_endpoints,26628
kv_core,wire_length_um,251172
