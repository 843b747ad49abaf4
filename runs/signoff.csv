name,figure,value
rxe_engine,bench_cycles,4141
rxe_engine,bench_scan_gbps,6.4
rxe_engine,cell_area_um2,8103.67
rxe_engine,core_area_um2,31614.1
rxe_engine,die_area_um2,31614.1
rxe_engine,excepted_endpoints,6010
rxe_engine,exceptions,10
rxe_engine,hold_slack_ns,0.005922
rxe_engine,max_delays_ns,12.4
rxe_engine,period_ns,1.25
rxe_engine,power_mw,39.6343
rxe_engine,setup_slack_ns,0.095422
rxe_engine,synth_cells,42329
rxe_engine,timed_endpoints,64406
rxe_engine,wire_length_um,425216
