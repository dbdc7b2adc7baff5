name,figure,value
vesoul_ltssm,bench_records_per_kcycle,497
vesoul_ltssm,bench_rx_to_tx_cycles,9
vesoul_ltssm,cell_area_um2,5960.17
vesoul_ltssm,core_area_um2,18592.4
vesoul_ltssm,die_area_um2,19221.3
vesoul_ltssm,excepted_endpoints,158
vesoul_ltssm,exceptions,11
vesoul_ltssm,hold_slack_ns,0.0015
vesoul_ltssm,max_delays_ns,1.111
vesoul_ltssm,period_ns,1.111
vesoul_ltssm,power_mw,89.1383
vesoul_ltssm,setup_slack_ns,0.015662
vesoul_ltssm,std_cell_area_without_spares_um2,5902.47
vesoul_ltssm,std_cell_power_mw,10.7304
vesoul_ltssm,synth_cells,34421
vesoul_ltssm,timed_endpoints,45235
vesoul_ltssm,wire_length_um,314347
