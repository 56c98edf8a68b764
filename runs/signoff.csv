name,figure,value
vsw_vpair,bench_link_flit_rate_pct,100
vsw_vpair,bench_rowhit_read_cycles,4
vsw_vpair,cell_area_um2,4960.96
vsw_vpair,core_area_um2,10618.6
vsw_vpair,die_area_um2,10848.5
vsw_vpair,excepted_endpoints,0
vsw_vpair,exceptions,3
vsw_vpair,hold_slack_ns,0.005377
vsw_vpair,period_ns,1.25
vsw_vpair,power_mw,21.5314
vsw_vpair,setup_slack_ns,0.125476
vsw_vpair,synth_cells,25167
vsw_vpair,timed_endpoints,31967
vsw_vpair,wire_length_um,298548
