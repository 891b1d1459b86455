name,figure,value
ouidah_csi,bench_lanes,3
ouidah_csi,bench_latency_cycles,74490
ouidah_csi,bench_prb_cycles,182
ouidah_csi,bench_window_end_ns,251279
ouidah_csi,bench_window_start_ns,11375
ouidah_csi,cell_area_um2,12326.9
ouidah_csi,core_area_um2,36708
ouidah_csi,die_area_um2,38430.1
ouidah_csi,excepted_endpoints,529
ouidah_csi,exceptions,13
ouidah_csi,hold_slack_ns,0.006121
ouidah_csi,max_delays_ns,3.676
ouidah_csi,period_ns,1.176
ouidah_csi,power_mw,58.4925
ouidah_csi,prb_lane_cycles,546
ouidah_csi,setup_slack_ns,0.199758
ouidah_csi,synth_cells,61632
ouidah_csi,timed_endpoints,69190
ouidah_csi,wire_length_um,686535
ouidah_csi_1ghz,bench_lanes,3
ouidah_csi_1ghz,bench_latency_cycles,74490
ouidah_csi_1ghz,bench_prb_cycles,182
ouidah_csi_1ghz,bench_window_end_ns,215375
ouidah_csi_1ghz,bench_window_start_ns,11375
ouidah_csi_1ghz,cell_area_um2,12326.9
ouidah_csi_1ghz,core_area_um2,36708
ouidah_csi_1ghz,die_area_um2,38430.1
ouidah_csi_1ghz,excepted_endpoints,529
ouidah_csi_1ghz,exceptions,13
ouidah_csi_1ghz,hold_slack_ns,0.006121
ouidah_csi_1ghz,max_delays_ns,1
ouidah_csi_1ghz,period_ns,1
ouidah_csi_1ghz,power_mw,68.5533
ouidah_csi_1ghz,prb_lane_cycles,546
ouidah_csi_1ghz,setup_slack_ns,0.023758
ouidah_csi_1ghz,synth_cells,61632
ouidah_csi_1ghz,timed_endpoints,69190
ouidah_csi_1ghz,wire_length_um,686535
