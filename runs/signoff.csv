name,figure,value
itapua_vr,bench_crossings_per_cycle,6.72
itapua_vr,bench_cycles,3537
itapua_vr,bench_cycles_per_tile_two_edge,73
itapua_vr,bench_pixels_per_cycle,15.46
itapua_vr,cell_area_um2,8343.36
itapua_vr,core_area_um2,162258
itapua_vr,die_area_um2,165830
itapua_vr,die_aspect,1.4987
itapua_vr,excepted_endpoints,4
itapua_vr,exceptions,4
itapua_vr,hold_slack_ns,0.007241
itapua_vr,max_delays_ns,0.941
itapua_vr,period_ns,0.941
itapua_vr,power_mw,177.224
itapua_vr,setup_slack_ns,0.004385
itapua_vr,synth_cells,53757
itapua_vr,timed_endpoints,44663
itapua_vr,wire_length_um,584712
vr_lane,bench_crossings_per_cycle,6.72
vr_lane,bench_cycles,3537
vr_lane,bench_cycles_per_tile_two_edge,73
vr_lane,bench_pixels_per_cycle,15.46
vr_lane,cell_area_um2,7368.99
vr_lane,core_area_um2,13252.2
vr_lane,die_area_um2,13754.2
vr_lane,excepted_endpoints,0
vr_lane,exceptions,2
vr_lane,hold_slack_ns,0.004171
vr_lane,period_ns,0.941
vr_lane,power_mw,12.796
vr_lane,setup_slack_ns,0.010149
vr_lane,synth_cells,50135
vr_lane,timed_endpoints,32230
vr_lane,wire_length_um,222577
