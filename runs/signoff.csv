name,figure,value
coyote_txs,bench_cycles_per_descriptor,4
coyote_txs,bench_event_to_eligible_cycles,6
coyote_txs,cell_area_um2,15983.3
coyote_txs,core_area_um2,35558.8
coyote_txs,die_area_um2,37305.4
coyote_txs,excepted_endpoints,148
coyote_txs,exceptions,13
coyote_txs,hold_slack_ns,0.012333
coyote_txs,max_delays_ns,1.25
coyote_txs,period_ns,1.25
coyote_txs,power_mw,50.0813
coyote_txs,setup_slack_ns,0.080828
coyote_txs,synth_cells,89271
coyote_txs,timed_endpoints,100955
coyote_txs,wire_length_um,1.01721e+06
