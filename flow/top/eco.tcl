# ============================================================================
# eco.tcl : vsw_top hold repair on the routes, then incremental route
# ============================================================================
# Sourced in the detailed router's session, after droute.odb is written. The
# router then takes up only the nets that repair changed. A router started
# afresh on the saved database routed over the routes it held: on run T18's
# database it counted 888,156 violations a fifth of the way through its first
# pass.
source flow/top/corners.tcl
set corner $::env(ECO_CORNER)
read_top_corner $corner
set_parasitics
set_dont_use $::env(FLOW_DONT_USE)
unset_dont_use $::env(TOP_CTS_HOLD_CELLS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# Nets that repair adds keep placement estimates until they are routed.
estimate_parasitics -placement
set spef $reports/eco_$corner.spef
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $spef

# The setup guard for hold repair, from a session at SS of its own on the
# same routes (flow/top/eco_guard.tcl). A failed run stops the stage.
set guard_file $reports/eco_guard_nets.txt
set swap_file  $reports/eco_setup_swaps.txt
set ::env(GUARD_DB)    $build/droute.odb
set ::env(GUARD_SPEF)  $spef
set ::env(GUARD_OUT)   $guard_file
set ::env(GUARD_SWAPS) $swap_file
exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(DRT_THREADS) flow/top/eco_guard.tcl \
  > $build/logs/eco_guard.log 2>@1
read_spef $spef
file delete $spef

read_top_built_constraints func
check_top_constraints
write_slack_summary $reports/eco_before.txt "$corner func, routed, before"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Repair updates the nets it changes through the global router, which stops
# on an assertion (removeWireUsage) unless its incremental mode is open.
# Every placed cell is locked for legalization, so that only the cells that
# repair adds move.
foreach {layer adjustment} $::env(TOP_GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Setup swaps from the session at SS, left free to move in legalization
set swapped [dict create]
set file [open $swap_file r]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  lassign $line name master_name
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "setup swaps: $name or $master_name not found"
  }
  $inst swapMaster $master
  dict set swapped $name 1
}
close $file
# Slew and capacitance first, on the extracted routes, with scan_en and
# test_mode free as in the earlier repairs: in run T21, 33 pins at FF were
# over the slew limit after routing, which the repair at SS on global routes
# cannot judge.
unset_case_analysis [get_ports {test_mode scan_en}]
set held [hold_dont_touch_inputs]
repair_design -slew_margin $::env(TOP_GRT_SLEW_MARGIN) -cap_margin $::env(TOP_GRT_SLEW_MARGIN) -verbose
release_nets $held
set_case_analysis 0 [get_ports {test_mode scan_en}]

set unmatched [guarded_hold_repair $guard_file $::env(TOP_ECO_HOLD_MARGIN_PS) -skip_buffer_removal \
                 -max_buffer_percent $::env(TOP_CTS_HOLD_BUFFER_PCT)]

set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $statuses $name]} {
    incr added
  } elseif {[$inst getPlacementStatus] ne "NONE" && ![dict exists $swapped $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose
global_route -end_incremental
write_slack_summary $reports/eco_after.txt "$corner func, routed, repaired (new nets estimated)"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
set_thread_count $::env(DRT_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$end_iter

set eco_violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set eco_violations [regexp -all -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]
}
set summary [open $reports/eco_summary.txt w]
puts $summary [format "%-26s %10d" "guard nets not found" $unmatched]
puts $summary [format "%-26s %10d" "setup swaps" [dict size $swapped]]
puts $summary [format "%-26s %10d" "hold cells added" $added]
puts $summary [format "%-26s %10d" "router violations" $eco_violations]
close $summary
puts [exec cat $reports/eco_before.txt $reports/eco_after.txt $reports/eco_summary.txt]

if {$eco_violations > 0 && !$keep} {
  error "incremental routing left $eco_violations violations, see $reports/eco_drc.rpt"
}
write_db $build/eco.odb
