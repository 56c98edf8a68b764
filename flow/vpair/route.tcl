# ============================================================================
# route.tcl : vsw_vpair global routing and setup repair
# ============================================================================
source flow/common/corners.tcl
open_corner cts SS

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router finds clock nets through the timing graph, so the constraints
# are read first. Without them the tree is routed as signals on M2 and M3.
estimate_parasitics -placement
read_built_constraints func

# The tree builder gives the root net of each of the 230 gated trees a
# double-spacing rule (474 nets). With them, global routing had not converged
# after 80 extra iterations and began dropping the rules a net at a time, so
# they are taken off before routing.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Without -allow_congestion the router stops on any overflow.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeFileBegin $reports/route_global.txt
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/route_congestion.rpt -verbose
utl::teeFileEnd

# Port budgets are measured again on the routed tree.
estimate_parasitics -global_routing
read_built_constraints func
write_slack_summary $reports/route_global_slack.txt "SS, global route"

# ----------------------------------------------------------------------------
# Setup repair on global routes
# ----------------------------------------------------------------------------
# Buffer removal is skipped, so that the hold buffers placed at FF stay.
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
}
write_slack_summary $reports/route_repaired_slack.txt "SS, global route"
puts [exec cat $reports/route_global_slack.txt $reports/route_repaired_slack.txt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# ASAP7's technology LEF has no antenna rules, so this finds nothing there.
if {[check_antennas -report_file $reports/route_antennas_global.txt] > 0} {
  repair_antennas
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db $build/grt.odb
