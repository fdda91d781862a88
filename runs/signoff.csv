name,figure,value
arete_dm,bench_rx_amplitudes_per_cycle,38.4
arete_dm,bench_rx_latency_cycles,30
arete_dm,bench_tx_amplitudes_per_cycle,38.4
arete_dm,bench_tx_latency_cycles,30
arete_dm,cell_area_um2,18907
arete_dm,core_area_um2,52574.6
arete_dm,die_area_um2,54602.5
arete_dm,excepted_endpoints,18
arete_dm,exceptions,10
arete_dm,hold_slack_ns,0.00838
arete_dm,max_delays_ns,2.709
arete_dm,multicycles,3
arete_dm,period_ns,0.709
arete_dm,power_mw,170.802
arete_dm,setup_slack_ns,0.019314
arete_dm,synth_cells,84724
arete_dm,timed_endpoints,110128
arete_dm,wire_length_um,970432
arete_dm-b0,bench_rx_amplitudes_per_cycle,38.4
arete_dm-b0,bench_rx_latency_cycles,30
arete_dm-b0,bench_tx_amplitudes_per_cycle,38.4
arete_dm-b0,bench_tx_latency_cycles,30
arete_dm-b0,cell_area_um2,18909.4
arete_dm-b0,core_area_um2,52574.6
arete_dm-b0,die_area_um2,54602.5
arete_dm-b0,excepted_endpoints,18
arete_dm-b0,exceptions,10
arete_dm-b0,hold_slack_ns,0.00338
arete_dm-b0,max_delays_ns,2.709
arete_dm-b0,multicycles,3
arete_dm-b0,period_ns,0.709
arete_dm-b0,power_mw,170.803
arete_dm-b0,setup_slack_ns,0.019314
arete_dm-b0,synth_cells,84724
arete_dm-b0,timed_endpoints,110128
arete_dm-b0,wire_length_um,970462
arete_dm_compact,bench_rx_amplitudes_per_cycle,38.4
arete_dm_compact,bench_rx_latency_cycles,30
arete_dm_compact,bench_tx_amplitudes_per_cycle,38.4
arete_dm_compact,bench_tx_latency_cycles,30
arete_dm_compact,cell_area_um2,19764.8
arete_dm_compact,core_area_um2,45401.5
arete_dm_compact,die_area_um2,47287.3
arete_dm_compact,excepted_endpoints,18
arete_dm_compact,exceptions,10
arete_dm_compact,hold_slack_ns,0.005563
arete_dm_compact,max_delays_ns,2.709
arete_dm_compact,multicycles,3
arete_dm_compact,period_ns,0.709
arete_dm_compact,power_mw,173.957
arete_dm_compact,setup_slack_ns,0.017408
arete_dm_compact,synth_cells,84724
arete_dm_compact,timed_endpoints,110224
arete_dm_compact,wire_length_um,1.03542e+06
