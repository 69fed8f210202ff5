name,figure,value
mizar_sdp,bench_active_share_pct,83.92
mizar_sdp,bench_core_busy_pct,69.23
mizar_sdp,bench_mpix_per_s,120
mizar_sdp,bench_power_from_ns,336124
mizar_sdp,bench_power_to_ns,2.00012e+06
mizar_sdp,cell_area_um2,1.20566e+06
mizar_sdp,core_area_um2,3.77747e+06
mizar_sdp,die_area_um2,4.11007e+06
mizar_sdp,excepted_endpoints,314
mizar_sdp,exceptions,17
mizar_sdp,hold_slack_ns,0.045558
mizar_sdp,max_delays_ns,35.1
mizar_sdp,period_ns,8.333
mizar_sdp,power_mw,27.5552
mizar_sdp,setup_slack_ns,0.664082
mizar_sdp,synth_cells,38332
mizar_sdp,timed_endpoints,60176
mizar_sdp,wire_length_um,5.17955e+06
