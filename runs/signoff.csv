name,figure,value
vsw_top,bench_link_flit_rate_pct,100
vsw_top,bench_rowhit_read_cycles,4
vsw_top,cell_area_um2,8740.37
vsw_top,core_area_um2,98619.4
vsw_top,die_area_um2,98820.2
vsw_top,excepted_endpoints,4820
vsw_top,exceptions,19
vsw_top,hold_slack_ns,0.008821
vsw_top,max_delays_ns,1.25
vsw_top,multicycles,7
vsw_top,period_ns,1.25
vsw_top,power_mw,133.412
vsw_top,setup_slack_ns,0.028728
vsw_top,synth_cells,40024
vsw_top,timed_endpoints,65233
vsw_top,wire_length_um,664245
vsw_vpair,bench_link_flit_rate_pct,100
vsw_vpair,bench_rowhit_read_cycles,4
vsw_vpair,cell_area_um2,4698.94
vsw_vpair,core_area_um2,10546.6
vsw_vpair,die_area_um2,10775.6
vsw_vpair,excepted_endpoints,0
vsw_vpair,exceptions,3
vsw_vpair,hold_slack_ns,0.010989
vsw_vpair,period_ns,1.25
vsw_vpair,power_mw,21.1528
vsw_vpair,setup_slack_ns,0.176288
vsw_vpair,synth_cells,25399
vsw_vpair,timed_endpoints,31967
vsw_vpair,wire_length_um,242787
