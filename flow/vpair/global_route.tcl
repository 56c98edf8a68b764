# ============================================================================
# global_route.tcl : vsw_vpair global routing of the open database
# ============================================================================

# The router finds clock nets through the timing graph, so the constraints
# are read first. Without them the tree is routed as signals on M2 and M3.
estimate_parasitics -placement
read_built_constraints func

# The tree builder gives the root net of each of the 230 gated trees a
# double-spacing rule (474 nets). With them, global routing had not converged
# after 80 extra iterations and began dropping the rules a net at a time, so
# they are taken off before routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Without -allow_congestion the router stops on any overflow.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeFileBegin $reports/$global_report.txt
global_route -congestion_iterations $::env(GRT_ITERATIONS) -congestion_report_file $reports/$global_report.rpt -verbose
utl::teeFileEnd

# Port budgets are measured again on the routed tree.
estimate_parasitics -global_routing
read_built_constraints func
