name,figure,value
pdcch,bench_cce_burst_beats,446
pdcch,bench_cce_burst_cycles,446
pdcch,bench_coreset_interval_cycles,2565
pdcch,bench_eq_lanes,4
pdcch,bench_equalize_cycles,873
pdcch,bench_ingest_wait_cycles,1339
pdcch,bench_overlap_beats,583
pdcch,bench_overlap_cycles,631
pdcch,cce_cycles_per_beat,1
pdcch,cell_area_um2,8930.38
pdcch,core_area_um2,38855.7
pdcch,coreset_lane_cycles,3492
pdcch,die_area_um2,40676.5
pdcch,excepted_endpoints,2159
pdcch,exceptions,14
pdcch,hold_slack_ns,0.012846
pdcch,max_delays_ns,0.941
pdcch,period_ns,0.941
pdcch,power_mw,23.2567
pdcch,setup_slack_ns,0.024019
pdcch,synth_cells,48359
pdcch,timed_endpoints,48546
pdcch,wire_length_um,467690
pdcch-eco,bench_cce_burst_beats,446
pdcch-eco,bench_cce_burst_cycles,446
pdcch-eco,bench_coreset_interval_cycles,2565
pdcch-eco,bench_eq_lanes,4
pdcch-eco,bench_equalize_cycles,873
pdcch-eco,bench_ingest_wait_cycles,1339
pdcch-eco,bench_overlap_beats,583
pdcch-eco,bench_overlap_cycles,631
pdcch-eco,cce_cycles_per_beat,1
pdcch-eco,cell_area_um2,8930.38
pdcch-eco,core_area_um2,38855.7
pdcch-eco,coreset_lane_cycles,3492
pdcch-eco,die_area_um2,40676.5
pdcch-eco,excepted_endpoints,2159
pdcch-eco,exceptions,14
pdcch-eco,hold_slack_ns,0.012846
pdcch-eco,max_delays_ns,0.941
pdcch-eco,period_ns,0.941
pdcch-eco,power_mw,23.2568
pdcch-eco,setup_slack_ns,0.024017
pdcch-eco,synth_cells,48464
pdcch-eco,timed_endpoints,48546
pdcch-eco,wire_length_um,467790
pdcch_1g2,bench_cce_burst_beats,446
pdcch_1g2,bench_cce_burst_cycles,446
pdcch_1g2,bench_coreset_interval_cycles,2559
pdcch_1g2,bench_eq_lanes,4
pdcch_1g2,bench_equalize_cycles,873
pdcch_1g2,bench_ingest_wait_cycles,1339
pdcch_1g2,bench_overlap_beats,625
pdcch_1g2,bench_overlap_cycles,673
pdcch_1g2,cce_cycles_per_beat,1
pdcch_1g2,cell_area_um2,8934.9
pdcch_1g2,core_area_um2,38855.7
pdcch_1g2,coreset_lane_cycles,3492
pdcch_1g2,die_area_um2,40676.5
pdcch_1g2,excepted_endpoints,2157
pdcch_1g2,exceptions,14
pdcch_1g2,hold_slack_ns,0.012713
pdcch_1g2,max_delays_ns,0.833
pdcch_1g2,period_ns,0.833
pdcch_1g2,power_mw,24.6327
pdcch_1g2,setup_slack_ns,0.009845
pdcch_1g2,synth_cells,48650
pdcch_1g2,timed_endpoints,48545
pdcch_1g2,wire_length_um,472356
