name,figure,value
manadora_cep,bench_event_interval_cycles,12
manadora_cep,bench_packet_interval_cycles,1
manadora_cep,cell_area_um2,1.11113e+06
manadora_cep,core_area_um2,3.81405e+06
manadora_cep,die_area_um2,3.89925e+06
manadora_cep,die_aspect,1.24596
manadora_cep,excepted_endpoints,14952
manadora_cep,exceptions,20
manadora_cep,hold_slack_ns,0.058384
manadora_cep,max_delays_ns,8.333
manadora_cep,period_ns,8.333
manadora_cep,power_mw,42.5422
manadora_cep,setup_slack_ns,0.24248
manadora_cep,synth_cells,42664
manadora_cep,timed_endpoints,51010
manadora_cep,wire_length_um,3.69681e+06
manadora_cep_eco,bench_event_interval_cycles,12
manadora_cep_eco,bench_packet_interval_cycles,1
manadora_cep_eco,cell_area_um2,1.11547e+06
manadora_cep_eco,core_area_um2,3.86244e+06
manadora_cep_eco,die_area_um2,3.94817e+06
manadora_cep_eco,die_aspect,1.24558
manadora_cep_eco,excepted_endpoints,14896
manadora_cep_eco,exceptions,20
manadora_cep_eco,hold_slack_ns,0.055977
manadora_cep_eco,max_delays_ns,8.333
manadora_cep_eco,period_ns,8.333
manadora_cep_eco,power_mw,77.4278
manadora_cep_eco,setup_slack_ns,0.488884
manadora_cep_eco,synth_cells,49459
manadora_cep_eco,timed_endpoints,49230
manadora_cep_eco,wire_length_um,3.69109e+06
