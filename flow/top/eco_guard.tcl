# ============================================================================
# eco_guard.tcl : vsw_top setup guard for the routed hold repair
# ============================================================================
# Run from the repair on the routes (eco.tcl) as a process of its own, since a
# session holds one corner: it loads the routed database at SS with the
# repair's extraction and writes the setup guard (write_setup_guard in
# flow/top/corners.tcl) that the repair at FF reads. GUARD_DB, GUARD_SPEF and
# GUARD_OUT name the database, its parasitics and the list written.
source flow/top/corners.tcl
read_db $::env(GUARD_DB)
read_top_corner SS
set_parasitics
set_dont_use $::env(FLOW_DONT_USE)
read_spef $::env(GUARD_SPEF)
read_top_built_constraints func
check_top_constraints
write_setup_guard $::env(GUARD_OUT)
