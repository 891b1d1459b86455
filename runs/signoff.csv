name,figure,value
ouidah_csi,bench_lanes,4
ouidah_csi,bench_latency_cycles,60340
ouidah_csi,bench_prb_cycles,136
ouidah_csi,bench_window_end_ns,211295
ouidah_csi,bench_window_start_ns,11375
ouidah_csi,cell_area_um2,13523.2
ouidah_csi,core_area_um2,38004.4
ouidah_csi,die_area_um2,39754
ouidah_csi,excepted_endpoints,350
ouidah_csi,exceptions,12
ouidah_csi,hold_slack_ns,0.004692
ouidah_csi,max_delays_ns,3.676
ouidah_csi,period_ns,1.176
ouidah_csi,power_mw,59.1165
ouidah_csi,prb_lane_cycles,544
ouidah_csi,setup_slack_ns,0.027957
ouidah_csi,synth_cells,64310
ouidah_csi,timed_endpoints,70760
ouidah_csi,wire_length_um,729586
