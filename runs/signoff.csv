name,figure,value
rxe_engine,bench_cycles,4149
rxe_engine,bench_scan_gbps,6.4
rxe_engine,cell_area_um2,8178.18
rxe_engine,core_area_um2,31614.1
rxe_engine,die_area_um2,31614.1
rxe_engine,excepted_endpoints,6010
rxe_engine,exceptions,10
rxe_engine,hold_slack_ns,0.016674
rxe_engine,max_delays_ns,12.4
rxe_engine,period_ns,1.25
rxe_engine,power_mw,39.766
rxe_engine,setup_slack_ns,0.107444
rxe_engine,synth_cells,41923
rxe_engine,timed_endpoints,64406
rxe_engine,wire_length_um,432215
rxe_top,bench_cycles,4149
rxe_top,bench_scan_gbps,6.4
rxe_top,cell_area_um2,6975.51
rxe_top,core_area_um2,30406.1
rxe_top,die_area_um2,297813
rxe_top,excepted_endpoints,2184
rxe_top,exceptions,10
rxe_top,hold_slack_ns,0.011563
rxe_top,max_delays_ns,11.25
rxe_top,period_ns,1.25
rxe_top,power_mw,321.553
rxe_top,setup_slack_ns,0.18212
rxe_top,synth_cells,26268
rxe_top,timed_endpoints,70926
rxe_top,wire_length_um,426277
