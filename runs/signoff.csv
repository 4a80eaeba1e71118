name,figure,value
coyote_txs,bench_cycles_per_descriptor,4
coyote_txs,bench_event_to_eligible_cycles,6
coyote_txs,cell_area_um2,14923.4
coyote_txs,core_area_um2,35558.8
coyote_txs,die_area_um2,37305.4
coyote_txs,excepted_endpoints,148
coyote_txs,exceptions,13
coyote_txs,hold_slack_ns,0.011988
coyote_txs,max_delays_ns,1.25
coyote_txs,period_ns,1.25
coyote_txs,power_mw,48.2819
coyote_txs,setup_slack_ns,0.08688
coyote_txs,synth_cells,74380
coyote_txs,timed_endpoints,102989
coyote_txs,wire_length_um,924301
coyote_txs_1ghz,bench_cycles_per_descriptor,4
coyote_txs_1ghz,bench_event_to_eligible_cycles,6
coyote_txs_1ghz,cell_area_um2,15117.2
coyote_txs_1ghz,core_area_um2,35558.8
coyote_txs_1ghz,die_area_um2,37305.4
coyote_txs_1ghz,excepted_endpoints,148
coyote_txs_1ghz,exceptions,13
coyote_txs_1ghz,hold_slack_ns,0.011836
coyote_txs_1ghz,max_delays_ns,1
coyote_txs_1ghz,period_ns,1
coyote_txs_1ghz,power_mw,60.515
coyote_txs_1ghz,setup_slack_ns,0.010074
coyote_txs_1ghz,synth_cells,74863
coyote_txs_1ghz,timed_endpoints,102989
coyote_txs_1ghz,wire_length_um,929103
coyote_txs_1ghz_eco,bench_cycles_per_descriptor,4
coyote_txs_1ghz_eco,bench_event_to_eligible_cycles,6
coyote_txs_1ghz_eco,cell_area_um2,15068.7
coyote_txs_1ghz_eco,core_area_um2,35558.8
coyote_txs_1ghz_eco,die_area_um2,37305.4
coyote_txs_1ghz_eco,excepted_endpoints,148
coyote_txs_1ghz_eco,exceptions,13
coyote_txs_1ghz_eco,hold_slack_ns,0.011854
coyote_txs_1ghz_eco,max_delays_ns,1
coyote_txs_1ghz_eco,period_ns,1
coyote_txs_1ghz_eco,power_mw,60.544
coyote_txs_1ghz_eco,setup_slack_ns,0.008991
coyote_txs_1ghz_eco,synth_cells,72545
coyote_txs_1ghz_eco,timed_endpoints,102994
coyote_txs_1ghz_eco,wire_length_um,962724
coyote_txs_compact,bench_cycles_per_descriptor,4
coyote_txs_compact,bench_event_to_eligible_cycles,6
coyote_txs_compact,cell_area_um2,14937.2
coyote_txs_compact,core_area_um2,28289.4
coyote_txs_compact,die_area_um2,29840.9
coyote_txs_compact,die_aspect,1.90129
coyote_txs_compact,excepted_endpoints,148
coyote_txs_compact,exceptions,13
coyote_txs_compact,hold_slack_ns,0.011552
coyote_txs_compact,max_delays_ns,1.25
coyote_txs_compact,period_ns,1.25
coyote_txs_compact,power_mw,48.3859
coyote_txs_compact,setup_slack_ns,0.043222
coyote_txs_compact,synth_cells,72503
coyote_txs_compact,timed_endpoints,103149
coyote_txs_compact,wire_length_um,853184
coyote_txs_eco,bench_cycles_per_descriptor,4
coyote_txs_eco,bench_event_to_eligible_cycles,6
coyote_txs_eco,cell_area_um2,14805.3
coyote_txs_eco,core_area_um2,35558.8
coyote_txs_eco,die_area_um2,37305.4
coyote_txs_eco,excepted_endpoints,148
coyote_txs_eco,exceptions,13
coyote_txs_eco,hold_slack_ns,0.011988
coyote_txs_eco,max_delays_ns,1.25
coyote_txs_eco,period_ns,1.25
coyote_txs_eco,power_mw,48.3135
coyote_txs_eco,setup_slack_ns,0.085415
coyote_txs_eco,synth_cells,72503
coyote_txs_eco,timed_endpoints,102994
coyote_txs_eco,wire_length_um,892753
