name,figure,value
manadora_cep,bench_event_interval_cycles,12
manadora_cep,bench_packet_interval_cycles,1
manadora_cep,cell_area_um2,1.08433e+06
manadora_cep,core_area_um2,3.75028e+06
manadora_cep,die_area_um2,3.83477e+06
manadora_cep,excepted_endpoints,13594
manadora_cep,exceptions,20
manadora_cep,hold_slack_ns,0.039872
manadora_cep,max_delays_ns,8.333
manadora_cep,period_ns,8.333
manadora_cep,power_mw,74.9902
manadora_cep,setup_slack_ns,0.693886
manadora_cep,synth_cells,48590
manadora_cep,timed_endpoints,47430
manadora_cep,wire_length_um,3.57065e+06
