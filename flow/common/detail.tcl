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
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1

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
  error "detailed routing left $violations violations, see $reports/route_drc.rpt"
}
write_db $build/droute.odb
