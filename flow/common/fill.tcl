# ============================================================================
# fill.tcl : filler cells and final database of either level
# ============================================================================
source flow/common/open.tcl
set build   $::env(STAGE_BUILD)
set reports $build/reports
read_db $build/$::env(FILL_FROM).odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The filler placer wants fillers for every threshold-voltage implant in the
# rows, and stopped with DPL-0050 on the LVT fillers alone.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v
