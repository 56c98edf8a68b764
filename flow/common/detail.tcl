# ============================================================================
# detail.tcl : detailed routing of either level
# ============================================================================
set build   $::env(STAGE_BUILD)
set reports $build/reports
read_db $build/grt.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router takes its layers from set_routing_layers, and reaches the cells'
# pins on M1. Its report is written after every pass, so that a run stopped
# early still shows where its violations lie.
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_thread_count $::env(DRT_THREADS)

# DRT_END_ITER, where set, ends the router after that many passes, and
# DRT_KEEP_VIOLATIONS = 1 then saves the routed database with the violations
# left, so that fill, stream and sign-off show every class of fault. Neither
# is set for the partition, whose stage fails on any violation.
set end_iter {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(DRT_END_ITER)]
}
set keep [expr {[info exists ::env(DRT_KEEP_VIOLATIONS)] && $::env(DRT_KEEP_VIOLATIONS) eq "1"}]
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1 {*}$end_iter

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]
}
check_antennas -report_file $reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/route_summary.txt w]
puts $summary [format "%-26s %10d" "router violations" $violations]
foreach line [split [exec cat $reports/route_global.txt] \n] {
  if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow]} {
    puts $summary [format "%-26s %10d" "global route overflow" $overflow]
  }
}
close $summary
puts [exec cat $reports/route_summary.txt]

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# A database with router violations is kept under its own name for an ECO.
if {$violations > 0} {
  write_db $build/route_failed.odb
  if {!$keep} {
    error "detailed routing left $violations violations, see $reports/route_drc.rpt"
  }
  puts "WARNING: detailed routing left $violations violations, kept in droute.odb (DRT_KEEP_VIOLATIONS)"
}
write_db $build/droute.odb
