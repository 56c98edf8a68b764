# ============================================================================
# route.tcl : vsw_vpair global routing and repair at SS
# ============================================================================
source flow/common/corners.tcl
set corner SS
open_corner grt_ff $corner
set global_report route_global
source flow/vpair/global_route.tcl
write_slack_summary $reports/route_global_slack.txt "SS, global route"

# ----------------------------------------------------------------------------
# Setup repair on global routes
# ----------------------------------------------------------------------------
# Buffer removal is skipped, so that the hold buffers placed at FF stay.
# Slew is repaired here too, since routed detours left 18 nets over the
# limit after extraction in run V10, and with a margin, since in run V11
# extraction read 32 pins up to 21 ps (7%) over the 320 ps that global
# routing had met. Hold is repaired at SS as well, where the clk_vault reset
# synchronizer's removal check is tightest (the tree stage gives it a delay
# cell of its own).
global_route -start_incremental
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -skip_buffer_removal -verbose
}
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT) -verbose
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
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
