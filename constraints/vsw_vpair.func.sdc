# ============================================================================
# vsw_vpair.func.sdc : vault pair constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -hold  8    [get_clocks clk_core]

# clk_vault is clk_core passed by the divider's clock gate on one edge in four,
# so it is high for half a clk_core period (master edges 1, 2 and 9). It is
# defined on the buffer after the gate, which is the only buffer named u_cell.
create_generated_clock -name clk_vault -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins -filter "direction == output" -of_objects [get_cells -filter "ref_name =~ BUF*" *.u_cell]]
set_clock_uncertainty -setup 150 [get_clocks clk_vault]
set_clock_uncertainty -hold  8   [get_clocks clk_vault]

# Vault port budgets refer to an ideal clk_vault at the partition's clk_core
# pin, so the virtual clock carries no latency.
create_clock -name vclk_vault -period 5000
set_clock_uncertainty -setup 150 [get_clocks vclk_vault]
set_clock_uncertainty -hold  8   [get_clocks vclk_vault]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is low in functional mode, so the divider alone enables the clock
# gate that makes clk_vault.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional mode. Its paths to the scan flops and clock
# gates are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so it takes 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------------------
# The top launches these ports from flops and the partition captures them in
# boundary flops, so each side's part of a path is a clock-to-output (about
# 130 ps at SS) or a setup time, plus up to 100 um of buffered wire (about
# 200 ps). Each side therefore gives the outside 40% of the period (500 ps)
# and keeps 750 ps less uncertainty. The minimum input delay is the
# neighbour's earliest launch, 10% of the period.
source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk_core]
set core_inputs  [get_ports {rst_core_n div_sync_core scan_in* rq_vld rq_flit* rq_link* rq_beat* rs_crd cfg_req cfg_write cfg_addr* cfg_wdata*}]
set core_outputs [get_ports {scan_out* rq_ent_crd* rq_slot_crd* rs_vld rs_flit* rs_link* rs_last cfg_ack cfg_rdata*}]

set_input_delay  {*}$core_clock -max 500 $core_inputs
set_input_delay  {*}$core_clock -min 125 $core_inputs
set_output_delay {*}$core_clock -max 500 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ----------------------------------------------------------------------------
# Vault ports on vclk_vault
# ----------------------------------------------------------------------------
set vault_inputs  [get_ports {vlt*_cmd_rdy vlt*_wd_rdy vlt*_rd_vld vlt*_rd_data*}]
set vault_outputs [get_ports {vlt*_cmd_vld vlt*_cmd_op* vlt*_cmd_bank* vlt*_cmd_row* vlt*_cmd_col* vlt*_wd_vld vlt*_wd_data* vlt*_rd_rdy}]

# The top's vault budgets (2.5 ns, minimum 0.5 ns in and 0 out) count from
# its own clk_core pin. The top's tree reaches this pin Lp later, and the
# top's port buffer and wire add d, so here they become 2.5 ns + Lp + d out
# and 2.5 ns + d - Lp in (0.5 ns + d - Lp minimum). On run T28's routed top,
# Lp is 114 to 177 ps and d at most 216 ps in and 290 ps out at SS, which
# gives at most 2.602 ns in and 2.966 ns out, so the budgets below keep at
# least 34 ps over them. The minimum input delay is under the 0.371 ns
# derived, and the minimum output delay stays 0, which Lp + d only eases.
# make own-vault-derivation measures Lp and d on the top's database and
# holds the derived budgets to these.
set_input_delay  -clock vclk_vault -max 2650 $vault_inputs
set_input_delay  -clock vclk_vault -min 250  $vault_inputs
set_output_delay -clock vclk_vault -max 3000 $vault_outputs
set_output_delay -clock vclk_vault -min 0    $vault_outputs

