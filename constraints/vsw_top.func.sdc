# ============================================================================
# vsw_top.func.sdc : vsw_top functional mode
# ============================================================================

# Port budgets count from the ideal clock at the clk_core pin, so the virtual
# reference clocks carry no latency and no port delay names a reference pin.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: the test clock muxes pass the divided and fabric clocks.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional mode, as in the partition's constraints. Its
# paths to the scan flops and clock gates are timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks clk_core]
set_clock_uncertainty -hold  8    [get_clocks clk_core]

set_input_delay  -clock clk_core -max 500 [get_ports div_sync]
set_input_delay  -clock clk_core -min 125 [get_ports div_sync]

set_input_delay  -clock clk_core -max 500 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  -clock clk_core -min 125 [get_ports {scan_en test_mode scan_in*}]
set_output_delay -clock clk_core -max 500 [get_ports scan_out*]
set_output_delay -clock clk_core -min 0   [get_ports scan_out*]

# In functional mode scan_out carries the last flop of each chain, and the
# interface specification (section 1.2) defines it only while scan_en is 1,
# so no receiver samples it. Its setup check is cut here and made in shift
# mode, where the tester reads it. The hold check stays.
set_false_path -setup -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# clk_link and links
# ----------------------------------------------------------------------------
# clk_link is clk_core passed by the divider's clock gate on one edge in two,
# so it is high for half a clk_core period (master edges 1, 2 and 5). It is
# defined on the buffer after the gate.
create_generated_clock -name clk_link -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clk_div2.u_clock_buf.u_cell/Y]
set_clock_uncertainty -setup 75 [get_clocks clk_link]
set_clock_uncertainty -hold  8  [get_clocks clk_link]

create_clock -name vclk_link -period 2500
set_clock_uncertainty -setup 75 [get_clocks vclk_link]
set_clock_uncertainty -hold  8  [get_clocks vclk_link]

set_input_delay  -clock vclk_link -max 1000 [get_ports {lnk*_rx_vld lnk*_rx_flit* lnk*_tx_crd}]
set_input_delay  -clock vclk_link -min 250  [get_ports {lnk*_rx_vld lnk*_rx_flit* lnk*_tx_crd}]
set_output_delay -clock vclk_link -max 1100 [get_ports {lnk*_rx_crd lnk*_tx_vld lnk*_tx_flit*}]
set_output_delay -clock vclk_link -min 0    [get_ports {lnk*_rx_crd lnk*_tx_vld lnk*_tx_flit*}]

# ----------------------------------------------------------------------------
# Vaults
# ----------------------------------------------------------------------------
create_clock -name vclk_vault -period 5000
set_clock_uncertainty -setup 150 [get_clocks vclk_vault]
set_clock_uncertainty -hold  8   [get_clocks vclk_vault]

set_input_delay  -clock vclk_vault -max 2500 [get_ports {vlt*_cmd_rdy vlt*_wd_rdy vlt*_rd_vld vlt*_rd_data*}]
set_input_delay  -clock vclk_vault -min 500  [get_ports {vlt*_cmd_rdy vlt*_wd_rdy vlt*_rd_vld vlt*_rd_data*}]
set_output_delay -clock vclk_vault -max 2500 [get_ports {vlt*_cmd_vld vlt*_cmd_op* vlt*_cmd_bank* vlt*_cmd_row* vlt*_cmd_col* vlt*_wd_vld vlt*_wd_data* vlt*_rd_rdy}]
set_output_delay -clock vclk_vault -min 0    [get_ports {vlt*_cmd_vld vlt*_cmd_op* vlt*_cmd_bank* vlt*_cmd_row* vlt*_cmd_col* vlt*_wd_vld vlt*_wd_data* vlt*_rd_rdy}]

# The partition's timing model relates its vault pins to its clk_core pin,
# while their registers run on clk_vault, whose rising edge falls on every
# fourth clk_core edge in the phase that div_sync_core fixes. A vault transfer
# therefore has four clk_core cycles for setup and its hold check stays on the
# launch edge. The flat timing run (make own-flat-timing), which times these
# pins on the real generated clk_vault without this exception, is its proof:
# runs/flat-timing.rst.
set vault_pins_in  [get_pins {u_vp*/vlt*_cmd_rdy u_vp*/vlt*_wd_rdy u_vp*/vlt*_rd_vld u_vp*/vlt*_rd_data*}]
set vault_pins_out [get_pins {u_vp*/vlt*_cmd_vld u_vp*/vlt*_cmd_op* u_vp*/vlt*_cmd_bank* u_vp*/vlt*_cmd_row* u_vp*/vlt*_cmd_col* u_vp*/vlt*_wd_vld u_vp*/vlt*_wd_data* u_vp*/vlt*_rd_rdy}]
set_multicycle_path 4 -setup -end   -from [get_clocks vclk_vault] -to $vault_pins_in
set_multicycle_path 3 -hold  -end   -from [get_clocks vclk_vault] -to $vault_pins_in
set_multicycle_path 4 -setup -start -through $vault_pins_out -to [get_clocks vclk_vault]
set_multicycle_path 3 -hold  -start -through $vault_pins_out -to [get_clocks vclk_vault]

# Those inputs are captured by clk_vault, so they carry its setup uncertainty.
set_clock_uncertainty -setup 150 -from [get_clocks vclk_vault] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_fab and AHB-Lite
# ----------------------------------------------------------------------------
create_clock -name clk_fab -period 4000 [get_ports clk_fab]

# clk_core reaches the fabric clock mux only for scan. The timer's clock
# network ignores the case analysis on test_mode, so the mux's clk_core arc is
# cut to keep clk_fab the only clock of the AHB registers.
set_disable_timing -from B1 -to Y [get_cells u_fab_mux.u_cell]
set_clock_uncertainty -setup 120 [get_clocks clk_fab]
set_clock_uncertainty -hold  8   [get_clocks clk_fab]

set_input_delay  -clock clk_fab -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set_input_delay  -clock clk_fab -min 400  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set_output_delay -clock clk_fab -max 2000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay -clock clk_fab -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# clk_fab is asynchronous to clk_core. Its crossings go through two-flop
# synchronizers and a request and acknowledge handshake, so each direction is
# bounded to one clk_core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# clk_link meets clk_fab only where scan chain 3 passes from its clk_link
# flops to its clk_fab flops through a lock-up latch, which carries data only
# in shift mode. That crossing gets the same bound as clk_core's.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_fab]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously and reaches only the reset synchronizers, so it
# is bounded to one clk_core period and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]
