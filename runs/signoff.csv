name,figure,value
manadora_cep,bench_event_interval_cycles,12
manadora_cep,bench_packet_interval_cycles,1
manadora_cep,cell_area_um2,1.10976e+06
manadora_cep,core_area_um2,3.86244e+06
manadora_cep,die_area_um2,3.94817e+06
manadora_cep,die_aspect,1.24558
manadora_cep,excepted_endpoints,14602
manadora_cep,exceptions,20
manadora_cep,hold_slack_ns,0.055744
manadora_cep,max_delays_ns,8.333
manadora_cep,period_ns,8.333
manadora_cep,power_mw,77.0962
manadora_cep,setup_slack_ns,0.513734
manadora_cep,synth_cells,49330
manadora_cep,timed_endpoints,48826
manadora_cep,wire_length_um,3.61884e+06
