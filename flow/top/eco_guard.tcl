# ============================================================================
# eco_guard.tcl : vsw_top setup guard and setup swaps on the routes
# ============================================================================
# Run from the repair on the routes (eco.tcl) as a process of its own, since a
# session holds one corner: it loads the routed database at SS with the
# repair's extraction, writes the setup guard (write_setup_guard in
# flow/top/corners.tcl) that the repair at FF reads, and repairs setup by cell
# swaps, which it lists for that session to apply. GUARD_DB, GUARD_SPEF,
# GUARD_OUT and GUARD_SWAPS name the database, its parasitics and the lists.
source flow/top/corners.tcl
read_db $::env(GUARD_DB)
read_top_corner SS
set_parasitics
set_dont_use $::env(FLOW_DONT_USE)
estimate_parasitics -placement
read_spef $::env(GUARD_SPEF)
read_top_built_constraints func
check_top_constraints
write_setup_guard $::env(GUARD_OUT)

# ----------------------------------------------------------------------------
# Setup swaps
# ----------------------------------------------------------------------------
# Sizes and threshold flavors only, so that the routes keep their places and
# the swaps carry over by instance name to the session at FF.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A swap reaches the global router, which stops the session (addDirtyNet)
# unless its incremental mode is open. The session writes no database, so
# the mode is never closed.
write_slack_summary $reports/eco_setup_before.txt "SS func, routed, before swaps"
if {[sta::worst_slack_cmd max] < $::env(TOP_ECO_SETUP_MARGIN_PS) * 1e-12} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN_PS) -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_last_gasp -verbose
}
write_slack_summary $reports/eco_setup_after.txt "SS func, routed, after swaps"

set swaps [open $::env(GUARD_SWAPS) w]
set swapped 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    puts $swaps [list $name [[$inst getMaster] getName]]
    incr swapped
  }
}
close $swaps
if {$added > 0} {
  error "setup swaps: repair added $added cells, which the session at FF would not get"
}
puts [exec cat $reports/eco_setup_before.txt $reports/eco_setup_after.txt]
puts "Setup swaps: $swapped cells"
