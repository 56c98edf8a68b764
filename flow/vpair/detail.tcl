# ============================================================================
# detail.tcl : vsw_vpair detailed routing and fill
# ============================================================================
source flow/common/corners.tcl
open_corner grt SS

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router takes its layers from set_routing_layers (M2 to M6), and reaches
# the cells' pins on M1.
set_thread_count $::env(DRT_THREADS)
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
set_thread_count $::env(FLOW_THREADS)

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]
}
check_antennas -report_file $reports/route_antennas.txt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(DRT_FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Save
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

# A database with router violations is kept under its own name for an ECO.
if {$violations > 0} {
  write_db $build/route_failed.odb
  error "detailed routing left $violations violations, see $reports/route_drc.rpt"
}
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
