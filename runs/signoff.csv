name,figure,value
mizar_sdp,cell_area_um2,1.19523e+06
mizar_sdp,core_area_um2,3.77747e+06
mizar_sdp,die_area_um2,4.11007e+06
mizar_sdp,hold_slack_ns,0.061081
mizar_sdp,period_ns,8.333
mizar_sdp,power_mw,48.4524
mizar_sdp,setup_slack_ns,0.795281
