name,figure,value
argentite_txr,bench_cycles,28704
argentite_txr,bench_steps,16384
argentite_txr,cell_area_um2,25185.6
argentite_txr,core_area_um2,62594.6
argentite_txr,decode_step_rate,0.570792
argentite_txr,die_area_um2,64792.5
argentite_txr,excepted_endpoints,364
argentite_txr,exceptions,26
argentite_txr,hold_slack_ns,-0.281315
argentite_txr,max_delays_ns,48.287
argentite_txr,period_ns,1.25
argentite_txr,power_mw,78.8828
argentite_txr,setup_slack_ns,-3.10451
argentite_txr,synth_cells,192322
argentite_txr,timed_endpoints,90738
argentite_txr,wire_length_um,2.43372e+06
