# ============================================================================
# route_ff.tcl : vsw_vpair hold repair at FF on global routes
# ============================================================================
source flow/common/corners.tcl
set corner FF
open_corner cts $corner
set global_report route_global_ff
source flow/vpair/global_route.tcl
write_slack_summary $reports/route_ff_before.txt "FF, global route"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Routed wires delay the register files' write clocks and the clk_vault
# sinks more than placement estimates, which left 66 hold misses at FF after
# extraction in run V10. Only FF is loaded here, so setup at SS is checked
# and mended by the route stage that follows.
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_ff_repair.rpt
estimate_parasitics -global_routing
write_slack_summary $reports/route_ff_after.txt "FF, global route, repaired"
puts [exec cat $reports/route_ff_before.txt $reports/route_ff_after.txt]

write_db $build/grt_ff.odb
