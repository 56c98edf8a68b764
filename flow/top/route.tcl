# ============================================================================
# route.tcl : vsw_top global routing and setup repair
# ============================================================================
source flow/top/corners.tcl
open_top_corner cts SS

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion the router stops on any overflow.
foreach {layer adjustment} $::env(TOP_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
utl::teeFileBegin $reports/route_global.txt
global_route -congestion_iterations $::env(TOP_GRT_ITERATIONS) -congestion_report_file $reports/route_congestion.rpt -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
read_top_built_constraints func
write_slack_summary $reports/route_global_slack.txt "SS, global route"

# ----------------------------------------------------------------------------
# Slew and capacitance on global routes
# ----------------------------------------------------------------------------
# Placement estimates miss the detours of long nets: in run T16, 316 scan
# enable and data pins of the link FIFOs were up to 151 ps over the slew
# limit at SS once routed. Repair here sees the global routes' lengths.
# scan_en and test_mode are released from case analysis for it, as at
# placement: held, their nets were passed over, and in run T21 the inputs of
# the scan enable region buffers routed at up to 0.373 ns of slew against
# 0.32.
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
set held [hold_dont_touch_inputs]
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN) \
  -max_wire_length $::env(TOP_MAX_WIRE_UM) -verbose
release_nets $held
set_case_analysis 0 [get_ports {test_mode scan_en}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing
write_slack_summary $reports/route_design_slack.txt "SS, global route, after slew repair"

# ----------------------------------------------------------------------------
# Setup repair on global routes
# ----------------------------------------------------------------------------
# Buffer removal is skipped, so that the hold buffers placed at FF stay.
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(TOP_GRT_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
  estimate_parasitics -global_routing
}
write_slack_summary $reports/route_repaired_slack.txt "SS, global route"

# ----------------------------------------------------------------------------
# Hold repair on global routes
# ----------------------------------------------------------------------------
# Run T18 went to detailed routing with 147 hold misses at SS (worst -70.1 ps,
# the link inputs' pin registers), which the tree stage's estimates had
# passed. Repair here keeps SS setup in view; the routed database's repair
# covers FF and TT.
unset_dont_use $::env(TOP_CTS_HOLD_CELLS)
if {[sta::worst_slack_cmd min] < $::env(TOP_GRT_HOLD_MARGIN_PS) * 1e-12} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN_PS) -skip_buffer_removal \
    -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PCT) -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/route_congestion_hold.rpt
  estimate_parasitics -global_routing
}
write_slack_summary $reports/route_hold_slack.txt "SS, global route, after hold repair"
puts [exec cat $reports/route_global_slack.txt $reports/route_repaired_slack.txt $reports/route_hold_slack.txt]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db $build/grt.odb
