name,figure,value
ouidah_csi,bench_lanes,3
ouidah_csi,bench_latency_cycles,74490
ouidah_csi,bench_prb_cycles,182
ouidah_csi,bench_window_end_ns,251279
ouidah_csi,bench_window_start_ns,11375
ouidah_csi,cell_area_um2,12196.9
ouidah_csi,core_area_um2,36708
ouidah_csi,die_area_um2,38430.1
ouidah_csi,excepted_endpoints,350
ouidah_csi,exceptions,12
ouidah_csi,hold_slack_ns,0.010223
ouidah_csi,max_delays_ns,3.676
ouidah_csi,period_ns,1.176
ouidah_csi,power_mw,57.9957
ouidah_csi,prb_lane_cycles,546
ouidah_csi,setup_slack_ns,0.034249
ouidah_csi,synth_cells,61131
ouidah_csi,timed_endpoints,69186
ouidah_csi,wire_length_um,691640
