// ============================================================================
// vsw_top_tb.sv : self-checking testbench of the switch top level
// ============================================================================
`timescale 1ns/1ps

module vsw_top_tb;
  import vsw_tb_pkg::*;

  `include "vsw_ref_vectors.svh"

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================
  real         period_ns     = 1.25;
  real         fab_period_ns = 4.0;
  string       test_name     = "workload";
  int          seed_value    = 1;
  logic [31:0] seed;
  logic [31:0] random_state;

  logic clk_core = 1'b0;
  logic clk_fab  = 1'b0;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic          rst_n;
  logic          ahb_hresetn;
  logic          div_sync;
  logic          test_mode;
  logic [19:0]   scan_out;

  logic [3:0]    lnk_rx_vld;
  flit_t         lnk_rx_flit [LINKS];
  logic [3:0]    lnk_rx_crd;
  logic [3:0]    lnk_tx_vld;
  flit_t         lnk_tx_flit [LINKS];
  logic [3:0]    lnk_tx_crd;

  logic [7:0]    vlt_cmd_vld;
  logic [7:0]    vlt_cmd_rdy;
  logic [1:0]    vlt_cmd_op   [VAULTS];
  logic [2:0]    vlt_cmd_bank [VAULTS];
  logic [16:0]   vlt_cmd_row  [VAULTS];
  logic [4:0]    vlt_cmd_col  [VAULTS];
  logic [7:0]    vlt_wd_vld;
  logic [7:0]    vlt_wd_rdy;
  flit_t         vlt_wd_data  [VAULTS];
  logic [7:0]    vlt_rd_vld;
  logic [7:0]    vlt_rd_rdy;
  flit_t         vlt_rd_data  [VAULTS];

  logic          ahb_hsel;
  logic [31:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  // The only AHB slave, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  vsw_top dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_n         (rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .div_sync      (div_sync),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (20'h0),
    .scan_out      (scan_out),
    .lnk0_rx_vld   (lnk_rx_vld[0]),
    .lnk0_rx_flit  (lnk_rx_flit[0]),
    .lnk0_rx_crd   (lnk_rx_crd[0]),
    .lnk0_tx_vld   (lnk_tx_vld[0]),
    .lnk0_tx_flit  (lnk_tx_flit[0]),
    .lnk0_tx_crd   (lnk_tx_crd[0]),
    .lnk1_rx_vld   (lnk_rx_vld[1]),
    .lnk1_rx_flit  (lnk_rx_flit[1]),
    .lnk1_rx_crd   (lnk_rx_crd[1]),
    .lnk1_tx_vld   (lnk_tx_vld[1]),
    .lnk1_tx_flit  (lnk_tx_flit[1]),
    .lnk1_tx_crd   (lnk_tx_crd[1]),
    .lnk2_rx_vld   (lnk_rx_vld[2]),
    .lnk2_rx_flit  (lnk_rx_flit[2]),
    .lnk2_rx_crd   (lnk_rx_crd[2]),
    .lnk2_tx_vld   (lnk_tx_vld[2]),
    .lnk2_tx_flit  (lnk_tx_flit[2]),
    .lnk2_tx_crd   (lnk_tx_crd[2]),
    .lnk3_rx_vld   (lnk_rx_vld[3]),
    .lnk3_rx_flit  (lnk_rx_flit[3]),
    .lnk3_rx_crd   (lnk_rx_crd[3]),
    .lnk3_tx_vld   (lnk_tx_vld[3]),
    .lnk3_tx_flit  (lnk_tx_flit[3]),
    .lnk3_tx_crd   (lnk_tx_crd[3]),
    .vlt0_cmd_vld  (vlt_cmd_vld[0]),
    .vlt0_cmd_rdy  (vlt_cmd_rdy[0]),
    .vlt0_cmd_op   (vlt_cmd_op[0]),
    .vlt0_cmd_bank (vlt_cmd_bank[0]),
    .vlt0_cmd_row  (vlt_cmd_row[0]),
    .vlt0_cmd_col  (vlt_cmd_col[0]),
    .vlt0_wd_vld   (vlt_wd_vld[0]),
    .vlt0_wd_rdy   (vlt_wd_rdy[0]),
    .vlt0_wd_data  (vlt_wd_data[0]),
    .vlt0_rd_vld   (vlt_rd_vld[0]),
    .vlt0_rd_rdy   (vlt_rd_rdy[0]),
    .vlt0_rd_data  (vlt_rd_data[0]),
    .vlt1_cmd_vld  (vlt_cmd_vld[1]),
    .vlt1_cmd_rdy  (vlt_cmd_rdy[1]),
    .vlt1_cmd_op   (vlt_cmd_op[1]),
    .vlt1_cmd_bank (vlt_cmd_bank[1]),
    .vlt1_cmd_row  (vlt_cmd_row[1]),
    .vlt1_cmd_col  (vlt_cmd_col[1]),
    .vlt1_wd_vld   (vlt_wd_vld[1]),
    .vlt1_wd_rdy   (vlt_wd_rdy[1]),
    .vlt1_wd_data  (vlt_wd_data[1]),
    .vlt1_rd_vld   (vlt_rd_vld[1]),
    .vlt1_rd_rdy   (vlt_rd_rdy[1]),
    .vlt1_rd_data  (vlt_rd_data[1]),
    .vlt2_cmd_vld  (vlt_cmd_vld[2]),
    .vlt2_cmd_rdy  (vlt_cmd_rdy[2]),
    .vlt2_cmd_op   (vlt_cmd_op[2]),
    .vlt2_cmd_bank (vlt_cmd_bank[2]),
    .vlt2_cmd_row  (vlt_cmd_row[2]),
    .vlt2_cmd_col  (vlt_cmd_col[2]),
    .vlt2_wd_vld   (vlt_wd_vld[2]),
    .vlt2_wd_rdy   (vlt_wd_rdy[2]),
    .vlt2_wd_data  (vlt_wd_data[2]),
    .vlt2_rd_vld   (vlt_rd_vld[2]),
    .vlt2_rd_rdy   (vlt_rd_rdy[2]),
    .vlt2_rd_data  (vlt_rd_data[2]),
    .vlt3_cmd_vld  (vlt_cmd_vld[3]),
    .vlt3_cmd_rdy  (vlt_cmd_rdy[3]),
    .vlt3_cmd_op   (vlt_cmd_op[3]),
    .vlt3_cmd_bank (vlt_cmd_bank[3]),
    .vlt3_cmd_row  (vlt_cmd_row[3]),
    .vlt3_cmd_col  (vlt_cmd_col[3]),
    .vlt3_wd_vld   (vlt_wd_vld[3]),
    .vlt3_wd_rdy   (vlt_wd_rdy[3]),
    .vlt3_wd_data  (vlt_wd_data[3]),
    .vlt3_rd_vld   (vlt_rd_vld[3]),
    .vlt3_rd_rdy   (vlt_rd_rdy[3]),
    .vlt3_rd_data  (vlt_rd_data[3]),
    .vlt4_cmd_vld  (vlt_cmd_vld[4]),
    .vlt4_cmd_rdy  (vlt_cmd_rdy[4]),
    .vlt4_cmd_op   (vlt_cmd_op[4]),
    .vlt4_cmd_bank (vlt_cmd_bank[4]),
    .vlt4_cmd_row  (vlt_cmd_row[4]),
    .vlt4_cmd_col  (vlt_cmd_col[4]),
    .vlt4_wd_vld   (vlt_wd_vld[4]),
    .vlt4_wd_rdy   (vlt_wd_rdy[4]),
    .vlt4_wd_data  (vlt_wd_data[4]),
    .vlt4_rd_vld   (vlt_rd_vld[4]),
    .vlt4_rd_rdy   (vlt_rd_rdy[4]),
    .vlt4_rd_data  (vlt_rd_data[4]),
    .vlt5_cmd_vld  (vlt_cmd_vld[5]),
    .vlt5_cmd_rdy  (vlt_cmd_rdy[5]),
    .vlt5_cmd_op   (vlt_cmd_op[5]),
    .vlt5_cmd_bank (vlt_cmd_bank[5]),
    .vlt5_cmd_row  (vlt_cmd_row[5]),
    .vlt5_cmd_col  (vlt_cmd_col[5]),
    .vlt5_wd_vld   (vlt_wd_vld[5]),
    .vlt5_wd_rdy   (vlt_wd_rdy[5]),
    .vlt5_wd_data  (vlt_wd_data[5]),
    .vlt5_rd_vld   (vlt_rd_vld[5]),
    .vlt5_rd_rdy   (vlt_rd_rdy[5]),
    .vlt5_rd_data  (vlt_rd_data[5]),
    .vlt6_cmd_vld  (vlt_cmd_vld[6]),
    .vlt6_cmd_rdy  (vlt_cmd_rdy[6]),
    .vlt6_cmd_op   (vlt_cmd_op[6]),
    .vlt6_cmd_bank (vlt_cmd_bank[6]),
    .vlt6_cmd_row  (vlt_cmd_row[6]),
    .vlt6_cmd_col  (vlt_cmd_col[6]),
    .vlt6_wd_vld   (vlt_wd_vld[6]),
    .vlt6_wd_rdy   (vlt_wd_rdy[6]),
    .vlt6_wd_data  (vlt_wd_data[6]),
    .vlt6_rd_vld   (vlt_rd_vld[6]),
    .vlt6_rd_rdy   (vlt_rd_rdy[6]),
    .vlt6_rd_data  (vlt_rd_data[6]),
    .vlt7_cmd_vld  (vlt_cmd_vld[7]),
    .vlt7_cmd_rdy  (vlt_cmd_rdy[7]),
    .vlt7_cmd_op   (vlt_cmd_op[7]),
    .vlt7_cmd_bank (vlt_cmd_bank[7]),
    .vlt7_cmd_row  (vlt_cmd_row[7]),
    .vlt7_cmd_col  (vlt_cmd_col[7]),
    .vlt7_wd_vld   (vlt_wd_vld[7]),
    .vlt7_wd_rdy   (vlt_wd_rdy[7]),
    .vlt7_wd_data  (vlt_wd_data[7]),
    .vlt7_rd_vld   (vlt_rd_vld[7]),
    .vlt7_rd_rdy   (vlt_rd_rdy[7]),
    .vlt7_rd_data  (vlt_rd_data[7]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Models
  // ==========================================================================
  logic [3:0]  partner_rst_n;
  logic        vault_rst_n;
  int          send_stall_pct;
  int          sink_stall_pct;
  int          cmd_stall_pct;
  int          wd_stall_pct;
  int          rd_stall_pct;
  int          partner_buffer [LINKS];
  logic [3:0]  hold_credits;
  logic [3:0]  hold_data;
  logic [7:0]  cmd_hold;
  logic [7:0]  wd_hold;
  logic [7:0]  rd_hold;
  int          rd_budget [VAULTS];
  logic [31:0] vault_timing [VAULTS];

  int          link_credits        [LINKS];
  int          link_switch_credits [LINKS];
  int          link_flits_sent     [LINKS];
  int          link_flits_received [LINKS];

  int          vault_reads          [VAULTS];
  int          vault_writes         [VAULTS];
  int          vault_activates      [VAULTS];
  int          vault_writes_pending [VAULTS];
  int          vault_rd_returned    [VAULTS];

  logic        link_tick;
  logic        vault_tick;

  for (genvar link = 0; link < LINKS; link++) begin : gen_link
    vsw_link_model u_link (
      .link           (link),
      .clk_core       (clk_core),
      .tick           (link_tick),
      .rst_n          (partner_rst_n[link]),
      .switch_rst_n   (rst_n),
      .seed           (seed),
      .partner_buffer (partner_buffer[link]),
      .send_stall_pct (send_stall_pct),
      .sink_stall_pct (sink_stall_pct),
      .hold_credits   (hold_credits[link]),
      .hold_data      (hold_data[link]),
      .rx_vld         (lnk_rx_vld[link]),
      .rx_flit        (lnk_rx_flit[link]),
      .rx_crd         (lnk_rx_crd[link]),
      .tx_vld         (lnk_tx_vld[link]),
      .tx_flit        (lnk_tx_flit[link]),
      .tx_crd         (lnk_tx_crd[link]),
      .credits        (link_credits[link]),
      .switch_credits (link_switch_credits[link]),
      .flits_sent     (link_flits_sent[link]),
      .flits_received (link_flits_received[link])
    );
  end

  for (genvar vault = 0; vault < VAULTS; vault++) begin : gen_vault
    vsw_vault_model u_vault (
      .vault              (vault),
      .clk_core           (clk_core),
      .tick               (vault_tick),
      .rst_n              (vault_rst_n),
      .switch_rst_n       (rst_n),
      .seed               (seed),
      .timing             (vault_timing[vault]),
      .cmd_stall_pct      (cmd_stall_pct),
      .wd_stall_pct       (wd_stall_pct),
      .rd_stall_pct       (rd_stall_pct),
      .cmd_hold           (cmd_hold[vault]),
      .wd_hold            (wd_hold[vault]),
      .rd_hold            (rd_hold[vault]),
      .rd_budget          (rd_budget[vault]),
      .cmd_vld            (vlt_cmd_vld[vault]),
      .cmd_rdy            (vlt_cmd_rdy[vault]),
      .cmd_op             (vlt_cmd_op[vault]),
      .cmd_bank           (vlt_cmd_bank[vault]),
      .cmd_row            (vlt_cmd_row[vault]),
      .cmd_col            (vlt_cmd_col[vault]),
      .wd_vld             (vlt_wd_vld[vault]),
      .wd_rdy             (vlt_wd_rdy[vault]),
      .wd_data            (vlt_wd_data[vault]),
      .rd_vld             (vlt_rd_vld[vault]),
      .rd_rdy             (vlt_rd_rdy[vault]),
      .rd_data            (vlt_rd_data[vault]),
      .reads              (vault_reads[vault]),
      .writes             (vault_writes[vault]),
      .activates          (vault_activates[vault]),
      .writes_pending     (vault_writes_pending[vault]),
      .rd_returned        (vault_rd_returned[vault])
    );
  end

  // test_mode puts the register port on clk_core, so the master follows it there.
  logic ahb_clock;

  assign ahb_clock = test_mode ? clk_core : clk_fab;

  vsw_ahb_master u_ahb (
    .clk_fab   (ahb_clock),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // The switch's outputs mean nothing before rst_n first falls.
  logic powered_up = 1'b0;
  logic scoreboard_rst_n;

  assign scoreboard_rst_n = rst_n & powered_up;

  vsw_scoreboard u_scoreboard (
    .clk_core       (clk_core),
    .tick           (link_tick),
    .rst_n          (scoreboard_rst_n),
    .rx_vld         (lnk_rx_vld),
    .rx_flit        (lnk_rx_flit),
    .tx_vld         (lnk_tx_vld),
    .tx_flit        (lnk_tx_flit),
    .switch_credits (link_switch_credits)
  );

  // ==========================================================================
  // Reference dividers
  // ==========================================================================
  // clk_link and clk_vault are not ports, so the models run on clk_core edges that the
  // restart rule makes divided-clock rising edges: after a restart captured at edge E0,
  // clk_link rises on E0+2k and clk_vault on E0+4k, from E0+3 on, with no phase shortened.
  // In test mode both rise on every clk_core edge.
  longint core_edges      = 0;
  longint restart_edge    = -100;
  longint last_link_rise  = 0;
  longint last_vault_rise = 0;
  logic   div_sync_seen   = 1'b0;
  logic   link_tick_prev  = 1'b0;
  logic   vault_tick_prev = 1'b0;

  function automatic bit divided_rise(longint edge_index, longint last_rise, int divide);
    if (edge_index >= restart_edge + 3)
      return ((edge_index - restart_edge) % divide == 0) && (edge_index - last_rise >= divide);
    return edge_index - last_rise == divide;
  endfunction

  always @(posedge clk_core) begin
    logic link_next;
    logic vault_next;
    core_edges++;
    if (div_sync && !div_sync_seen)
      restart_edge = core_edges;
    div_sync_seen = div_sync;

    link_next  = divided_rise(core_edges + 1, last_link_rise, 2) || test_mode;
    vault_next = divided_rise(core_edges + 1, last_vault_rise, 4) || test_mode;
    if (link_next)
      last_link_rise = core_edges + 1;
    if (vault_next)
      last_vault_rise = core_edges + 1;

    link_tick_prev  <= link_tick;
    vault_tick_prev <= vault_tick;
    link_tick       <= link_next;
    vault_tick      <= vault_next;
  end

  // ==========================================================================
  // Vault handshakes in reset
  // ==========================================================================
  // Each partition gates its vault ports' valid and ready outputs with its
  // clk_vault reset, which is asserted asynchronously, so they are low once the
  // top has registered the reset at the first clk_core edge after rst_n falls,
  // whatever the dividers' phase. They are sampled from the second edge on, in
  // every reset, the power-up reset included.
  int reset_core_edges = 0;

  always @(posedge clk_core) begin
    if (rst_n) begin
      reset_core_edges = 0;
    end else begin
      reset_core_edges++;
      if (reset_core_edges >= 2)
        for (int vault = 0; vault < VAULTS; vault++)
          if (vlt_cmd_vld[vault] !== 1'b0 || vlt_wd_vld[vault] !== 1'b0 || vlt_rd_rdy[vault] !== 1'b0)
            fail($sformatf("vault %0d: valid or ready not low at clk_core edge %0d of rst_n (cmd %b wd %b rd %b)",
                           vault, reset_core_edges, vlt_cmd_vld[vault], vlt_wd_vld[vault], vlt_rd_rdy[vault]));
    end
  end

  // ==========================================================================
  // Output phase monitor
  // ==========================================================================
  // A divided-clock port changes only after its clock's rising edge; a change seen at
  // edge n was launched at edge n-1.
  logic         phase_check = 1'b0;
  logic [157:0] vault_outputs [VAULTS];
  logic [129:0] link_outputs  [LINKS];
  int           phase_changes;

  always @(posedge clk_core) begin
    logic [157:0] vault_now;
    logic [129:0] link_now;
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_now = {vlt_cmd_vld[vault], vlt_cmd_op[vault], vlt_cmd_bank[vault], vlt_cmd_row[vault], vlt_cmd_col[vault],
                   vlt_wd_vld[vault], vlt_wd_data[vault], vlt_rd_rdy[vault]};
      if (phase_check && vault_now != vault_outputs[vault]) begin
        phase_changes++;
        if (!vault_tick_prev)
          fail($sformatf("vault %0d outputs changed at clk_core edge %0d, no clk_vault rising edge (restart at %0d)",
                         vault, core_edges - 1, restart_edge));
      end
      vault_outputs[vault] = vault_now;
    end
    for (int link = 0; link < LINKS; link++) begin
      link_now = {lnk_rx_crd[link], lnk_tx_vld[link], lnk_tx_flit[link]};
      if (phase_check && link_now != link_outputs[link]) begin
        phase_changes++;
        if (!link_tick_prev)
          fail($sformatf("link %0d outputs changed at clk_core edge %0d, no clk_link rising edge (restart at %0d)",
                         link, core_edges - 1, restart_edge));
      end
      link_outputs[link] = link_now;
    end
  end

  // Every output is launched by a rising edge, so none may change at a falling edge of
  // clk_core. The two samples straddle that edge.
  function automatic logic [1783:0] port_outputs();
    logic [1783:0] value = '0;
    for (int vault = 0; vault < VAULTS; vault++)
      value ^= {vlt_cmd_vld[vault], vlt_cmd_op[vault], vlt_cmd_bank[vault], vlt_cmd_row[vault], vlt_cmd_col[vault],
                vlt_wd_vld[vault], vlt_wd_data[vault], vlt_rd_rdy[vault]} << (158 * vault);
    for (int link = 0; link < LINKS; link++)
      value ^= {lnk_rx_crd[link], lnk_tx_vld[link], lnk_tx_flit[link]} << (1264 + 130 * link);
    return value;
  endfunction

  always @(posedge clk_core) begin
    logic [1783:0] before_fall;
    #(period_ns * 0.4);
    before_fall = port_outputs();
    #(period_ns * 0.2);
    if (phase_check && port_outputs() != before_fall)
      fail($sformatf("an output changed at the falling clk_core edge after edge %0d", core_edges));
  end

  // ==========================================================================
  // Vault port monitor
  // ==========================================================================
  typedef struct {
    logic [1:0] op;
    int         bank;
    int         row;
    int         column;
    longint     cycle;
    realtime    at;
  } command_t;

  bit       measure_reads;
  bit       measure_spacing;
  bit       log_commands;
  longint   read_first   [VAULTS];
  longint   read_last    [VAULTS];
  int       read_count   [VAULTS];
  longint   bank_act     [VAULTS][8];
  longint   bank_pre     [VAULTS][8];
  int       act_to_col   [VAULTS];
  int       pre_to_act   [VAULTS];
  longint   bank_rd      [VAULTS][8];
  longint   bank_wr      [VAULTS][8];
  int       bank_rcd     [VAULTS][8];
  int       bank_rp      [VAULTS][8];
  int       bank_ras     [VAULTS][8];
  int       bank_rtp     [VAULTS][8];
  int       bank_twr     [VAULTS][8];
  command_t command_log  [VAULTS][$];
  longint   monitor_ticks = 0;

  function automatic int min_spacing(int least, longint since);
    return (monitor_ticks - since < least) ? int'(monitor_ticks - since) : least;
  endfunction

  always @(posedge clk_core) begin
    int bank;
    if (vault_tick)
      monitor_ticks++;
    if (vault_tick && rst_n) begin
      for (int vault = 0; vault < VAULTS; vault++) begin
        if (vlt_cmd_vld[vault] && vlt_cmd_rdy[vault]) begin
          bank = int'(vlt_cmd_bank[vault]);
          if (log_commands)
            command_log[vault].push_back('{op: vlt_cmd_op[vault], bank: bank, row: int'(vlt_cmd_row[vault]),
                                           column: int'(vlt_cmd_col[vault]), cycle: monitor_ticks,
                                           at: $realtime});
          case (vlt_cmd_op[vault])
            OP_ACT: begin
              if (measure_spacing && monitor_ticks - bank_pre[vault][bank] < pre_to_act[vault])
                pre_to_act[vault] = int'(monitor_ticks - bank_pre[vault][bank]);
              if (measure_spacing)
                bank_rp[vault][bank] = min_spacing(bank_rp[vault][bank], bank_pre[vault][bank]);
              bank_act[vault][bank] = monitor_ticks;
            end
            OP_PRE: begin
              if (measure_spacing) begin
                bank_ras[vault][bank] = min_spacing(bank_ras[vault][bank], bank_act[vault][bank]);
                if (bank_rd[vault][bank] > bank_act[vault][bank])
                  bank_rtp[vault][bank] = min_spacing(bank_rtp[vault][bank], bank_rd[vault][bank]);
                if (bank_wr[vault][bank] > bank_act[vault][bank])
                  bank_twr[vault][bank] = min_spacing(bank_twr[vault][bank], bank_wr[vault][bank]);
              end
              bank_pre[vault][bank] = monitor_ticks;
            end
            default: begin
              if (measure_spacing && monitor_ticks - bank_act[vault][bank] < act_to_col[vault])
                act_to_col[vault] = int'(monitor_ticks - bank_act[vault][bank]);
              if (measure_spacing)
                bank_rcd[vault][bank] = min_spacing(bank_rcd[vault][bank], bank_act[vault][bank]);
              if (vlt_cmd_op[vault] == OP_RD)
                bank_rd[vault][bank] = monitor_ticks;
              else
                bank_wr[vault][bank] = monitor_ticks;
              if (measure_reads && vlt_cmd_op[vault] == OP_RD) begin
                if (read_count[vault] == 0)
                  read_first[vault] = monitor_ticks;
                read_last[vault] = monitor_ticks;
                read_count[vault]++;
              end
            end
          endcase
        end
      end
    end
  end

  function automatic void clear_measures();
    for (int vault = 0; vault < VAULTS; vault++) begin
      read_count[vault] = 0;
      act_to_col[vault] = 1000;
      pre_to_act[vault] = 1000;
      command_log[vault].delete();
      for (int bank = 0; bank < 8; bank++) begin
        bank_act[vault][bank] = -1000;
        bank_pre[vault][bank] = -1000;
        bank_rd[vault][bank]  = -1000;
        bank_wr[vault][bank]  = -1000;
        bank_rcd[vault][bank] = 1000;
        bank_rp[vault][bank]  = 1000;
        bank_ras[vault][bank] = 1000;
        bank_rtp[vault][bank] = 1000;
        bank_twr[vault][bank] = 1000;
      end
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  localparam int KIND_WRITES = 0;
  localparam int KIND_READS  = 1;
  localparam int KIND_STREAM = 2;
  localparam int KIND_MIXED  = 3;
  localparam int KIND_RANDOM = 4;

  int          next_tag [LINKS];
  logic [31:0] next_seed = 32'h0200_0000;
  int          epoch;
  bit          generators_stop;
  int          generators_running;
  int          generator_kind;
  int          stream_group;
  int          random_write_pct;
  int          random_rows;
  logic [7:0]  random_vaults;
  int          random_gap;
  int          random_hot_pct;

  task automatic wait_ticks(int count);
    repeat (count) begin
      do @(posedge clk_core); while (!link_tick);
    end
  endtask

  function automatic int random_below(int limit);
    return int'(next_random(random_state) % limit);
  endfunction

  function automatic int row_base();
    return 1000 + 64 * epoch;
  endfunction

  // Columns carry the link number in their two low bits, so that no address is shared
  // between links outside the directed ordering sequences.
  function automatic int link_column(int link, int index);
    return 4 * (index % 8) + link;
  endfunction

  // lead and hold delay the first and the last data flit by that many more link cycles,
  // and data flits from held_from on wait while the link's hold_data is set
  task automatic send_tagged(int link, int tag, bit write, int vault, addr_t addr, logic [31:0] data_seed,
                             int gap, int hold = 0, int held_from = 4, int lead = 0);
    line_t line = pattern(data_seed);
    tag_busy[link][tag] = 1'b1;
    send_queue[link].push_back('{flit: request_header(8'(tag), write, vault, addr), gap: 0, header: 1'b1,
                                 held: 1'b0});
    if (write)
      for (int beat = 0; beat < 4; beat++)
        send_queue[link].push_back('{flit: line[128*beat +: 128],
                                     gap: gap + (beat == 0 ? lead : 0) + (beat == 3 ? hold : 0),
                                     header: 1'b0, held: beat >= held_from});
  endtask

  task automatic issue(int link, bit write, int vault, addr_t addr, int gap = 0, int hold = 0,
                       int held_from = 4, int lead = 0);
    int tag = -1;
    while (tag < 0) begin
      for (int step = 0; step < TAGS; step++) begin
        int candidate = (next_tag[link] + step) % TAGS;
        if (!tag_busy[link][candidate]) begin
          tag = candidate;
          break;
        end
      end
      if (tag < 0)
        wait_ticks(1);
    end
    next_tag[link] = (tag + 1) % TAGS;
    next_seed++;
    send_tagged(link, tag, write, vault, addr, write ? next_seed : 32'h0, gap, hold, held_from, lead);
  endtask

  // ------------------------------------------------------------------ generators
  task automatic next_request(int link, int count);
    int    vault;
    int    bank;
    int    index;
    bit    write;
    int    gap = 0;
    addr_t addr;

    case (generator_kind)
      KIND_WRITES, KIND_READS: begin
        vault = (count + 2 * link) % VAULTS;
        bank  = (count / VAULTS) % 8;
        addr  = make_addr(bank, link_column(link, count / 64), row_base() + bank);
        write = generator_kind == KIND_WRITES;
      end
      KIND_STREAM: begin
        vault = link + 4 * stream_group;
        bank  = count % 8;
        addr  = make_addr(bank, link_column(link, count / 8), row_base() + bank);
        write = 1'b0;
      end
      KIND_MIXED: begin
        index = count / 2;
        write = count % 2;
        vault = (index + 2 * link) % VAULTS;
        bank  = ((index / VAULTS) + (write ? 4 : 0)) % 8;
        addr  = make_addr(bank, link_column(link, index / 64), row_base() + bank);
      end
      default: begin
        do
          vault = random_below(VAULTS);
        while (!random_vaults[vault]);
        bank  = random_below(8);
        if (random_below(100) < random_hot_pct)
          addr = make_addr(bank % 2, link, row_base());
        else
          addr = make_addr(bank, link_column(link, random_below(8)), row_base() + random_below(random_rows));
        write = random_below(100) < random_write_pct;
        gap   = random_below(random_gap + 1);
      end
    endcase
    issue(link, write, vault, addr, gap);
  endtask

  task automatic generator(int link);
    int count = 0;
    generators_running++;
    while (!generators_stop) begin
      if (send_queue[link].size() < 12 && partner_rst_n[link] && rst_n) begin
        next_request(link, count);
        count++;
      end else begin
        wait_ticks(1);
      end
    end
    generators_running--;
  endtask

  task automatic start_generators(int kind);
    generator_kind  = kind;
    generators_stop = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      automatic int number = link;
      fork
        generator(number);
      join_none
    end
    wait_ticks(1);
  endtask

  task automatic stop_generators();
    generators_stop = 1'b1;
    while (generators_running > 0)
      wait_ticks(1);
  endtask

  function automatic bit busy();
    for (int link = 0; link < LINKS; link++)
      if (send_queue[link].size() > 0)
        return 1'b1;
    return u_scoreboard.outstanding() > 0;
  endfunction

  function automatic int outstanding_on(int link);
    int count = 0;
    for (int tag = 0; tag < TAGS; tag++)
      if (tag_busy[link][tag])
        count++;
    return count;
  endfunction

  // Waits for the response to one request, at most limit link cycles.
  task automatic wait_answer(int link, int tag, int limit, output bit answered);
    int waited = 0;
    while (tag_busy[link][tag] && waited < limit) begin
      wait_ticks(1);
      waited++;
    end
    answered = !tag_busy[link][tag];
  endtask

  // Returns in the link cycle after the partner sends its next flit, once the switch has
  // taken it. "sent" is the partner's count of flits before that one.
  task automatic wait_taken(int link, int sent);
    while (link_flits_sent[link] == sent)
      wait_ticks(1);
    wait_ticks(1);
  endtask

  task automatic drain(string what, int limit = 20000);
    int waited = 0;
    while (busy() && waited < limit) begin
      wait_ticks(8);
      waited += 8;
    end
    if (busy())
      fail($sformatf("%s: %0d requests unanswered after %0d link cycles", what, u_scoreboard.outstanding(),
                     waited));
  endtask

  task automatic check_quiet(string what);
    wait_ticks(40);
    for (int link = 0; link < LINKS; link++)
      if (link_credits[link] != LINK_CREDITS)
        fail($sformatf("%s: link %0d partner holds %0d credits when idle, not %0d", what, link,
                       link_credits[link], LINK_CREDITS));
    for (int vault = 0; vault < VAULTS; vault++)
      if (vault_writes_pending[vault] != 0)
        fail($sformatf("%s: vault %0d has %0d writes without all their beats", what, vault,
                       vault_writes_pending[vault]));
  endtask

  task automatic set_stalls(int send, int sink, int command, int write_data, int read_data);
    send_stall_pct = send;
    sink_stall_pct = sink;
    cmd_stall_pct  = command;
    wd_stall_pct   = write_data;
    rd_stall_pct   = read_data;
  endtask

  // ==========================================================================
  // Resets and divider restarts
  // ==========================================================================
  int base_flits_in  [LINKS];
  int base_flits_out [LINKS];
  int base_reads     [VAULTS];
  int base_writes    [VAULTS];
  int base_acts      [VAULTS];

  task automatic pulse_div_sync();
    @(negedge clk_core);
    div_sync = 1'b1;
    repeat (2) @(negedge clk_core);
    div_sync = 1'b0;
  endtask

  // A divider's state is defined only after a restart, so div_sync rises in every reset,
  // with E0 at least 8 clk_core cycles ahead of the release.
  task automatic restart_in_reset();
    pulse_div_sync();
    repeat (12) @(posedge clk_core);
  endtask

  task automatic enable_phase_check();
    repeat (16) @(posedge clk_core);
    if (rst_n)
      phase_check = 1'b1;
  endtask

  task automatic assert_switch_reset();
    stop_generators();
    phase_check = 1'b0;
    #(period_ns * (0.05 + 0.009 * random_below(100)));
    rst_n         = 1'b0;
    reset_edges   = u_ahb.edges;
    partner_rst_n = '0;
    vault_rst_n   = 1'b0;
    hold_credits  = '0;
    hold_data     = '0;
    cmd_hold      = '0;
    wd_hold       = '0;
    rd_hold       = '0;
    for (int vault = 0; vault < VAULTS; vault++)
      vault_timing[vault] = TIMING_RESET;
  endtask

  // partner_lead > 0: partners leave reset that many link cycles before the switch.
  task automatic release_switch_reset(int partner_lead);
    restart_in_reset();
    #(period_ns * (0.05 + 0.009 * random_below(100)));
    if (partner_lead > 0) begin
      partner_rst_n = '1;
      wait_ticks(partner_lead);
      #(period_ns * (0.05 + 0.009 * random_below(100)));
    end
    rst_n       = 1'b1;
    vault_rst_n = 1'b1;
    release_edges = u_ahb.edges;
    fork
      enable_phase_check();
    join_none
    if (probe_round >= 0) begin
      fork
        first_ahb_after_core_reset(probe_round);
      join_none
    end
    epoch++;
    for (int link = 0; link < LINKS; link++) begin
      base_flits_in[link]  = u_scoreboard.flits_in[link];
      base_flits_out[link] = u_scoreboard.flits_out[link];
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      base_reads[vault]  = vault_reads[vault];
      base_writes[vault] = vault_writes[vault];
      base_acts[vault]   = vault_activates[vault];
    end
    if (partner_lead < 0)
      wait_ticks(-partner_lead);
    partner_rst_n = '1;
  endtask

  task automatic wait_link_credits(string what);
    wait_ticks(60);
    for (int link = 0; link < LINKS; link++)
      if (link_credits[link] != LINK_CREDITS && send_queue[link].size() == 0 && outstanding_on(link) == 0)
        fail($sformatf("%s: link %0d was granted %0d credits, not %0d", what, link, link_credits[link],
                       LINK_CREDITS));
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [31:0] REG_ID      = 32'h000;
  localparam logic [31:0] REG_SCRATCH = 32'h004;

  function automatic logic [31:0] reg_rx_flits(int link);
    return 32'h010 + 4 * link;
  endfunction

  function automatic logic [31:0] reg_tx_flits(int link);
    return 32'h020 + 4 * link;
  endfunction

  function automatic logic [31:0] reg_vault(int vault, int offset);
    return 32'h100 + 32'h40 * vault + offset;
  endfunction

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    bit error;
    u_ahb.write_word(addr, data, error);
    if (error != expect_error)
      fail($sformatf("AHB write %08h to %08h: %s response", data, addr, error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] data);
    bit error;
    u_ahb.read_word(addr, data, error);
    if (error)
      fail($sformatf("AHB read of %08h: ERROR response", addr));
  endtask

  task automatic ahb_expect(logic [31:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr[11:0], data, expected));
  endtask

  // Commands chosen before the write completes keep the old value, so the model takes a
  // stricter value only while the vault is idle.
  task automatic program_timing(int vault, logic [31:0] value);
    ahb_write(reg_vault(vault, 'h00), value);
    vault_timing[vault] = value;
  endtask

  task automatic check_counters(string what);
    for (int link = 0; link < LINKS; link++) begin
      ahb_expect(reg_rx_flits(link), u_scoreboard.flits_in[link] - base_flits_in[link], what);
      ahb_expect(reg_tx_flits(link), u_scoreboard.flits_out[link] - base_flits_out[link], what);
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_expect(reg_vault(vault, 'h10), vault_reads[vault] - base_reads[vault], what);
      ahb_expect(reg_vault(vault, 'h14), vault_writes[vault] - base_writes[vault], what);
      ahb_expect(reg_vault(vault, 'h18), vault_activates[vault] - base_acts[vault], what);
    end
  endtask

  task automatic check_reset_values(string what);
    ahb_expect(REG_ID, ID_VALUE, what);
    ahb_expect(REG_SCRATCH, 32'h0, what);
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_expect(reg_vault(vault, 'h00), TIMING_RESET, what);
      ahb_expect(reg_vault(vault, 'h04), {24'h0, STARVE_RESET}, what);
    end
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================
  real link_rate_least  = 1000.0;
  real rowhit_worst     = 0.0;
  real phase_in  [LINKS];
  real phase_out [LINKS];

  task automatic saturate(int kind, int warm, int window);
    int flits_in_start  [LINKS];
    int flits_out_start [LINKS];
    start_generators(kind);
    wait_ticks(warm);
    for (int link = 0; link < LINKS; link++) begin
      flits_in_start[link]  = u_scoreboard.flits_in[link];
      flits_out_start[link] = u_scoreboard.flits_out[link];
    end
    wait_ticks(window);
    for (int link = 0; link < LINKS; link++) begin
      phase_in[link]  = 100.0 * (u_scoreboard.flits_in[link] - flits_in_start[link]) / window;
      phase_out[link] = 100.0 * (u_scoreboard.flits_out[link] - flits_out_start[link]) / window;
    end
    stop_generators();
  endtask

  task automatic report_rates(string phase, bit inbound, bit outbound);
    for (int link = 0; link < LINKS; link++) begin
      $display("%s: link %0d inbound %5.1f%%  outbound %5.1f%%", phase, link, phase_in[link], phase_out[link]);
      if (inbound && phase_in[link] < link_rate_least)
        link_rate_least = phase_in[link];
      if (outbound && phase_out[link] < link_rate_least)
        link_rate_least = phase_out[link];
    end
  endtask

  task automatic test_workload();
    set_stalls(0, 0, 0, 0, 0);

    saturate(KIND_WRITES, 200, 1000);
    report_rates("inbound writes", 1'b1, 1'b0);
    drain("inbound writes");

    saturate(KIND_READS, 200, 1000);
    report_rates("outbound reads", 1'b0, 1'b1);
    drain("outbound reads");

    for (int group = 0; group < 2; group++) begin
      stream_group = group;
      start_generators(KIND_STREAM);
      wait_ticks(150);
      clear_measures();
      measure_reads = 1'b1;
      wait_ticks(800);
      measure_reads = 1'b0;
      stop_generators();
      for (int link = 0; link < LINKS; link++) begin
        int  vault = link + 4 * group;
        real cycles;
        if (read_count[vault] < 2) begin
          fail($sformatf("row-hit streams: vault %0d transferred %0d reads", vault, read_count[vault]));
          continue;
        end
        cycles = real'(read_last[vault] - read_first[vault]) / (read_count[vault] - 1);
        $display("row-hit streams: vault %0d %0d reads, %4.2f clk_vault cycles each", vault, read_count[vault],
                 cycles);
        if (cycles > rowhit_worst)
          rowhit_worst = cycles;
      end
      drain("row-hit streams");
    end

    saturate(KIND_MIXED, 300, 1200);
    report_rates("mixed", 1'b1, 1'b1);
    drain("mixed");

    $display("FIGURE link_flit_rate_pct %0.1f", link_rate_least);
    $display("FIGURE rowhit_read_cycles %0.2f", rowhit_worst);
  endtask

  // ==========================================================================
  // Directed ordering sequences from the reference model
  // ==========================================================================
  // Groups 6 to 8 are the model-checking counterexamples of the vault queue:
  // M1 arrival in the dequeue cycle, M2 late last beat of a row-hit write, and
  // M3 read and write from two links one link cycle apart.
  localparam int GROUP_M1 = 6;
  localparam int GROUP_M2 = 7;
  localparam int GROUP_M3 = 8;

  int m3_pairs;
  int m3_write_first;
  int group_requests [16];

  task automatic hold_read_data(int vault, int ticks);
    rd_hold[vault] = 1'b1;
    wait_ticks(ticks);
    rd_hold[vault] = 1'b0;
  endtask

  // M3 allows either answer order, and held read data must let the write's acknowledge go first.
  task automatic answer_order(int read_link, int read_tag, int write_link, int write_tag);
    while (tag_busy[read_link][read_tag] || tag_busy[write_link][write_tag])
      wait_ticks(1);
    m3_pairs++;
    if (u_scoreboard.finish_tick[write_link][write_tag] < u_scoreboard.finish_tick[read_link][read_tag])
      m3_write_first++;
  endtask

  task automatic play_reference();
    longint now = 0;
    bit     stalled = 1'b0;
    int     held_link = -1;
    int     held_tag = -1;
    for (int index = 0; index < REF_COUNT; index++) begin
      logic [159:0] vector   = REF_VECTORS[index];
      bit           second   = vector[152];
      int           group    = int'(vector[151:148]);
      bit           close    = vector[147];
      bit           held     = vector[146];
      int           hold     = int'(vector[145:142]);
      longint       tick     = longint'(vector[141:126]);
      int           link     = int'(vector[125:124]);
      bit           write    = vector[123];
      int           vault    = int'(vector[122:120]);
      addr_t        addr     = vector[119:95];
      int           gap      = int'(vector[94:91]);
      int           tag      = int'(vector[90:83]);
      logic [31:0]  data     = vector[82:51];
      logic [31:0]  expected = vector[50:19];
      logic [18:0]  header   = vector[18:0];

      // the second pass repeats the sequences with every vault ready stalled at random
      if (second && !stalled) begin
        drain("ordering sequences");
        set_stalls(0, 0, 25, 25, 25);
        stalled = 1'b1;
      end
      if (tick > now) begin
        wait_ticks(int'(tick - now));
        now = tick;
      end
      while (tag_busy[link][tag]) begin
        wait_ticks(1);
        now++;
      end
      @(negedge clk_core);
      u_scoreboard.expect_response(link, tag, header, expected, close);
      send_tagged(link, tag, write, vault, addr, data, gap, hold);
      group_requests[group]++;

      if (held) begin
        held_link = link;
        held_tag  = tag;
        fork
          hold_read_data(vault, 60);
        join_none
      end
      if (group == GROUP_M3 && write && held_link >= 0) begin
        fork
          answer_order(held_link, held_tag, link, tag);
        join_none
        held_link = -1;
      end
    end
    drain("ordering sequences");
    set_stalls(0, 0, 0, 0, 0);
  endtask

  // ------------------------------------------------------------------ hazard in every entry
  // Reads to a closed bank fill the first entries while the vault takes no command, so
  // the write lands in entry "fillers" and the read of its address from another link in
  // the next one. The write's last data flit comes late, so the read is ready long before
  // the write and must wait on its dependency alone. With every other entry full, the
  // read waits until the fillers start to leave and takes a lower entry than the write.
  task automatic hazard_entry(int vault, int write_link, int read_link, int fillers);
    addr_t x    = make_addr(6, fillers, row_base() + 50 + vault);
    bit    full = fillers == vsw_pkg::NUM_ENTRIES - 1;
    cmd_hold[vault] = 1'b1;
    for (int index = 0; index < fillers; index++)
      issue(read_link, 1'b0, vault, make_addr(5, index, row_base() + 52 + fillers % 2));
    wait_ticks(fillers + 1);
    issue(write_link, 1'b1, vault, x, 0, full ? 200 : 24);
    wait_ticks(4);
    if (full) begin
      cmd_hold[vault] = 1'b0;
      wait_ticks(30);
    end
    issue(read_link, 1'b0, vault, x);
    wait_ticks(6);
    cmd_hold[vault] = 1'b0;
  endtask

  task automatic hazard_sweep();
    for (int pair = 0; pair < 4; pair++) begin
      for (int fillers = 0; fillers < vsw_pkg::NUM_ENTRIES; fillers++) begin
        fork
          hazard_entry(pair, 0, 1, fillers);
          hazard_entry(pair + 4, 2, 3, fillers);
        join
        drain("hazard in every entry");
      end
    end
  endtask

  // ------------------------------------------------------------------ every dependency cell
  // Four writes with their beats stopped fill the write queue, so no later write can be
  // chosen. Each round then fills every entry from one link, with a round-robin schedule
  // pairing the entries. The write of a pair takes the lower entry and the read of its
  // address the higher one, so over all rounds every younger entry waits once on every
  // older one, with nothing else holding the read back.
  int rounds_running;

  function automatic void pair_entries(int round, int players, output int partner [32]);
    for (int player = 0; player < 32; player++)
      partner[player] = -1;
    partner[round] = players - 1;
    partner[players - 1] = round;
    for (int step = 1; step < players / 2; step++) begin
      int first  = (round + step) % (players - 1);
      int second = (round - step + players - 1) % (players - 1);
      partner[first]  = second;
      partner[second] = first;
    end
  endfunction

  task automatic dependency_round(int vault, int round, int players);
    int link    = vault % LINKS;
    int entries = vsw_pkg::NUM_ENTRIES;
    int row     = row_base() + 60 + round;
    int partner [32];
    pair_entries(round, players, partner);

    wd_hold[vault] = 1'b1;
    for (int index = 0; index < 4; index++)
      issue(link, 1'b1, vault, make_addr(2, 28 + index, row));
    wait_ticks(60);
    for (int entry = 0; entry < entries; entry++) begin
      int other = partner[entry];
      if (other >= entries)
        issue(link, 1'b0, vault, make_addr(2, 24, row));
      else if (other > entry)
        issue(link, 1'b1, vault, make_addr(2, entry, row));
      else
        issue(link, 1'b0, vault, make_addr(2, other, row));
    end
    wait_ticks(80);
    wd_hold[vault] = 1'b0;
    rounds_running--;
  endtask

  // The same pairs with the younger request in the lower entry, which it can only reach
  // by reuse. A held read takes the higher entry of each pair and a placeholder write the
  // lower one, while the read-return queue and the write queue are both full. The write
  // beats then flow, so the placeholders leave, and writes to the held reads' addresses
  // arrive in entry order, each taking the entry that its placeholder freed. Each must
  // wait for its read, which returns the data from before the write.
  task automatic reused_round(int vault, int round, int players);
    int link    = vault % LINKS;
    int entries = vsw_pkg::NUM_ENTRIES;
    int row     = row_base() + 80 + round;
    int partner [32];
    int placeholders = 0;
    pair_entries(round, players, partner);

    // read-return queue and write queue both full
    rd_hold[vault] = 1'b1;
    for (int index = 0; index < 8; index++)
      issue(link, 1'b0, vault, make_addr(2, 16 + index, row));
    wait_ticks(90);
    wd_hold[vault] = 1'b1;
    for (int index = 0; index < 4; index++)
      issue(link, 1'b1, vault, make_addr(2, 28 + index, row));
    wait_ticks(50);

    // placeholders below, held reads above
    for (int entry = 0; entry < entries; entry++) begin
      int other = partner[entry];
      if (other >= entries) begin
        issue(link, 1'b0, vault, make_addr(2, 24, row));
      end else if (other > entry) begin
        int column = placeholders < 4 ? 12 + placeholders : 21 + placeholders;
        issue(link, 1'b1, vault, make_addr(2, column, row));
        placeholders++;
      end else begin
        issue(link, 1'b0, vault, make_addr(2, entry, row));
      end
    end
    wait_ticks(100);
    wd_hold[vault] = 1'b0;
    wait_ticks(100);

    // writes into the freed entries, lowest first
    for (int entry = 0; entry < entries; entry++)
      if (partner[entry] < entries && partner[entry] > entry)
        issue(link, 1'b1, vault, make_addr(2, partner[entry], row));
    wait_ticks(40);
    rd_hold[vault] = 1'b0;
    rounds_running--;
  endtask

  task automatic dependency_cells(bit reused);
    int players = vsw_pkg::NUM_ENTRIES + vsw_pkg::NUM_ENTRIES % 2;
    for (int round = 0; round < players - 1; round++) begin
      rounds_running = VAULTS;
      for (int vault = 0; vault < VAULTS; vault++) begin
        automatic int number = vault;
        fork
          if (reused)
            reused_round(number, round, players);
          else
            dependency_round(number, round, players);
        join_none
      end
      while (rounds_running > 0)
        wait_ticks(1);
      drain(reused ? "dependency cells of reused entries" : "every dependency cell");
    end
  endtask

  task automatic test_order();
    play_reference();
    hazard_sweep();
    dependency_cells(1'b0);
    dependency_cells(1'b1);
    $display("ordering: %0d reads checked against the reference model", u_scoreboard.reference_checks);
    $display("ordering: M1 %0d, M2 %0d, M3 %0d requests; M3 write acknowledged first in %0d of %0d pairs",
             group_requests[GROUP_M1], group_requests[GROUP_M2], group_requests[GROUP_M3], m3_write_first,
             m3_pairs);
    if (u_scoreboard.reference_checks == 0)
      fail("ordering: no read was checked against the reference model");
    if (m3_write_first == 0)
      fail("ordering: M3 never had the write acknowledged ahead of the read");
  endtask

  // ==========================================================================
  // Limits: credits, full queues, write slots, starvation
  // ==========================================================================
  task automatic credits_at_zero();
    int received;
    hold_credits[0] = 1'b1;
    wait_ticks(8);
    received = link_flits_received[0];
    for (int index = 0; index < 12; index++)
      issue(0, 1'b0, index % VAULTS, make_addr(index % 8, link_column(0, index / 8), row_base() + index % 8));
    wait_ticks(300);
    if (link_flits_received[0] - received != PARTNER_BUFFER)
      fail($sformatf("credits at zero: switch sent %0d flits on %0d credits", link_flits_received[0] - received,
                     PARTNER_BUFFER));
    hold_credits[0] = 1'b0;
    drain("credits at zero");
  endtask

  task automatic full_queues();
    int sent;
    int accepted;
    cmd_hold[2] = 1'b1;
    sent = link_flits_sent[1];
    for (int index = 0; index < 40; index++)
      issue(1, 1'b0, 2, make_addr(index % 8, link_column(1, index / 8), row_base() + 8 + index % 3));
    for (int index = 0; index < 10; index++)
      issue(3, 1'b0, 4, make_addr(index % 8, link_column(3, index), row_base() + 8));
    wait_ticks(300);
    accepted = link_flits_sent[1] - sent;
    $display("full queues: link 1 sent %0d requests to a stopped vault", accepted);
    if (accepted < vsw_pkg::NUM_ENTRIES + LINK_CREDITS || accepted > vsw_pkg::NUM_ENTRIES + LINK_CREDITS + 2)
      fail($sformatf("full queues: switch took %0d requests for a stopped vault with %0d entries", accepted,
                     vsw_pkg::NUM_ENTRIES));
    if (link_credits[1] != 0)
      fail($sformatf("full queues: link 1 still holds %0d credits", link_credits[1]));
    if (outstanding_on(3) != 0)
      fail($sformatf("full queues: %0d requests of link 3 to another vault were held up", outstanding_on(3)));
    cmd_hold[2] = 1'b0;
    drain("full queues");
  endtask

  // With the write data stopped, the vault holds exactly its 16 write slots and the
  // link's ingress buffer fills behind the next write header.
  task automatic write_slots();
    int    sent = link_flits_sent[2];
    int    accepted;
    addr_t addr [24];
    wd_hold[3] = 1'b1;
    for (int index = 0; index < 24; index++) begin
      addr[index] = make_addr(index % 4, link_column(2, index / 4), row_base() + 16 + index % 4);
      issue(2, 1'b1, 3, addr[index]);
    end
    wait_ticks(400);
    accepted = link_flits_sent[2] - sent;
    $display("write slots: %0d WR commands await their beats, %0d flits taken", vault_writes_pending[3], accepted);
    if (accepted != 5 * SLOTS + LINK_CREDITS)
      fail($sformatf("write slots: switch took %0d flits of writes to a vault with stopped write data, expected %0d",
                     accepted, 5 * SLOTS + LINK_CREDITS));
    wd_hold[3] = 1'b0;
    drain("write slots");
    for (int index = 0; index < 24; index++)
      issue(2, 1'b0, 3, addr[index]);
    drain("write slots read back");
  endtask

  // Every vault at once: leading row hits put the older miss in entry "leading", then
  // twelve younger hits follow. The miss's PRE must come after exactly the limit's number
  // of younger hits, and after all of them when the limit is out of reach, because a bank
  // with a waiting row hit is not precharged unless the starvation rule forces it.
  task automatic starvation(int limit, int bank, int round, int leading);
    int row_hit  = row_base() + 30 + 2 * round;
    int row_miss = row_base() + 31 + 2 * round;
    int expected = (limit < 12) ? limit : 12;
    for (int vault = 0; vault < VAULTS; vault++) begin
      program_timing(vault, 32'h0032_1f33);
      ahb_write(reg_vault(vault, 'h04), limit);
    end
    clear_measures();
    log_commands = 1'b1;
    @(negedge clk_core);
    for (int vault = 0; vault < VAULTS; vault++) begin
      for (int index = 0; index < leading; index++)
        issue(vault % LINKS, 1'b0, vault, make_addr(bank, 20 + index, row_hit));
      issue(vault % LINKS, 1'b0, vault, make_addr(bank, 1, row_miss));
      for (int index = 0; index < 12; index++)
        issue(vault % LINKS, 1'b0, vault, make_addr(bank, index + 2, row_hit));
    end
    drain("starvation");
    log_commands = 1'b0;

    for (int vault = 0; vault < VAULTS; vault++) begin
      int state = 0;
      int reads = 0;
      foreach (command_log[vault][index]) begin
        command_t command = command_log[vault][index];
        if (command.bank != bank)
          continue;
        case (state)
          0: if (command.op == OP_ACT && command.row == row_hit) state = 1;
          1: if (command.op == OP_RD) reads++;
             else if (command.op == OP_PRE) state = 2;
          default: ;
        endcase
      end
      if (state != 2)
        fail($sformatf("starvation: vault %0d bank %0d did not show ACT, RD and PRE", vault, bank));
      else if (reads - leading != expected)
        fail($sformatf("starvation: vault %0d bank %0d, %0d younger row hits passed the older miss with a limit of %0d",
                       vault, bank, reads - leading, limit));
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
      program_timing(vault, TIMING_RESET);
    end
  endtask

  // ------------------------------------------------------------------ partner grants above eight
  // Every partner leaves reset with the switch and grants a receive buffer of 16, 32 or
  // 255 flits (the largest grant of the interface specification, section 1.3), one credit
  // per link cycle, then sends one read. Each response must come back as five flits on
  // consecutive link cycles. A switch that has lost count of the grant sends nothing, so
  // the round ends in a reset. The 255 grant is sent whole first; the partners then
  // return no credit while each link asks for more than 255 response flits, and each
  // link must send exactly 255 (a count that wrapped below 255 sends fewer).
  localparam int GRANT_WAIT  = 200;
  localparam int GRANT_MAX   = 255;
  localparam int GRANT_READS = 56;

  task automatic grant_spent();
    int start [LINKS];
    int last  [LINKS];
    int still = 0;
    int waited = 0;
    hold_credits = '1;
    for (int link = 0; link < LINKS; link++) begin
      start[link] = link_flits_received[link];
      last[link]  = start[link];
    end
    for (int link = 0; link < LINKS; link++)
      for (int index = 0; index < GRANT_READS; index++)
        issue(link, 1'b0, index % VAULTS, make_addr(index % VAULTS, link_column(link, index / VAULTS), row_base()));
    // until no link has sent a flit for GRANT_WAIT link cycles
    while (still < GRANT_WAIT && waited < 40 * GRANT_MAX) begin
      bit moved = 1'b0;
      wait_ticks(1);
      waited++;
      for (int link = 0; link < LINKS; link++)
        if (link_flits_received[link] != last[link]) begin
          moved      = 1'b1;
          last[link] = link_flits_received[link];
        end
      still = moved ? 0 : still + 1;
    end
    for (int link = 0; link < LINKS; link++)
      if (link_flits_received[link] - start[link] != GRANT_MAX)
        fail($sformatf("partner grants: link %0d sent %0d flits on a grant of %0d credits held back",
                       link, link_flits_received[link] - start[link], GRANT_MAX));
    hold_credits = '0;
    drain("partner grants, 255 credits spent");
  endtask

  task automatic grant_response(int link, int start, int grant);
    int waited = 0;
    while (link_flits_received[link] == start && waited < GRANT_WAIT) begin
      wait_ticks(1);
      @(negedge clk_core);
      waited++;
    end
    if (link_flits_received[link] == start) begin
      fail($sformatf("partner grants: link %0d sent no response flit in %0d link cycles after a grant of %0d credits",
                     link, GRANT_WAIT, grant));
      return;
    end
    wait_ticks(4);
    @(negedge clk_core);
    if (link_flits_received[link] - start != 5)
      fail($sformatf("partner grants: link %0d sent %0d flits in the five link cycles of a response after a grant of %0d credits",
                     link, link_flits_received[link] - start, grant));
  endtask

  task automatic partner_grants();
    int start [LINKS];
    for (int round = 0; round < 3; round++) begin
      int grant         = round < 2 ? 16 << round : GRANT_MAX;
      int errors_before = errors;

      assert_switch_reset();
      for (int link = 0; link < LINKS; link++)
        partner_buffer[link] = grant;
      release_switch_reset(0);
      wait_link_credits("partner grants");
      if (grant == GRANT_MAX) begin
        int waited = 0;
        while (waited < GRANT_MAX + GRANT_WAIT && (link_switch_credits[0] != grant ||
               link_switch_credits[1] != grant || link_switch_credits[2] != grant ||
               link_switch_credits[3] != grant)) begin
          wait_ticks(1);
          waited++;
        end
        for (int link = 0; link < LINKS; link++)
          if (link_switch_credits[link] != grant)
            fail($sformatf("partner grants: link %0d partner granted %0d of %0d credits",
                           link, link_switch_credits[link], grant));
        grant_spent();
      end

      for (int link = 0; link < LINKS; link++) begin
        start[link] = link_flits_received[link];
        issue(link, 1'b0, (2 * link + round) % VAULTS, make_addr(link, link_column(link, 0), row_base()));
      end
      fork
        grant_response(0, start[0], grant);
        grant_response(1, start[1], grant);
        grant_response(2, start[2], grant);
        grant_response(3, start[3], grant);
      join
      drain("partner grants", GRANT_WAIT);
      $display("partner grants: %0d credits, %0d errors", grant, errors - errors_before);
    end

    assert_switch_reset();
    for (int link = 0; link < LINKS; link++)
      partner_buffer[link] = PARTNER_BUFFER;
    release_switch_reset(0);
    wait_link_credits("after partner grants");
  endtask

  task automatic test_limits();
    credits_at_zero();
    full_queues();
    write_slots();
    starvation(2, 1, 0, 1);
    starvation(0, 1, 1, 2);
    starvation(8, 1, 2, 3);
    starvation(3, 6, 3, 4);
    for (int bank = 0; bank < 8; bank++)
      starvation(255, bank, 4 + bank, 1 + bank % 4);
    partner_grants();
  endtask

  // ==========================================================================
  // Picker choices
  // ==========================================================================
  localparam int STARVE_LOW  = 2;

  // Write offsets of the arrival sweep, in link cycles after the read's ACT. With tRAS
  // at 31, the miss's PRE can first be chosen near the middle of the range. Each
  // vault meets every offset once, in as many rounds.
  localparam int RACE_ROUNDS = 12;
  localparam int RACE_FIRST  = 44;

  longint hold_released [VAULTS];
  int     misses_checked = 0;
  int     forced_checked = 0;

  function automatic int find_command(int vault, int from, logic [1:0] op, int bank, int row, int column);
    for (int index = from; index < command_log[vault].size(); index++) begin
      command_t command = command_log[vault][index];
      if (command.op == op && command.bank == bank && (row < 0 || command.row == row) &&
          (column < 0 || command.column == column))
        return index;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------ row misses beside waiting hits
  // Held read data fills the read-return queue, so row hits of one bank wait in their
  // entries. Misses in the three banks whose numbers differ from it in one bit must still
  // get their PRE and ACT while the hits wait, because a bank is held open only by row hits
  // of its own. The misses come after the hits, or ahead of them with a long tRP, so that
  // the hits arrive while the ACTs wait. Over both orders every entry holds a waiting hit.
  task automatic held_hits_round(int vault, int hit_bank, bit misses_first, int row);
    int link = vault % LINKS;
    int hits = vsw_pkg::NUM_ENTRIES - 3;

    // open the miss banks on another row, then fill the read-return queue
    rd_hold[vault] = 1'b1;
    for (int flip = 0; flip < 3; flip++)
      issue(link, 1'b0, vault, make_addr(hit_bank ^ (1 << flip), 30, row + 1));
    for (int index = 0; index < 5; index++)
      issue(link, 1'b0, vault, make_addr(hit_bank, 24 + index, row));
    wait_ticks(130);

    if (misses_first)
      for (int flip = 0; flip < 3; flip++)
        issue(link, 1'b0, vault, make_addr(hit_bank ^ (1 << flip), 31, row + 2));
    for (int index = 0; index < hits; index++)
      issue(link, 1'b0, vault, make_addr(hit_bank, index, row));
    if (!misses_first)
      for (int flip = 0; flip < 3; flip++)
        issue(link, 1'b0, vault, make_addr(hit_bank ^ (1 << flip), 31, row + 2));
    wait_ticks(110);

    hold_released[vault] = monitor_ticks;
    rd_hold[vault] = 1'b0;
    rounds_running--;
  endtask

  task automatic held_hits();
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, timing_value(3, 15, 7, 2, 3));
    for (int round = 0; round < 16; round++) begin
      int row = row_base() + 100 + 3 * round;
      clear_measures();
      log_commands   = 1'b1;
      rounds_running = VAULTS;
      for (int vault = 0; vault < VAULTS; vault++) begin
        automatic int number = vault;
        fork
          held_hits_round(number, (number + round) % 8, round >= 8, row);
        join_none
      end
      while (rounds_running > 0)
        wait_ticks(1);
      drain("row misses beside waiting hits");
      log_commands = 1'b0;

      for (int vault = 0; vault < VAULTS; vault++) begin
        int hit_bank = (vault + round) % 8;
        for (int flip = 0; flip < 3; flip++) begin
          int bank = hit_bank ^ (1 << flip);
          int act  = find_command(vault, 0, OP_ACT, bank, row + 2, -1);
          misses_checked++;
          if (act < 0)
            fail($sformatf("held hits: vault %0d bank %0d row %0d was never opened", vault, bank, row + 2));
          else if (command_log[vault][act].cycle >= hold_released[vault])
            fail($sformatf("held hits: vault %0d bank %0d waited for the hits of bank %0d, opening %0d cycles late",
                           vault, bank, hit_bank, command_log[vault][act].cycle - hold_released[vault]));
        end
      end
    end
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, TIMING_RESET);
  endtask

  // ------------------------------------------------------------------ passes while dependent
  // A read that waits on an older write to its address earns no passes. Stuck write beats
  // keep every write in the queue while younger row hits of bank 5 pass it, until the
  // oldest write reaches the limit and holds the picker. When the write's WR has been
  // chosen, its read is not forced, so a bank 5 hit takes the next RD while bank 2 is busy.
  // The read takes entry "entry", with older writes in the entries below it. For entry 0
  // a read of bank 5 waits in entry 0 behind a RD that the vault does not take, until the
  // write has taken entry 1, and the write's last flit comes late so that its read
  // arrives after entry 0 is free again.
  task automatic blocked_passes_round(int vault, int entry, int row);
    int    link   = vault % LINKS;
    addr_t target = make_addr(2, 20, row);

    // bank 5 open, then the write queue full
    issue(link, 1'b0, vault, make_addr(5, 31, row));
    wait_ticks(30);
    wd_hold[vault] = 1'b1;
    for (int index = 0; index < 4; index++)
      issue(link, 1'b1, vault, make_addr(2, index, row));
    wait_ticks(50);

    // older entries and the write
    if (entry == 0) begin
      cmd_hold[vault] = 1'b1;
      issue(link, 1'b0, vault, make_addr(5, 29, row));
      wait_ticks(10);
      issue(link, 1'b0, vault, make_addr(5, 30, row));
      issue(link, 1'b1, vault, target, 0, 20);
      wait_ticks(8);
      cmd_hold[vault] = 1'b0;
    end else begin
      for (int index = 1; index < entry; index++)
        issue(link, 1'b1, vault, make_addr(2, 3 + index, row));
      issue(link, 1'b1, vault, target);
    end

    // its read, then younger hits
    issue(link, 1'b0, vault, target);
    for (int index = 0; index < STARVE_LOW + 2; index++)
      issue(link, 1'b0, vault, make_addr(5, index, row));
    wait_ticks(90);
    wd_hold[vault] = 1'b0;
    rounds_running--;
  endtask

  task automatic blocked_passes();
    for (int vault = 0; vault < VAULTS; vault++)
      ahb_write(reg_vault(vault, 'h04), STARVE_LOW);
    for (int entry = 0; entry < vsw_pkg::NUM_ENTRIES - 1; entry++) begin
      int row = row_base() + 150 + entry;
      clear_measures();
      log_commands = 1'b1;

      // The late flit of entry 0's write would hold up the other vault on its link, so
      // entry 0 runs one vault per link at a time.
      for (int group = 0; group < (entry == 0 ? 2 : 1); group++) begin
        int first = entry == 0 ? LINKS * group : 0;
        int count = entry == 0 ? LINKS : VAULTS;
        rounds_running = count;
        for (int vault = first; vault < first + count; vault++) begin
          automatic int number = vault;
          fork
            blocked_passes_round(number, entry, row);
          join_none
        end
        while (rounds_running > 0)
          wait_ticks(1);
      end
      drain("passes while dependent");
      log_commands = 1'b0;

      for (int vault = 0; vault < VAULTS; vault++) begin
        int write = find_command(vault, 0, OP_WR, 2, -1, 20);
        int read  = find_command(vault, write + 1, OP_RD, 2, -1, 20);
        int other = find_command(vault, write + 1, OP_RD, 5, -1, -1);
        forced_checked++;
        if (write < 0 || read < 0)
          fail($sformatf("passes while dependent: vault %0d did not send the write and its read", vault));
        else if (other < 0 || other > read)
          fail($sformatf("passes while dependent: vault %0d forced the read in entry %0d, which had no passes",
                         vault, entry));
      end
    end
    for (int vault = 0; vault < VAULTS; vault++)
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
  endtask

  // ------------------------------------------------------------------ rows while a write waits for beats
  // A write arrives with its data flits held at its link from beat held_from on. A read of
  // its address, a row hit and a row miss of the same bank come on another link 30 link
  // cycles later. The write must take no PRE or ACT before its last beat, so the bank's
  // first row command follows the hit's header, and the hit opens the row ahead of the
  // beats. In the second round the bank is open on the first round's miss row, and the
  // hit's PRE comes first. Neither the waiting write nor its dependent read holds the
  // bank, but the row hit does, so the miss's PRE must follow the hit's RD.
  int early_checked = 0;
  int held_checked  = 0;

  function automatic int core_cycles(realtime from, realtime to);
    return int'((to - from) / period_ns);
  endfunction

  task automatic early_row_round(int vault, int write_link, int other_link, int bank, int row, int held_from);
    hold_data[write_link] = 1'b1;
    issue(write_link, 1'b1, vault, make_addr(bank, 10, row), 0, 0, held_from);
    wait_ticks(30);

    // dependent read, row hit, row miss
    issue(other_link, 1'b0, vault, make_addr(bank, 10, row));
    issue(other_link, 1'b0, vault, make_addr(bank, 12, row));
    issue(other_link, 1'b0, vault, make_addr(bank, 11, row + 1));
    wait_ticks(40);

    hold_data[write_link] = 1'b0;
    rounds_running--;
  endtask

  function automatic realtime last_beat(int vault, addr_t addr);
    return u_scoreboard.data_time[u_scoreboard.key_of(vault, addr)];
  endfunction

  function automatic int first_row_command(int vault, int bank, int from);
    for (int index = from; index < command_log[vault].size(); index++)
      if (command_log[vault][index].bank == bank && command_log[vault][index].op inside {OP_ACT, OP_PRE})
        return index;
    return -1;
  endfunction

  function automatic void check_early_row(int vault, int bank, int row, bit reopened);
    string   what    = "rows while a write waits";
    int      first   = first_row_command(vault, bank, 0);
    int      opened  = find_command(vault, 0, OP_ACT, bank, row, -1);
    int      closed  = find_command(vault, 0, OP_PRE, bank, -1, -1);
    int      write   = find_command(vault, 0, OP_WR, bank, -1, 10);
    int      read    = find_command(vault, write + 1, OP_RD, bank, -1, 10);
    int      hit     = find_command(vault, 0, OP_RD, bank, -1, 12);
    int      miss    = find_command(vault, opened + 1, OP_PRE, bank, -1, -1);
    int      written = find_command(vault, miss + 1, OP_ACT, bank, row, -1);
    realtime beats   = last_beat(vault, make_addr(bank, 10, row));
    realtime arrived = u_scoreboard.header_time[u_scoreboard.key_of(vault, make_addr(bank, 12, row))];
    realtime at;

    early_checked++;
    if (opened < 0 || write < 0 || read < 0 || hit < 0 || miss < 0 || written < 0 || written > write) begin
      fail($sformatf("%s: vault %0d bank %0d did not send the write, its read, the hit and the miss", what, vault,
                     bank));
      return;
    end

    // The waiting write is the bank's only candidate until the hit arrives.
    at = command_log[vault][first].at;
    if (at < arrived)
      fail($sformatf("%s: vault %0d bank %0d sent %s for the waiting write %0d clk_core cycles before the hit arrived",
                     what, vault, bank, command_text(command_log[vault][first]), core_cycles(at, arrived)));
    at = command_log[vault][opened].at;
    if (at >= beats)
      fail($sformatf("%s: vault %0d bank %0d row %0d opened %0d clk_core cycles after the write's last beat",
                     what, vault, bank, row, core_cycles(beats, at)));
    if (reopened && (closed < 0 || closed > opened))
      fail($sformatf("%s: vault %0d bank %0d was not precharged for the hit ahead of the write's beats", what, vault,
                     bank));

    // write's own PRE and ACT
    for (int index = miss + 1; index <= written; index++) begin
      command_t command = command_log[vault][index];
      if (command.bank != bank || !(command.op inside {OP_ACT, OP_PRE}))
        continue;
      if (command.op == OP_ACT && command.row == row + 1)
        continue;
      if (command.at <= beats)
        fail($sformatf("%s: vault %0d bank %0d sent %s for the write %0d clk_core cycles before its last beat",
                       what, vault, bank, command_text(command), core_cycles(command.at, beats)));
    end
    at = command_log[vault][write].at;
    if (at <= beats)
      fail($sformatf("%s: vault %0d WR %0d clk_core cycles before the write's last beat reached the pin", what, vault,
                     core_cycles(at, beats)));
    if (miss < hit)
      fail($sformatf("%s: vault %0d bank %0d precharged while a row hit on its open row waited", what, vault, bank));
  endfunction

  task automatic early_rows();
    for (int round = 0; round < 2; round++) begin
      int row = row_base() + 200 + 2 * round;

      // one write held per link, so two vaults at a time
      for (int group = 0; group < VAULTS / 2; group++) begin
        clear_measures();
        log_commands   = 1'b1;
        rounds_running = 2;
        for (int vault = 2 * group; vault < 2 * group + 2; vault++) begin
          automatic int number = vault;
          fork
            early_row_round(number, number % 2, 2 + number % 2, (number + 3) % 8, row, (number + 2 * round) % 4);
          join_none
        end
        while (rounds_running > 0)
          wait_ticks(1);
        drain("rows while a write waits for beats");
        log_commands = 1'b0;

        for (int vault = 2 * group; vault < 2 * group + 2; vault++)
          check_early_row(vault, (vault + 3) % 8, row, round == 1);
      end
    end
  endtask

  // ------------------------------------------------------------------ precharge against a waiting write
  // A row miss waits on tRAS behind the row of an earlier read, and a write to that row
  // then arrives with its data flits held. Younger row hits of another bank pass the
  // miss, which is forced after two passes under a limit of two and never under 255. A
  // write still waiting for its beats holds no bank, so under either limit the miss's
  // PRE must go out while the write still waits.
  task automatic held_row_round(int vault, int write_link, int other_link, int bank, int row);
    // both rows open, then the miss
    issue(other_link, 1'b0, vault, make_addr(bank ^ 4, 20, row));
    issue(other_link, 1'b0, vault, make_addr(bank, 20, row));
    wait_ticks(20);
    issue(other_link, 1'b0, vault, make_addr(bank, 21, row + 1));
    wait_ticks(4);

    // held write, then younger hits
    hold_data[write_link] = 1'b1;
    issue(write_link, 1'b1, vault, make_addr(bank, 22, row), 0, 0, 0);
    wait_ticks(4);
    for (int index = 0; index < STARVE_LOW + 1; index++)
      issue(other_link, 1'b0, vault, make_addr(bank ^ 4, index, row));
    wait_ticks(100);

    hold_data[write_link] = 1'b0;
    rounds_running--;
  endtask

  function automatic void check_held_row(int vault, int bank, int row, int limit);
    int      opened = find_command(vault, 0, OP_ACT, bank, row, -1);
    int      write  = find_command(vault, 0, OP_WR, bank, -1, 22);
    int      closed = find_command(vault, opened + 1, OP_PRE, bank, -1, -1);
    realtime beats  = last_beat(vault, make_addr(bank, 22, row));

    held_checked++;
    if (opened < 0 || write < 0 || closed < 0) begin
      fail($sformatf("held rows: vault %0d bank %0d did not open the row, precharge it and send the write",
                     vault, bank));
      return;
    end
    if (closed > write || command_log[vault][closed].at >= beats)
      fail($sformatf("held rows: vault %0d bank %0d kept its row for a write without beats under a limit of %0d",
                     vault, bank, limit));
  endfunction

  task automatic held_rows();
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, timing_value(3, 3, 31, 2, 3));
    for (int forced = 0; forced < 2; forced++) begin
      int row   = row_base() + 210 + 2 * forced;
      int limit = forced ? STARVE_LOW : 255;
      for (int vault = 0; vault < VAULTS; vault++)
        ahb_write(reg_vault(vault, 'h04), limit);

      for (int group = 0; group < VAULTS / 2; group++) begin
        clear_measures();
        log_commands   = 1'b1;
        rounds_running = 2;
        for (int vault = 2 * group; vault < 2 * group + 2; vault++) begin
          automatic int number = vault;
          fork
            held_row_round(number, number % 2, 2 + number % 2, (number + 5) % 8, row);
          join_none
        end
        while (rounds_running > 0)
          wait_ticks(1);
        drain("precharge against a waiting write");
        log_commands = 1'b0;

        for (int vault = 2 * group; vault < 2 * group + 2; vault++)
          check_held_row(vault, (vault + 5) % 8, row, limit);
      end
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
      program_timing(vault, TIMING_RESET);
    end
  endtask

  // ------------------------------------------------------------------ arrival beside a precharge
  // A row miss waits on tRAS behind the row of an earlier read, and a write to that row
  // arrives near the cycle in which the miss's PRE can first be chosen. Its header
  // leaves a set number of link cycles after the read's ACT, a different number in each
  // vault and round, with the partition's bus otherwise idle, and its data follows at
  // once. A write holds its bank from the edge that stores its last beat, and a WR can
  // be chosen from that edge on. The writes that go first therefore give the shortest
  // delay from a last data flit at the pin to a command at the port, and a write whose
  // last data flit reached the pin at least that long before the PRE transferred held
  // the bank when the PRE was chosen, so it must have its WR first.
  typedef struct {
    int vault;
    int bank;
    int gap;
    bit ahead;
  } race_t;

  race_t race_results [$];
  int    data_delays  [$];

  task automatic race_round(int vault, int link, int bank, int row, int offset);
    wait_ticks(link % 2);
    @(negedge clk_core);
    issue(link, 1'b0, vault, make_addr(bank, 20, row));

    // the write's offset counts from the ACT at the port
    do begin
      wait_ticks(1);
      @(negedge clk_core);
    end while (find_command(vault, 0, OP_ACT, bank, row, -1) < 0);
    issue(link, 1'b0, vault, make_addr(bank, 21, row + 1));

    wait_ticks(offset);
    @(negedge clk_core);
    issue(link, 1'b1, vault, make_addr(bank, 22, row));
    rounds_running--;
  endtask

  function automatic void check_race(int vault, int bank, int row);
    realtime beats  = last_beat(vault, make_addr(bank, 22, row));
    int      opened = find_command(vault, 0, OP_ACT, bank, row, -1);
    int      write  = find_command(vault, 0, OP_WR, bank, -1, 22);
    int      closed = find_command(vault, opened + 1, OP_PRE, bank, -1, -1);

    if (opened < 0 || write < 0 || closed < 0) begin
      fail($sformatf("arrival: vault %0d bank %0d did not open the row, precharge it and send the write", vault,
                     bank));
      return;
    end
    if (write < closed)
      data_delays.push_back(core_cycles(beats, command_log[vault][write].at));
    race_results.push_back('{vault: vault, bank: bank, gap: core_cycles(beats, command_log[vault][closed].at),
                             ahead: write < closed});
  endfunction

  task automatic arrival_sweep();
    int shortest = 1000;
    int served   = 0;
    int closest  = 1000;

    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, timing_value(3, 3, 31, 2, 3));
    // The sweep runs over each partition's vault A, then over its vault B,
    // and each vault meets every offset. With vault A alone and three
    // offsets a vault, a mutant that held the wrong bank for an arrival in
    // u_vp0's vault B survived (run T16's sign-off run, survivor 27).
    for (int side = 0; side < 2; side++)
      for (int round = 0; round < RACE_ROUNDS; round++) begin
        int row  = row_base() + 220 + 2 * round;
        int bank = round % 8;
        clear_measures();
        log_commands   = 1'b1;
        rounds_running = 4;

        // one vault in each partition
        for (int index = 0; index < 4; index++) begin
          automatic int number = index;
          automatic int vault  = 2 * index + side;
          fork
            race_round(vault, number, bank, row, RACE_FIRST + (round + 3 * number) % RACE_ROUNDS);
          join_none
        end
        while (rounds_running > 0)
          wait_ticks(1);
        drain("arrival beside a precharge");
        log_commands = 1'b0;

        for (int index = 0; index < 4; index++)
          check_race(2 * index + side, bank, row);
      end

    foreach (data_delays[index])
      if (data_delays[index] < shortest)
        shortest = data_delays[index];
    foreach (race_results[index]) begin
      race_t race = race_results[index];
      if (race.ahead)
        served++;
      else if (shortest - race.gap < closest)
        closest = shortest - race.gap;
      if (!race.ahead && race.gap >= shortest)
        fail($sformatf("arrival: vault %0d bank %0d precharged %0d cycles after the data of a write to its open row",
                       race.vault, race.bank, race.gap));
    end
    $display("arrival: %0d of %0d writes served before the PRE, shortest data-to-port delay %0d clk_core cycles",
             served, race_results.size(), shortest);
    $display("arrival: nearest PRE ahead of a write came %0d clk_core cycles short of that delay", closest);
    if (served == 0 || served == race_results.size())
      fail("arrival: every write fell on one side of the PRE, so the sweep missed its choice");
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, TIMING_RESET);
  endtask

  // ------------------------------------------------------------------ arrival in every entry
  // A write holds its bank from the edge that stores its last beat, and the hold
  // is built entry by entry, so every vault races the data of a write in each
  // entry against the first choice of a row miss's PRE, on each bank. Reads stuck
  // behind a full read-return queue fill the entries below. An opening write
  // takes the next entry and waits out a long tRCD, so the miss lands above it
  // and the racing write inherits the opener's entry. The top entry is reached
  // by sending the miss once the opener has left. The fillers hold their own
  // bank open, so that bank is raced with the fillers moved to another one.
  localparam int ENTRY_RAS     = 15;
  localparam int ENTRY_RCD     = 8;
  localparam int ENTRY_PROBES  = 12;
  localparam int ENTRY_FIRST   = 16;
  localparam int ENTRY_FILLED  = 8;

  int entry_offset;
  int entry_rounds;
  int entry_races;

  function automatic int last_tag(int link);
    return (next_tag[link] + TAGS - 1) % TAGS;
  endfunction

  // miss_late sends the miss after the opener's WR, so that the racing write takes
  // the entry above the opener's. The steps stay in one process, because a fork
  // in here made the four concurrent races share this task's variables.
  task automatic entry_race(int vault, int bank, int row, int offset, bit miss_late);
    int link   = vault / 2;
    int waited = 0;
    int tags [3];

    @(negedge clk_core);
    issue(link, 1'b1, vault, make_addr(bank, 20, row));
    tags[0] = last_tag(link);
    do begin
      wait_ticks(1);
      @(negedge clk_core);
    end while (find_command(vault, 0, OP_ACT, bank, row, -1) < 0);

    // the write's offset counts from the ACT at the port
    while (miss_late && find_command(vault, 0, OP_WR, bank, -1, 20) < 0) begin
      wait_ticks(1);
      @(negedge clk_core);
      waited++;
    end
    issue(link, 1'b1, vault, make_addr(bank, 21, row + 1));
    tags[1] = last_tag(link);
    wait_ticks(offset - waited);
    @(negedge clk_core);
    issue(link, 1'b1, vault, make_addr(bank, 22, row));
    tags[2] = last_tag(link);

    foreach (tags[index])
      while (tag_busy[link][tags[index]])
        wait_ticks(1);
    rounds_running--;
  endtask

  // Eight reads with their data held fill the read-return queue.
  task automatic fill_read_return(int vault, int bank, int row);
    int link   = vault / 2;
    int waited = 0;

    rd_budget[vault] = vault_rd_returned[vault];
    rd_hold[vault]   = 1'b1;
    for (int index = 0; index < ENTRY_FILLED; index++)
      issue(link, 1'b0, vault, make_addr(bank, index, row));
    while (waited < 400) begin
      int reads = 0;
      foreach (command_log[vault][index])
        if (command_log[vault][index].op == OP_RD && command_log[vault][index].bank == bank)
          reads++;
      if (reads >= ENTRY_FILLED)
        break;
      wait_ticks(1);
      waited++;
    end
  endtask

  // The fillers take the lowest entries behind a full read-return queue.
  task automatic entry_fill(int vault, int bank, int row, int fillers);
    int link = vault / 2;

    fill_read_return(vault, bank, row);
    for (int index = 0; index < fillers; index++)
      issue(link, 1'b0, vault, make_addr(bank, ENTRY_FILLED + index, row));
    wait_ticks(fillers + 20);
    rounds_running--;
  endtask

  task automatic entry_round(int side, int bank, int offset, bit miss_late);
    int row = row_base() + 500 + 2 * entry_rounds;
    entry_rounds++;
    clear_measures();
    log_commands   = 1'b1;
    rounds_running = 4;
    for (int index = 0; index < 4; index++) begin
      automatic int vault = 2 * index + side;
      fork
        entry_race(vault, bank, row, offset, miss_late);
      join_none
    end
    while (rounds_running > 0)
      wait_ticks(1);
    log_commands = 1'b0;
    for (int index = 0; index < 4; index++)
      check_race(2 * index + side, bank, row);
  endtask

  // The last offset at which the write still goes first stores its last beat in the
  // cycle before the PRE's first choice.
  task automatic entry_aim();
    entry_offset = -1;
    for (int offset = ENTRY_FIRST; offset < ENTRY_FIRST + ENTRY_PROBES; offset++) begin
      int served = 0;
      entry_round(0, 0, offset, 1'b0);
      for (int index = race_results.size() - 4; index < race_results.size(); index++)
        served += race_results[index].ahead;
      if (served == 4)
        entry_offset = offset;
      else if (served == 0 && entry_offset >= 0)
        break;
    end
    drain("aiming the entry races");
    if (entry_offset < 0)
      fail("arrival in every entry: no offset put the write ahead of the PRE");
  endtask

  task automatic arrival_entries();
    int shortest = 1000;
    int levels   = vsw_pkg::NUM_ENTRIES - 1;
    int fills    = 0;

    // The racing writes pass the fillers on every round, so STARVE is at its top
    // value to keep a filler, which cannot issue, from being forced.
    for (int vault = 0; vault < VAULTS; vault++) begin
      program_timing(vault, timing_value(ENTRY_RCD, 3, ENTRY_RAS, 2, 3));
      ahb_write(reg_vault(vault, 'h04), 255);
    end
    entry_aim();
    foreach (data_delays[index])
      if (data_delays[index] < shortest)
        shortest = data_delays[index];

    for (int side = 0; side < 2; side++)
      for (int level = 0; level < levels; level++)
        for (int part = 0; part < (level == 0 ? 1 : 2); part++) begin
          int filler_bank = part == 0 ? 7 : 3;

          // fillers in the entries below the race
          if (level > 0) begin
            int row = row_base() + 400 + 2 * fills;
            fills++;
            clear_measures();
            log_commands   = 1'b1;
            rounds_running = 4;
            for (int index = 0; index < 4; index++) begin
              automatic int vault = 2 * index + side;
              fork
                entry_fill(vault, filler_bank, row, level);
              join_none
            end
            while (rounds_running > 0)
              wait_ticks(1);
          end

          for (int bank = 0; bank < 8; bank++) begin
            if (level > 0 && (part == 0) == (bank == 7))
              continue;
            for (int late = 0; late < (level == levels - 1 ? 2 : 1); late++) begin
              entry_round(side, bank, entry_offset, late);
              for (int index = race_results.size() - 4; index < race_results.size(); index++) begin
                race_t race  = race_results[index];
                string where = $sformatf("arrival in entry %0d: vault %0d bank %0d", level + late, race.vault, race.bank);
                entry_races++;
                if (race.ahead)
                  continue;
                if (race.gap >= shortest)
                  fail($sformatf("%s precharged %0d cycles after the data of a write to its open row", where,
                                 race.gap));
                else
                  fail($sformatf("%s: the write came %0d cycles after the PRE's first choice", where,
                                 shortest - race.gap));
              end
            end
          end

          for (int vault = side; vault < VAULTS; vault += 2)
            rd_hold[vault] = 1'b0;
          drain("arrival in every entry");
        end

    $display("arrival in every entry: %0d races at %0d link cycles after the opener's ACT", entry_races,
             entry_offset);
    for (int vault = 0; vault < VAULTS; vault++) begin
      program_timing(vault, TIMING_RESET);
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
    end
  endtask

  // ------------------------------------------------------------------ read arrival in every entry
  // A ready read holds its bank from the edge that writes its entry, and that hold
  // is built entry by entry as well. Behind a full read-return queue a read row hit
  // cannot take its RD, so only the hold keeps back the PRE of a row miss. Every
  // vault races such a read in each entry, on each bank, in the frame of the entry
  // races: fillers below, an opening write whose entry the read takes over, and a
  // missing write. The fillers are reads too, older than the racing read, so they
  // would take any room in the queue first. After each race the data of exactly as
  // many reads is let go as there are fillers and racing reads, which leaves the
  // queue full and the entries empty, and the next round sends its fillers again.
  //
  // A write that arrives without its beats holds nothing, even in the cycle its
  // entry is written. Raced in the same frame, its data comes long after the race,
  // and the PRE must go out as early as in the rounds that the racing read lost.
  localparam int FULL_PROBES = 16;
  localparam int FULL_HOLD   = 24;
  localparam int FULL_LEAD   = 60;

  race_t full_results [$];
  int    full_delays  [$];
  int    full_offset;
  int    full_rounds;
  int    full_filler_bank;
  int    full_filler_row;
  int    pre_spacing;

  // Lets the data of that many more reads go while the vault's read data is held.
  function automatic void return_reads(int vault, int reads);
    if (rd_budget[vault] < vault_rd_returned[vault])
      rd_budget[vault] = vault_rd_returned[vault];
    rd_budget[vault] += 4 * reads;
  endfunction

  function automatic int first_on_bank(int vault, int bank);
    foreach (command_log[vault][index])
      if (command_log[vault][index].bank == bank)
        return index;
    return -1;
  endfunction

  function automatic int reads_on_bank(int vault, int bank);
    int count = 0;
    foreach (command_log[vault][index])
      if (command_log[vault][index].op == OP_RD && command_log[vault][index].bank == bank)
        count++;
    return count;
  endfunction

  task automatic full_race(int vault, int bank, int row, int fillers, int offset, bit miss_late, bit write);
    int link   = vault / 2;
    int waited = 0;
    int tags [3];

    for (int index = 0; index < fillers; index++)
      issue(link, 1'b0, vault, make_addr(full_filler_bank, ENTRY_FILLED + index, full_filler_row));
    wait_ticks(fillers + 20);

    // opener, then the miss once the row is open
    @(negedge clk_core);
    issue(link, 1'b1, vault, make_addr(bank, 20, row));
    tags[0] = last_tag(link);
    do begin
      wait_ticks(1);
      @(negedge clk_core);
    end while (find_command(vault, 0, OP_ACT, bank, row, -1) < 0);
    while (miss_late && find_command(vault, 0, OP_WR, bank, -1, 20) < 0) begin
      wait_ticks(1);
      @(negedge clk_core);
      waited++;
    end
    issue(link, 1'b1, vault, make_addr(bank, 21, row + 1));
    tags[1] = last_tag(link);

    // racing request, then the data of the fillers and a racing read
    wait_ticks(offset - waited);
    @(negedge clk_core);
    issue(link, write, vault, make_addr(bank, 22, row), 0, 0, 4, write ? FULL_LEAD : 0);
    tags[2] = write ? last_tag(link) : tags[1];
    wait_ticks(FULL_HOLD);
    return_reads(vault, fillers + !write);
    while (tag_busy[link][tags[0]] || tag_busy[link][tags[1]] || tag_busy[link][tags[2]] ||
           (!write && find_command(vault, 0, OP_RD, bank, -1, 22) < 0) ||
           reads_on_bank(vault, full_filler_bank) < fillers)
      wait_ticks(1);
    rounds_running--;
  endtask

  // A racing read is ahead when its RD precedes the PRE. For a racing write the gap
  // is the PRE's distance from the ACT in clk_vault cycles.
  function automatic void check_full_race(int vault, int bank, int row, bit write);
    realtime opener = u_scoreboard.header_time[u_scoreboard.key_of(vault, make_addr(bank, 20, row))];
    realtime header = u_scoreboard.header_time[u_scoreboard.key_of(vault, make_addr(bank, 22, row))];
    int      first  = first_on_bank(vault, bank);
    int      opened = find_command(vault, 0, OP_ACT, bank, row, -1);
    int      racer  = find_command(vault, 0, write ? OP_WR : OP_RD, bank, -1, 22);
    int      closed = find_command(vault, opened + 1, OP_PRE, bank, -1, -1);
    int      spacing;

    if (first < 0 || opened < 0 || racer < 0 || closed < 0) begin
      fail($sformatf("full queue: vault %0d bank %0d did not open the row, precharge it and send the %s", vault, bank,
                     write ? "write" : "read"));
      return;
    end
    spacing = int'(command_log[vault][closed].cycle - command_log[vault][opened].cycle);
    if (!write)
      full_delays.push_back(core_cycles(opener, command_log[vault][first].at));
    if (!write && closed < racer && spacing < pre_spacing)
      pre_spacing = spacing;
    full_results.push_back('{vault: vault, bank: bank,
                             gap: write ? spacing : core_cycles(header, command_log[vault][closed].at),
                             ahead: racer < closed});
  endfunction

  task automatic full_round(int side, int bank, int fillers, int offset, bit miss_late, bit write);
    int row = row_base() + 1200 + 2 * full_rounds;
    full_rounds++;
    clear_measures();
    log_commands   = 1'b1;
    rounds_running = 4;
    for (int index = 0; index < 4; index++) begin
      automatic int vault = 2 * index + side;
      fork
        full_race(vault, bank, row, fillers, offset, miss_late, write);
      join_none
    end
    while (rounds_running > 0)
      wait_ticks(1);
    log_commands = 1'b0;
    for (int index = 0; index < 4; index++)
      check_full_race(2 * index + side, bank, row, write);
  endtask

  // The read-return queue of each vault on one side is filled with reads of the
  // filler bank, and stays full until full_part_end.
  task automatic full_part_start(int side, int filler_bank);
    full_filler_bank = filler_bank;
    full_filler_row  = row_base() + 1100 + full_rounds;
    clear_measures();
    log_commands   = 1'b1;
    rounds_running = 4;
    for (int index = 0; index < 4; index++) begin
      automatic int vault = 2 * index + side;
      fork
        begin
          fill_read_return(vault, full_filler_bank, full_filler_row);
          rounds_running--;
        end
      join_none
    end
    while (rounds_running > 0)
      wait_ticks(1);
    log_commands = 1'b0;
  endtask

  task automatic full_part_end(int side);
    for (int vault = side; vault < VAULTS; vault += 2)
      rd_hold[vault] = 1'b0;
    drain("arrival behind a full read-return queue");
  endtask

  // Aims on bank 0 of each partition's vault A. The last offset at which any read goes
  // first is taken, so that a fault in one vault cannot move the aim. The rounds that
  // the reads lost give the PRE's earliest distance from the ACT.
  task automatic full_aim();
    for (int vault = 0; vault < VAULTS; vault++) begin
      program_timing(vault, timing_value(ENTRY_RCD, 3, ENTRY_RAS, 2, 3));
      ahb_write(reg_vault(vault, 'h04), 255);
    end
    full_offset = -1;
    pre_spacing = 1000;
    full_part_start(0, 7);
    for (int offset = ENTRY_FIRST; offset < ENTRY_FIRST + FULL_PROBES; offset++) begin
      int served = 0;
      full_round(0, 0, 0, offset, 1'b0, 1'b0);
      for (int index = full_results.size() - 4; index < full_results.size(); index++)
        served += full_results[index].ahead;
      if (served > 0)
        full_offset = offset;
      else if (full_offset >= 0)
        break;
    end
    full_part_end(0);
    if (full_offset < 0 || pre_spacing == 1000)
      fail("full queue: the offsets did not cross the PRE's first choice");
  endtask

  // Every entry and bank of each vault, with a racing read or a racing write.
  task automatic full_sweep(bit write);
    int shortest = 1000;
    int levels   = vsw_pkg::NUM_ENTRIES - 1;
    int races    = 0;
    string what  = write ? "write arrival without beats" : "read arrival";

    full_aim();
    foreach (full_delays[index])
      if (full_delays[index] < shortest)
        shortest = full_delays[index];

    for (int side = 0; side < 2 && full_offset >= 0; side++)
      for (int level = 0; level < levels; level++)
        for (int part = 0; part < (level == 0 ? 1 : 2); part++) begin
          full_part_start(side, part == 0 ? 7 : 3);
          for (int bank = 0; bank < 8; bank++) begin
            if (level > 0 && (part == 0) == (bank == 7))
              continue;
            for (int late = 0; late < (level == levels - 1 ? 2 : 1); late++) begin
              full_round(side, bank, level, full_offset, late, write);
              for (int index = full_results.size() - 4; index < full_results.size(); index++) begin
                race_t race  = full_results[index];
                string where = $sformatf("%s in entry %0d: vault %0d bank %0d", what, level + late, race.vault,
                                         race.bank);
                races++;
                if (write && race.gap != pre_spacing)
                  fail($sformatf("%s: PRE %0d clk_vault cycles after the ACT, %0d without the write", where,
                                 race.gap, pre_spacing));
                else if (!write && !race.ahead && race.gap >= shortest)
                  fail($sformatf("%s precharged %0d cycles after the header of a read to its open row", where,
                                 race.gap));
                else if (!write && !race.ahead)
                  fail($sformatf("%s: the read came %0d cycles after the PRE's first choice", where,
                                 shortest - race.gap));
              end
            end
          end
          full_part_end(side);
        end

    $display("%s in every entry: %0d races at %0d link cycles after the opener's ACT, PRE %0d clk_vault cycles after it",
             what, races, full_offset, pre_spacing);
    for (int vault = 0; vault < VAULTS; vault++) begin
      program_timing(vault, TIMING_RESET);
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
    end
  endtask

  // ------------------------------------------------------------------ write data held for an answer
  // A partner may hold a write's data flits until one of its own reads is answered, as a
  // read-modify-write engine does. A write still waiting for its beats neither holds its
  // bank open nor is forced, so the read must get its commands and its answer while the
  // data waits. The data is let go after ANSWER_WAIT link cycles in any case, so that a
  // switch waiting for it does not stop the run.
  localparam int ANSWER_WAIT = 500;

  int data_held_checked = 0;

  task automatic release_after_answer(string what, int vault, int write_link, int read_link, int read_tag,
                                      output bit answered);
    wait_answer(read_link, read_tag, ANSWER_WAIT, answered);
    if (!answered)
      fail($sformatf("%s: vault %0d did not answer a read in %0d link cycles while a write's data waited for it",
                     what, vault, ANSWER_WAIT));
    hold_data[write_link] = 1'b0;
  endtask

  // The bank is open on row and idle. The read R misses it, and the write W that follows
  // R on the same link hits it.
  task automatic data_after_miss(int vault, int bank, int row, output bit answered);
    int link = vault % LINKS;
    int read_tag;

    // bank open on row, nothing queued
    issue(link, 1'b0, vault, make_addr(bank, 0, row));
    wait_answer(link, last_tag(link), ANSWER_WAIT, answered);
    wait_ticks(4);

    // R, then W with its data held until R is answered
    clear_measures();
    log_commands    = 1'b1;
    hold_data[link] = 1'b1;
    issue(link, 1'b0, vault, make_addr(bank, 1, row + 1));
    read_tag = last_tag(link);
    issue(link, 1'b1, vault, make_addr(bank, 2, row), 0, 0, 0);
    release_after_answer("data after a row miss", vault, link, link, read_tag, answered);
    drain("data after a row miss");
    log_commands = 1'b0;
  endtask

  function automatic void check_data_after_miss(int vault, int bank, int row);
    int closed = find_command(vault, 0, OP_PRE, bank, -1, -1);
    int opened = find_command(vault, closed + 1, OP_ACT, bank, row + 1, -1);
    int read   = find_command(vault, opened + 1, OP_RD, bank, -1, 1);
    int write  = find_command(vault, 0, OP_WR, bank, -1, 2);

    if (closed < 0 || opened < 0 || read < 0 || write < 0)
      fail($sformatf("data after a row miss: vault %0d bank %0d did not send PRE, ACT and RD for the read and WR for the write",
                     vault, bank));
    else if (write < read)
      fail($sformatf("data after a row miss: vault %0d bank %0d sent the write's WR ahead of the read's RD", vault,
                     bank));
  endfunction

  // Under a limit of 0 the write W is the oldest entry with no passes, and the read R
  // from another link comes eight clk_core cycles after W's header.
  task automatic data_under_zero_limit(int vault, int bank, int row);
    int write_link = vault % LINKS;
    int read_link  = (vault + 1) % LINKS;
    int sent       = link_flits_sent[write_link];
    int read       = -1;
    int write      = -1;
    bit answered;

    ahb_write(reg_vault(vault, 'h04), 0);
    clear_measures();
    log_commands = 1'b1;

    hold_data[write_link] = 1'b1;
    issue(write_link, 1'b1, vault, make_addr(bank, 3, row), 0, 0, 0);
    wait_taken(write_link, sent);
    repeat (8) @(posedge clk_core);
    issue(read_link, 1'b0, vault, make_addr(bank, 4, row + 1));
    release_after_answer("data under a limit of 0", vault, write_link, read_link, last_tag(read_link), answered);
    drain("data under a limit of 0");
    log_commands = 1'b0;

    read  = find_command(vault, 0, OP_RD, bank, -1, 4);
    write = find_command(vault, 0, OP_WR, bank, -1, 3);
    if (answered && (read < 0 || write < 0))
      fail($sformatf("data under a limit of 0: vault %0d bank %0d did not send the read and the write", vault, bank));
    else if (answered && write < read)
      fail($sformatf("data under a limit of 0: vault %0d bank %0d sent the write's WR ahead of the read's RD", vault,
                     bank));
    ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
  endtask

  task automatic data_held();
    for (int vault = 0; vault < VAULTS; vault++) begin
      int bank = (vault + 2) % 8;
      int row  = row_base() + 600 + 4 * vault;
      bit answered;
      data_after_miss(vault, bank, row, answered);
      if (answered)
        check_data_after_miss(vault, bank, row);
      data_under_zero_limit(vault, bank, row + 2);
      data_held_checked += 2;
    end
  endtask

  // With STARVE at its reset value, the write W to row r1 waits for its data, and the
  // read R to row r2 of the same bank comes from another link eight clk_core cycles
  // after W's header credit is returned. W must take no row command while it waits, or
  // it and R precharge and open the bank in turn for ever. The bank starts closed, open
  // on r1 or open on r2. Banks are closed only after a reset, so these rounds run first.
  localparam int BANK_CLOSED   = 0;
  localparam int BANK_ON_WRITE = 1;
  localparam int BANK_ON_READ  = 2;

  function automatic string command_text(command_t command);
    case (command.op)
      OP_ACT:  return $sformatf("ACT %0d", command.row);
      OP_PRE:  return "PRE";
      OP_RD:   return "RD";
      default: return "WR";
    endcase
  endfunction

  function automatic string bank_commands(int vault, int bank, int most);
    string text  = "";
    int    count = 0;
    foreach (command_log[vault][index]) begin
      if (command_log[vault][index].bank != bank)
        continue;
      if (count == most)
        return {text, ", ..."};
      if (count > 0)
        text = {text, ", "};
      text = {text, command_text(command_log[vault][index])};
      count++;
    end
    return text;
  endfunction

  task automatic data_at_reset_limit(int vault, int bank, int row, int state);
    string what       = "write data at the reset limit";
    int    open_row   = state == BANK_ON_WRITE ? row : row + 1;
    string start      = state == BANK_CLOSED ? "closed" : $sformatf("open on %0d", open_row);
    int    write_link = vault % LINKS;
    int    read_link  = (vault + 1) % LINKS;
    int    sent;
    int    write_tag;
    string expected;
    string seen;
    bit    answered;

    // bank state
    if (state != BANK_CLOSED) begin
      issue(read_link, 1'b0, vault, make_addr(bank, 0, open_row));
      wait_answer(read_link, last_tag(read_link), ANSWER_WAIT, answered);
      wait_ticks(4);
    end
    clear_measures();
    log_commands = 1'b1;

    // W with its data held, then R
    hold_data[write_link] = 1'b1;
    sent                  = link_flits_sent[write_link];
    issue(write_link, 1'b1, vault, make_addr(bank, 1, row), 0, 0, 0);
    write_tag = last_tag(write_link);
    wait_taken(write_link, sent);
    while (link_credits[write_link] < LINK_CREDITS)
      @(posedge clk_core);
    repeat (8) @(posedge clk_core);
    issue(read_link, 1'b0, vault, make_addr(bank, 2, row + 1));
    release_after_answer(what, vault, write_link, read_link, last_tag(read_link), answered);

    wait_answer(write_link, write_tag, ANSWER_WAIT, answered);
    if (!answered)
      fail($sformatf("%s: vault %0d did not acknowledge the write in %0d link cycles after its data was sent", what,
                     vault, ANSWER_WAIT));
    drain(what);
    log_commands = 1'b0;

    expected = $sformatf("RD, PRE, ACT %0d, WR", row);
    if (state != BANK_ON_READ)
      expected = {$sformatf("ACT %0d, ", row + 1), expected};
    if (state == BANK_ON_WRITE)
      expected = {"PRE, ", expected};
    seen = bank_commands(vault, bank, 8);
    if (seen != expected)
      fail($sformatf("%s: vault %0d bank %0d (%s) sent %s, expected %s", what, vault, bank, start, seen, expected));
    data_held_checked++;
  endtask

  task automatic data_held_at_reset_limit();
    for (int vault = 0; vault < VAULTS; vault++)
      for (int state = BANK_CLOSED; state <= BANK_ON_READ; state++)
        data_at_reset_limit(vault, (vault + 6) % 8, row_base() + 800 + 8 * vault + 2 * state, state);
  endtask

  // ------------------------------------------------------------------ oldest ready entry forced
  // Two writes X and O to one address wait for late data, O behind X, while row hits of
  // bank b pass the ready read E to another row of b. tRAS at 31 keeps E's PRE back while
  // the hits go. Under a limit of two E must not be passed a third time, because it is
  // then the oldest ready entry at the limit, although X is older and O has fewer passes.
  localparam int X_LEAD = 120;
  localparam int O_LEAD = 300;

  int oldest_checked = 0;
  int most_passes    = 0;

  task automatic oldest_ready_forced(int vault, int bank, int row);
    int    first_link  = vault % LINKS;
    int    second_link = (vault + 1) % LINKS;
    int    read_link   = (vault + 2) % LINKS;
    addr_t shared      = make_addr((bank + 3) % 8, 3, row + 3);
    int    sent;
    int    read;
    int    passes      = 0;
    bit    answered;

    program_timing(vault, timing_value(3, 3, 31, 2, 3));
    ahb_write(reg_vault(vault, 'h04), STARVE_LOW);

    // bank b open on row and idle
    issue(read_link, 1'b0, vault, make_addr(bank, 9, row));
    wait_answer(read_link, last_tag(read_link), ANSWER_WAIT, answered);
    wait_ticks(40);
    clear_measures();
    log_commands = 1'b1;

    // X, then O eight clk_core cycles after X's header
    sent = link_flits_sent[first_link];
    issue(first_link, 1'b1, vault, shared, 0, 0, 4, X_LEAD);
    wait_taken(first_link, sent);
    repeat (8) @(posedge clk_core);
    sent = link_flits_sent[second_link];
    issue(second_link, 1'b1, vault, shared, 0, 0, 4, O_LEAD);
    wait_taken(second_link, sent);
    repeat (8) @(posedge clk_core);

    // w0, E, then seven hits of w0's row
    issue(read_link, 1'b0, vault, make_addr(bank, 0, row + 1));
    issue(read_link, 1'b0, vault, make_addr(bank, 1, row + 2));
    for (int column = 2; column <= 8; column++)
      issue(read_link, 1'b0, vault, make_addr(bank, column, row + 1));
    drain("oldest ready entry forced");
    log_commands = 1'b0;

    read = find_command(vault, 0, OP_RD, bank, -1, 1);
    for (int index = 0; index < read; index++)
      if (command_log[vault][index].op == OP_RD && command_log[vault][index].bank == bank &&
          command_log[vault][index].column >= 2)
        passes++;
    oldest_checked++;
    if (passes > most_passes)
      most_passes = passes;
    if (read < 0)
      fail($sformatf("oldest ready entry forced: vault %0d did not send E's RD", vault));
    else if (passes > STARVE_LOW)
      fail($sformatf("oldest ready entry forced: vault %0d passed E with %0d younger RDs under a limit of %0d",
                     vault, passes, STARVE_LOW));

    ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
    program_timing(vault, TIMING_RESET);
  endtask

  task automatic test_picker();
    data_held_at_reset_limit();
    early_rows();
    held_hits();
    blocked_passes();
    held_rows();
    data_held();
    for (int vault = 0; vault < VAULTS; vault++)
      oldest_ready_forced(vault, (vault + 4) % 8, row_base() + 700 + 8 * vault);
    $display("oldest ready entry forced: at most %0d younger RDs passed E under a limit of %0d", most_passes,
             STARVE_LOW);
    full_sweep(1'b1);
    $display("picker: %0d misses beside waiting hits, %0d dependent reads after their writes", misses_checked,
             forced_checked);
    $display("picker: %0d writes without row commands while waiting for beats, %0d rows precharged beside waiting writes",
             early_checked, held_checked);
    $display("picker: %0d reads with a write's data held for their answer, %0d reads at the limit behind waiting writes",
             data_held_checked, oldest_checked);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  bit          side_done;
  bit          side_error;
  logic [31:0] side_data;
  int          probe_round = -1;
  longint      reset_edges;
  longint      release_edges;
  int          in_flight_errors;
  int          first_edges [$];

  task automatic random_setup(int write_pct, int rows, logic [7:0] vaults, int gap, int hot);
    random_write_pct = write_pct;
    random_rows      = rows;
    random_vaults    = vaults;
    random_gap       = gap;
    random_hot_pct   = hot;
  endtask

  // Address phases at the first six clk_fab edges after rst_n rises get ERROR, those from
  // the twelfth on are answered, and a write answered with ERROR has no effect.
  task automatic first_ahb_after_core_reset(int round);
    int          answered = 0;
    logic [31:0] stored   = 32'h0;
    for (int attempt = 0; attempt < 24 && answered < 2; attempt++) begin
      logic [31:0] value = 32'h5ca1_0000 + 32 * round + attempt;
      longint      sampled;
      bit          error;
      u_ahb.write_word(REG_SCRATCH, value, error);
      sampled = u_ahb.address_edge - release_edges;
      if (attempt == 0)
        first_edges.push_back(int'(sampled));
      if (error && sampled >= 12)
        fail($sformatf("after rst_n: a write sampled at clk_fab edge %0d got ERROR", sampled));
      if (!error && sampled <= 6)
        fail($sformatf("after rst_n: a write sampled at clk_fab edge %0d got OKAY", sampled));
      if (!error) begin
        stored = value;
        answered++;
      end
    end
    if (answered == 0)
      fail("after rst_n: no AHB write was answered with OKAY");
    ahb_expect(REG_SCRATCH, stored, "after rst_n");
    ahb_write(REG_SCRATCH, 32'h0);
    side_done = 1'b1;
  endtask

  task automatic ahb_during_core_reset();
    bit          error;
    logic [31:0] data;
    u_ahb.read_word(REG_ID, data, error);
    if (!error)
      fail("during rst_n: an AHB read got OKAY");
    u_ahb.write_word(REG_SCRATCH, 32'h1111_2222, error);
    if (!error)
      fail("during rst_n: an AHB write got OKAY");
  endtask

  // A transfer pending when rst_n falls ends by the sixth clk_fab edge after it. A read
  // answered OKAY carries its data, and a write to STARVE must not land after the reset.
  task automatic ahb_in_flight(bit write, int vault, int edges_before);
    bit          error;
    logic [31:0] data;
    side_done = 1'b0;
    fork
      begin
        if (write)
          u_ahb.write_word(reg_vault(vault, 'h04), 32'h40 + vault, error);
        else
          u_ahb.read_word(REG_ID, data, error);
        side_done = 1'b1;
      end
    join_none
    repeat (edges_before) @(posedge clk_fab);
    assert_switch_reset();
    while (!side_done)
      @(posedge clk_fab);
    if (u_ahb.end_edge > reset_edges + 6)
      fail($sformatf("rst_n: a pending %s ended at clk_fab edge %0d after the reset", write ? "write" : "read",
                     u_ahb.end_edge - reset_edges));
    if (!write && !error && data !== ID_VALUE)
      fail($sformatf("rst_n: a pending read of ID answered OKAY with %08h", data));
    in_flight_errors += error;
  endtask

  task automatic core_reset_round(int round, int partner_lead);

    // traffic, with both credit directions at zero in the first round
    set_stalls(20, 20, 30, 30, 30);
    random_setup(50, 4, 8'hff, 1, 10);
    start_generators(KIND_RANDOM);
    wait_ticks(150 + random_below(200));
    if (round == 0) begin
      hold_credits = '1;
      cmd_hold     = '1;
      wait_ticks(60);
    end
    ahb_write(reg_vault(round, 'h04), 32'h3);
    ahb_write(REG_SCRATCH, 32'h7777_0000 + round);

    // an AHB access in flight as the reset arrives, then more during it
    ahb_in_flight(round % 2, round + 4, 2 + random_below(4));
    repeat (20) @(posedge clk_fab);
    ahb_during_core_reset();
    wait_ticks(120);

    set_stalls(0, 0, 0, 0, 0);
    side_done   = 1'b0;
    probe_round = round;
    release_switch_reset(partner_lead);

    // a request queued for the first credit, then traffic after the restart
    for (int link = 0; link < LINKS; link++) begin
      issue(link, 1'b1, link * 2, make_addr(link, link_column(link, 0), row_base()));
      issue(link, 1'b0, link * 2, make_addr(link, link_column(link, 0), row_base()));
    end
    while (!side_done)
      wait_ticks(1);
    probe_round = -1;
    drain("after rst_n");
    check_quiet("after rst_n");
    check_reset_values_but_scratch("after rst_n");
    check_counters("after rst_n");

    // no credit lost: every link reaches full rate again
    saturate(KIND_WRITES, 100, 300);
    for (int link = 0; link < LINKS; link++)
      if (phase_in[link] < 100.0)
        fail($sformatf("after rst_n (partners %0d link cycles %s): link %0d reached %0.1f%% inbound", 
                       partner_lead < 0 ? -partner_lead : partner_lead, partner_lead < 0 ? "after" : "before",
                       link, phase_in[link]));
    drain("full rate after rst_n");
  endtask

  task automatic check_reset_values_but_scratch(string what);
    ahb_expect(REG_ID, ID_VALUE, what);
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_expect(reg_vault(vault, 'h00), TIMING_RESET, what);
      ahb_expect(reg_vault(vault, 'h04), {24'h0, STARVE_RESET}, what);
    end
  endtask

  // Short resets without traffic move the pending transfer across the reset's arrival.
  task automatic quick_reset(int round);
    ahb_in_flight(round % 2, round % VAULTS, round % 8);
    wait_ticks(12);
    side_done   = 1'b0;
    probe_round = round;
    release_switch_reset(0);
    while (!side_done)
      wait_ticks(1);
    probe_round = -1;
    ahb_expect(reg_vault(round % VAULTS, 'h04), {24'h0, STARVE_RESET}, "STARVE after a write cut by rst_n");
  endtask

  task automatic test_reset();
    core_reset_round(0, 8);
    core_reset_round(1, -8);
    core_reset_round(2, 0);
    for (int round = 3; round < 19; round++)
      quick_reset(round);
    $display("rst_n: %0d of %0d pending transfers ended with ERROR, first access after release at edge %0d to %0d",
             in_flight_errors, 19, first_edges.min()[0], first_edges.max()[0]);
    if (in_flight_errors == 0 || in_flight_errors == 19)
      fail("rst_n: pending transfers did not meet the reset both before and after their answer");
    wait_link_credits("after the short resets");
  endtask

  // ------------------------------------------------------------------ AHB reset alone
  logic [31:0] register_value [logic [31:0]];

  function automatic logic [31:0] random_timing();
    return {8'h0, 4'(3 + random_below(13)), 4'(2 + random_below(14)), 3'h0, 5'(7 + random_below(25)),
            4'(3 + random_below(13)), 4'(3 + random_below(13))};
  endfunction

  task automatic test_ahb_reset();
    int old_count = 0;
    int new_count = 0;

    register_value[REG_SCRATCH] = 32'h0;
    for (int vault = 4; vault < VAULTS; vault++) begin
      register_value[reg_vault(vault, 'h00)] = TIMING_RESET;
      register_value[reg_vault(vault, 'h04)] = {24'h0, STARVE_RESET};
    end

    set_stalls(10, 10, 20, 20, 20);
    random_setup(50, 4, 8'h0f, 1, 10);
    start_generators(KIND_RANDOM);

    for (int round = 0; round < 24; round++) begin
      logic [31:0] addr;
      logic [31:0] value;
      logic [31:0] data;
      int          vault = 4 + random_below(4);
      bit          error;
      real         offset;

      case (round % 3)
        0: begin addr = REG_SCRATCH;               value = next_random(random_state);  end
        1: begin addr = reg_vault(vault, 'h00);    value = random_timing();            end
        default: begin addr = reg_vault(vault, 'h04); value = random_below(256);       end
      endcase

      // reset near a clk_fab edge while the write is in flight
      side_done = 1'b0;
      fork
        begin
          u_ahb.write_word(addr, value, side_error);
          side_done = 1'b1;
        end
      join_none
      repeat (random_below(12)) @(posedge clk_fab);
      @(posedge clk_fab);
      offset = 0.1 * (random_below(7) - 3);
      if (offset < 0.0) begin
        #(fab_period_ns + offset);
      end else begin
        #(offset);
      end
      ahb_hresetn = 1'b0;
      while (!side_done)
        @(posedge clk_fab);
      repeat (3 + random_below(3)) @(posedge clk_fab);
      #(1.0);
      ahb_hresetn = 1'b1;

      // first access after the release, then the register under test
      if (round % 2 == 0) begin
        u_ahb.write_word(REG_SCRATCH, 32'hf00d_0000 + round, error);
        if (error)
          fail("after ahb_hresetn: the first write got ERROR");
        if (addr == REG_SCRATCH)
          register_value[addr] = 32'hf00d_0000 + round;
        else
          register_value[REG_SCRATCH] = 32'hf00d_0000 + round;
        ahb_expect(REG_SCRATCH, 32'hf00d_0000 + round, "first write after ahb_hresetn");
        if (addr == REG_SCRATCH)
          continue;
      end
      ahb_read(addr, data);
      if (data === register_value[addr]) begin
        old_count++;
      end else if (data === value) begin
        new_count++;
      end else begin
        fail($sformatf("after ahb_hresetn: register %03h reads %08h, neither old %08h nor new %08h", addr[11:0],
                       data, register_value[addr], value));
      end
      register_value[addr] = data;
      if (addr[5:0] == 6'h00 && addr != REG_SCRATCH)
        vault_timing[vault] = data;
    end
    stop_generators();
    $display("ahb reset: %0d registers kept the old value, %0d took the new one", old_count, new_count);

    for (int vault = 4; vault < VAULTS; vault++) begin
      program_timing(vault, TIMING_RESET);
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
    end
    drain("ahb reset");
  endtask

  // ------------------------------------------------------------------ AHB reset sweep
  localparam int SWEEP_IDLE = 8;

  real         sweep_offsets   [8] = '{0.2, 0.7, 1.2, 1.7, 2.3, 2.8, 3.3, 3.8};
  logic [31:0] sweep_registers [5];
  logic [31:0] sweep_value     [logic [31:0]];
  int          sweep_first_waits;

  function automatic logic [31:0] fresh_value(logic [31:0] addr);
    logic [31:0] value;
    do begin
      if (addr == REG_SCRATCH)
        value = next_random(random_state);
      else if (addr[5:0] == 6'h00)
        value = random_timing();
      else
        value = 1 + random_below(255);
    end while (value == sweep_value[addr] || value == 32'h0);
    return value;
  endfunction

  task automatic sweep_expect(logic [31:0] addr, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== sweep_value[addr])
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr[11:0], data, sweep_value[addr]));
    sweep_value[addr] = data;
  endtask

  task automatic sweep_expect_all(logic [31:0] skipped, string what);
    foreach (sweep_value[addr])
      if (addr != skipped)
        sweep_expect(addr, what);
  endtask

  // Clock cycles from the address phase to the end of an undisturbed transfer
  task automatic transfer_span(logic [31:0] addr, bit write, logic [31:0] value, inout int shortest,
                               inout int longest);
    logic [31:0] data;
    longint      start_edge;
    bit          error;

    repeat (SWEEP_IDLE) @(posedge clk_fab);
    start_edge = u_ahb.edges + 1;
    u_ahb.transfer(addr, write, value, 3'b010, data, error);
    if (error || u_ahb.address_edge != start_edge + 1)
      fail($sformatf("ahb reset sweep: undisturbed transfer to %03h sampled at edge %0d with %s", addr[11:0],
                     u_ahb.address_edge - start_edge, error ? "ERROR" : "OKAY"));
    if (write)
      sweep_value[addr] = value;
    else if (data !== sweep_value[addr])
      fail($sformatf("ahb reset sweep: register %03h reads %08h, expected %08h", addr[11:0], data, sweep_value[addr]));
    if (u_ahb.end_edge - start_edge < shortest)
      shortest = int'(u_ahb.end_edge - start_edge);
    if (u_ahb.end_edge - start_edge > longest)
      longest = int'(u_ahb.end_edge - start_edge);
  endtask

  // The transfer's address phase is cycle 0 and its first data-phase cycle is cycle 1.
  // The pin falls at offset after the rising edge that opens the given cycle.
  task automatic cut_transfer(logic [31:0] addr, bit write, logic [31:0] value, int cycle, real offset,
                              int shortest, string where);
    logic [31:0] unused;
    longint      start_edge;
    int          hold = 4 + random_below(3);

    repeat (SWEEP_IDLE) @(posedge clk_fab);
    start_edge = u_ahb.edges + 1;
    side_done  = 1'b0;
    fork
      begin
        u_ahb.transfer(addr, write, value, 3'b010, unused, side_error);
        side_done = 1'b1;
      end
    join_none

    // fall
    repeat (cycle) @(posedge clk_fab);
    #(offset);
    ahb_hresetn = 1'b0;

    // Only the synchronized copy may act, so the port keeps its undisturbed answer
    // through the first edge and is idle from the third.
    for (int count = 1; count <= hold; count++) begin
      @(posedge clk_fab);
      #(1.0);
      if (count == 1 && cycle > 0 && cycle + 2 < shortest && ahb_hreadyout)
        fail($sformatf("%s: HREADYOUT rose at the first clk_fab edge after the fall", where));
      if (count >= 3 && !ahb_hreadyout)
        fail($sformatf("%s: HREADYOUT low at clk_fab edge %0d after the fall", where, count));
      if (ahb_hresp)
        fail($sformatf("%s: HRESP high at clk_fab edge %0d after the fall", where, count));
    end
    if (!side_done)
      fail($sformatf("%s: the master still waits", where));
    if (cycle > 0 && u_ahb.address_edge != start_edge + 1)
      fail($sformatf("%s: address sampled at edge %0d, not 1", where, u_ahb.address_edge - start_edge));

    // release just after an edge
    ahb_hresetn = 1'b1;
  endtask

  task automatic first_access_waits();
    if (u_ahb.aborted)
      fail("after ahb_hresetn: the first transfer was cut");
    if (u_ahb.end_edge - u_ahb.address_edge - 1 > sweep_first_waits)
      sweep_first_waits = int'(u_ahb.end_edge - u_ahb.address_edge - 1);
  endtask

  task automatic test_ahb_reset_sweep();
    real read_offsets [2] = '{0.7, 3.3};
    int  write_shortest   = 1000;
    int  write_longest    = 0;
    int  read_shortest    = 1000;
    int  read_longest     = 0;
    int  trial            = 0;
    int  writes           = 0;
    int  writes_open      = 0;
    int  kept             = 0;
    int  taken            = 0;
    int  reads            = 0;

    // Fill the list element by element. Function calls inside an array pattern come out
    // as 0 in Verilator 5.046.
    sweep_registers[0] = REG_SCRATCH;
    sweep_registers[1] = reg_vault(5, 'h00);
    sweep_registers[2] = reg_vault(5, 'h04);
    sweep_registers[3] = reg_vault(6, 'h00);
    sweep_registers[4] = reg_vault(6, 'h04);
    sweep_value[REG_SCRATCH] = 32'h0;
    for (int vault = 5; vault < 7; vault++) begin
      sweep_value[reg_vault(vault, 'h00)] = TIMING_RESET;
      sweep_value[reg_vault(vault, 'h04)] = {24'h0, STARVE_RESET};
    end
    sweep_first_waits = 0;

    set_stalls(10, 10, 20, 20, 20);
    random_setup(50, 4, 8'h0f, 1, 10);
    start_generators(KIND_RANDOM);

    // undisturbed lengths
    for (int round = 0; round < 2; round++) begin
      foreach (sweep_registers[index]) begin
        logic [31:0] addr = sweep_registers[index];
        transfer_span(addr, 1'b1, fresh_value(addr), write_shortest, write_longest);
      end
      foreach (sweep_registers[index])
        transfer_span(sweep_registers[index], 1'b0, 32'h0, read_shortest, read_longest);
    end

    // writes cut in every cycle
    for (int cycle = 0; cycle < write_longest; cycle++) begin
      foreach (sweep_offsets[step]) begin
        logic [31:0] addr     = sweep_registers[trial % 5];
        logic [31:0] previous = sweep_value[addr];
        logic [31:0] value    = fresh_value(addr);
        logic [31:0] data;
        string       where;

        where = $sformatf("write of %08h to %03h cut %0.1f ns into cycle %0d", value, addr[11:0],
                          sweep_offsets[step], cycle);
        cut_transfer(addr, 1'b1, value, cycle, sweep_offsets[step], write_shortest, where);
        writes++;
        writes_open += u_ahb.aborted;

        // On odd trials the first access after the release is a write to another register,
        // so that it meets a handshake that the reset cut.
        if (trial % 2 == 1) begin
          logic [31:0] other = sweep_registers[(trial + 2) % 5];
          logic [31:0] fill  = fresh_value(other);
          bit          error;
          u_ahb.write_word(other, fill, error);
          if (error)
            fail($sformatf("%s: the first write after ahb_hresetn got ERROR", where));
          first_access_waits();
          sweep_value[other] = fill;
        end

        // register under test, then the rest
        ahb_read(addr, data);
        if (trial % 2 == 0)
          first_access_waits();
        if (cycle >= 2 && data === value) begin
          taken++;
        end else if (cycle < 2 && data === previous) begin
          kept++;
        end else begin
          fail($sformatf("%s: register reads %08h, expected the %s value %08h", where, data,
                         cycle >= 2 ? "new" : "old", cycle >= 2 ? value : previous));
        end
        sweep_value[addr] = data;
        sweep_expect_all(addr, where);
        trial++;
      end
    end

    // reads cut in every cycle change nothing
    for (int cycle = 0; cycle < read_longest; cycle++) begin
      foreach (read_offsets[step]) begin
        logic [31:0] addr = sweep_registers[trial % 5];
        logic [31:0] next = sweep_registers[(trial + 1) % 5];
        string       where;

        where = $sformatf("read of %03h cut %0.1f ns into cycle %0d", addr[11:0], read_offsets[step], cycle);
        cut_transfer(addr, 1'b0, 32'h0, cycle, read_offsets[step], read_shortest, where);
        reads++;

        // A stale answer would carry the cut read's register.
        sweep_expect(next, where);
        first_access_waits();
        sweep_expect_all(next, where);
        trial++;
      end
    end
    stop_generators();

    $display("ahb reset sweep: writes take %0d to %0d cycles, %0d cut at 8 offsets per cycle (%0d still open), %0d kept the old value, %0d took the new one, %0d reads cut, first access after release within %0d waits",
             write_shortest, write_longest, writes, writes_open, kept, taken, reads, sweep_first_waits);

    // registers outside the sweep, then restore
    ahb_expect(REG_ID, ID_VALUE, "ahb reset sweep");
    for (int vault = 0; vault < VAULTS; vault++) begin
      if (vault != 5 && vault != 6) begin
        ahb_expect(reg_vault(vault, 'h00), TIMING_RESET, "ahb reset sweep");
        ahb_expect(reg_vault(vault, 'h04), {24'h0, STARVE_RESET}, "ahb reset sweep");
      end
    end
    for (int vault = 5; vault < 7; vault++) begin
      program_timing(vault, TIMING_RESET);
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
    end
    drain("ahb reset sweep");
  endtask

  // ==========================================================================
  // Divider restarts
  // ==========================================================================
  // div_sync rises at the negedge before edge R+distance, where R is a clk_vault rising
  // edge; distance 4 is in phase.
  task automatic restart_dividers(int distance);
    do @(posedge clk_core); while (!vault_tick);
    repeat (distance - 1) @(posedge clk_core);
    pulse_div_sync();
  endtask

  // Every vault opens one bank under a tRAS of 31 with a row miss queued behind it, and
  // the dividers restart while the PRE waits. An odd distance moves clk_vault against the
  // clk_core cycle pairs, and the vault model checks that tRAS still holds at the port.
  task automatic restart_under_timers();
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, timing_value(3, 3, 31, 2, 3));
    for (int round = 0; round < 16; round++) begin
      int bank   = round % 8;
      int row    = row_base() + 200 + 2 * round;
      int waited = 0;
      for (int vault = 0; vault < VAULTS; vault++) begin
        issue(vault % LINKS, 1'b0, vault, make_addr(bank, vault, row));
        issue(vault % LINKS, 1'b0, vault, make_addr(bank, vault, row + 1));
      end
      do begin
        @(posedge clk_core);
        waited++;
      end while (!(vault_tick && vlt_cmd_vld[0] && vlt_cmd_rdy[0] && vlt_cmd_op[0] == OP_ACT &&
                   int'(vlt_cmd_bank[0]) == bank && int'(vlt_cmd_row[0]) == row) && waited < 2000);
      if (waited >= 2000)
        fail($sformatf("restart under timers: vault 0 bank %0d was never opened", bank));
      repeat (round < 8 ? 4 : 12) begin
        do @(posedge clk_core); while (!vault_tick);
      end
      restart_dividers(round < 8 ? 1 : 3);
      drain("restart under timers");
    end
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, TIMING_RESET);
  endtask

  task automatic test_divsync();
    int distances [10] = '{4, 1, 2, 3, 4, 3, 1, 2, 2, 4};
    set_stalls(10, 10, 20, 20, 20);
    random_setup(50, 4, 8'hff, 1, 10);
    start_generators(KIND_RANDOM);
    foreach (distances[index]) begin
      int changes = phase_changes;
      wait_ticks(80 + random_below(80));
      restart_dividers(distances[index]);
      wait_ticks(40);
      if (phase_changes == changes)
        fail("div_sync: no port changed after the restart");
    end
    wait_ticks(200);
    stop_generators();
    drain("div_sync");
    saturate(KIND_READS, 100, 200);
    drain("div_sync reads");
    restart_under_timers();
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] patterns [6] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5, 32'h0000_0001,
                                  32'h8000_0000};
    logic [31:0] unmapped [9] = '{32'h008, 32'h00c, 32'h030, 32'h0fc, 32'h108, 32'h11c, 32'h300, 32'h800,
                                  32'hffc};
    logic [31:0] timings  [VAULTS];
    logic [31:0] data;
    bit          error;

    // reset values and counters at zero
    check_reset_values("after reset");
    check_counters("after reset");

    // identification and scratch
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    foreach (patterns[index]) begin
      ahb_write(REG_SCRATCH, patterns[index]);
      ahb_expect(REG_SCRATCH, patterns[index], "SCRATCH");
    end
    u_ahb.write_then_read(REG_SCRATCH, 32'h600d_f00d, REG_SCRATCH, data, error);
    if (error || data !== 32'h600d_f00d)
      fail($sformatf("pipelined write and read of SCRATCH: %08h with %s", data, error ? "ERROR" : "OKAY"));
    u_ahb.write_then_read(reg_vault(6, 'h04), 32'h0000_0021, REG_ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("pipelined write of STARVE and read of ID: %08h with %s", data, error ? "ERROR" : "OKAY"));
    ahb_expect(reg_vault(6, 'h04), 32'h0000_0021, "STARVE written in a pipelined pair");
    ahb_write(reg_vault(6, 'h04), STARVE_RESET);
    ahb_write(32'h1234_5004, 32'hdead_beef);
    ahb_expect(REG_SCRATCH, 32'hdead_beef, "SCRATCH written with high address bits");
    ahb_expect(32'hffff_f004, 32'hdead_beef, "SCRATCH read with high address bits");

    // unmapped words and wrong sizes
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hffff_ffff);
      ahb_expect(unmapped[index], 32'h0, "unmapped address");
    end
    u_ahb.transfer(REG_SCRATCH, 1'b1, 32'h0bad_0bad, 3'b000, data, error);
    if (!error)
      fail("a byte write got OKAY");
    u_ahb.transfer(REG_SCRATCH, 1'b0, 32'h0, 3'b001, data, error);
    if (!error)
      fail("a halfword read got OKAY");
    ahb_expect(REG_SCRATCH, 32'hdead_beef, "SCRATCH after a byte write");
    ahb_write(reg_rx_flits(0), 32'h1234);
    ahb_write(reg_vault(3, 'h10), 32'h1234);
    check_counters("counters after writes");

    // every vault's registers hold their own values
    for (int vault = 0; vault < VAULTS; vault++) begin
      timings[vault] = {8'h0, 4'(vault + 1), 4'(8 - vault), 3'h0, 5'(9 + vault), 4'(vault + 2), 4'(4 + vault)};
      ahb_write(reg_vault(vault, 'h00), timings[vault] | 32'hff00_e000);
      ahb_write(reg_vault(vault, 'h04), 32'h10 + vault);
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_read(reg_vault(vault, 'h00), data);
      if ((data & 32'h00ff_1fff) !== timings[vault])
        fail($sformatf("vault %0d TIMING reads %08h, written %08h", vault, data, timings[vault]));
      ahb_expect(reg_vault(vault, 'h04), 32'h10 + vault, "STARVE");
      program_timing(vault, TIMING_RESET);
      ahb_write(reg_vault(vault, 'h04), STARVE_RESET);
    end

    // TIMING changes the command spacing at the port; the picker's own pipeline may hide
    // values below the reset ones, so only the widening is measured
    program_timing(0, 32'h0065_0f67);
    program_timing(1, 32'h0000_0000);
    program_timing(3, 32'h0011_0111);
    set_stalls(0, 0, 0, 0, 0);
    random_setup(50, 16, 8'h0f, 0, 0);
    clear_measures();
    measure_spacing = 1'b1;
    start_generators(KIND_RANDOM);
    wait_ticks(1500);
    stop_generators();
    drain("timing");
    measure_spacing = 1'b0;
    for (int vault = 0; vault < 4; vault++)
      $display("timing: vault %0d ACT to column %0d, PRE to ACT %0d clk_vault cycles", vault, act_to_col[vault],
               pre_to_act[vault]);
    if (act_to_col[0] - act_to_col[2] != 4 || pre_to_act[0] - pre_to_act[2] != 3)
      fail("timing: larger tRCD and tRP did not widen the spacing by their own amounts");
    for (int vault = 0; vault < 4; vault++)
      program_timing(vault, TIMING_RESET);
    timing_at_port();

    // counters after traffic
    check_quiet("registers");
    check_counters("counters after traffic");
  endtask

  // ------------------------------------------------------------------ bank timing at the port
  // Each vault gets its own values, all above the three cycles that the command pipeline
  // spends, and each bank in turn opens one row, then another. The first program makes
  // tRAS bind at the precharge, the second tRTP, the third tWR. Every spacing must come out
  // exactly at its programmed value, bank by bank.
  function automatic logic [31:0] timing_value(int rcd, int rp, int ras, int rtp, int twr);
    return {8'h0, 4'(twr), 4'(rtp), 3'h0, 5'(ras), 4'(rp), 4'(rcd)};
  endfunction

  task automatic check_spacing(string name, int vault, int bank, int measured, int expected);
    if (measured != expected)
      fail($sformatf("timing: vault %0d bank %0d %s %0d clk_vault cycles at the port, programmed %0d", vault, bank,
                     name, measured, expected));
  endtask

  task automatic timing_at_port();
    logic [31:0] values [VAULTS];
    int          row = row_base() + 40;
    for (int binding = 0; binding < 3; binding++) begin
      for (int vault = 0; vault < VAULTS; vault++) begin
        case (binding)
          0: values[vault] = timing_value(4 + vault % 4, 4 + vault % 5, 12 + vault, 3, 3);
          1: values[vault] = timing_value(4 + vault % 3, 5 + vault % 4, 4, 8 + vault, 3);
          default: values[vault] = timing_value(4, 4 + vault % 3, 4, 3, 15 - vault % 4);
        endcase
        program_timing(vault, values[vault]);
      end
      clear_measures();
      measure_spacing = 1'b1;
      for (int bank = 0; bank < 8; bank++) begin
        for (int vault = 0; vault < VAULTS; vault++) begin
          issue(vault % LINKS, binding == 2, vault, make_addr(bank, vault, row + 2 * binding));
          issue(vault % LINKS, 1'b0, vault, make_addr(bank, vault, row + 2 * binding + 1));
        end
        drain("bank timing");
      end
      measure_spacing = 1'b0;
      for (int vault = 0; vault < VAULTS; vault++) begin
        for (int bank = 0; bank < 8; bank++) begin
          check_spacing("ACT to column", vault, bank, bank_rcd[vault][bank], timing_field(values[vault], 0, 4));
          check_spacing("PRE to ACT", vault, bank, bank_rp[vault][bank], timing_field(values[vault], 4, 4));
          case (binding)
            0: check_spacing("ACT to PRE", vault, bank, bank_ras[vault][bank], timing_field(values[vault], 8, 5));
            1: check_spacing("RD to PRE", vault, bank, bank_rtp[vault][bank], timing_field(values[vault], 16, 4));
            default: check_spacing("WR to PRE", vault, bank, bank_twr[vault][bank],
                                   timing_field(values[vault], 20, 4));
          endcase
        end
      end
    end
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, TIMING_RESET);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic test_random();
    // slower random bank timing, so that each field can be the one that binds
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, random_timing());

    set_stalls(15, 25, 30, 30, 30);
    random_setup(50, 6, 8'hff, 2, 20);
    start_generators(KIND_RANDOM);
    for (int step = 0; step < 20; step++) begin
      wait_ticks(150 + random_below(100));
      case (random_below(4))
        0: begin
          hold_credits[random_below(LINKS)] = 1'b1;
          wait_ticks(30 + random_below(60));
          hold_credits = '0;
        end
        1: begin
          cmd_hold[random_below(VAULTS)] = 1'b1;
          wd_hold[random_below(VAULTS)]  = 1'b1;
          wait_ticks(30 + random_below(60));
          cmd_hold = '0;
          wd_hold  = '0;
        end
        2: ahb_write(reg_vault(random_below(VAULTS), 'h04), random_below(12));
        default: random_write_pct = 20 + random_below(60);
      endcase
    end
    stop_generators();
    drain("random traffic");
    check_quiet("random traffic");
    check_counters("random traffic");
    for (int vault = 0; vault < VAULTS; vault++)
      program_timing(vault, TIMING_RESET);
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================
  // test_mode is 1 from power-up in this run, with scan_en at 0, so clk_link, clk_vault and
  // the register port all run on clk_core while clk_fab keeps toggling at its pin. The
  // queues have no function in this mode, so the run checks the registers and the link
  // credit grant, then returns to functional mode through a reset of both domains.
  task automatic test_test_mode();
    logic [31:0] patterns [4] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5};

    // registers on clk_core
    check_reset_values("test mode");
    foreach (patterns[index]) begin
      ahb_write(REG_SCRATCH, patterns[index]);
      ahb_expect(REG_SCRATCH, patterns[index], "SCRATCH in test mode");
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_write(reg_vault(vault, 'h04), 32'h20 + vault);
      ahb_write(reg_vault(vault, 'h00), timing_value(4 + vault % 4, 5, 9 + vault, 3, 4));
    end
    for (int vault = 0; vault < VAULTS; vault++) begin
      ahb_expect(reg_vault(vault, 'h04), 32'h20 + vault, "STARVE in test mode");
      ahb_expect(reg_vault(vault, 'h00), timing_value(4 + vault % 4, 5, 9 + vault, 3, 4),
                 "TIMING in test mode");
    end

    // functional mode again
    assert_switch_reset();
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge clk_fab);
    test_mode = 1'b0;
    repeat (4) @(posedge clk_fab);
    #(1.0);
    ahb_hresetn = 1'b1;
    release_switch_reset(0);
    wait_link_credits("after test mode");
    check_reset_values("after test mode");
    for (int link = 0; link < LINKS; link++) begin
      issue(link, 1'b1, 2 * link, make_addr(link, link_column(link, 0), row_base()));
      issue(link, 1'b0, 2 * link + 1, make_addr(link, link_column(link, 1), row_base()));
      issue(link, 1'b0, 2 * link, make_addr(link, link_column(link, 0), row_base()));
    end
    drain("after test mode");
    check_counters("after test mode");
  endtask

  // ------------------------------------------------------------------ writes cut in test mode
  // With the register port on clk_core, cfg_ctl takes the write data a few port
  // cycles after the request, while the master still drives it. The master drives
  // HWDATA to 0 once ahb_hresetn falls. A write whose pin is low at the edge that
  // ends its first data-phase cycle must leave the old value, and one cut after
  // that edge must leave the new value.
  task automatic cut_data_phase(int cycle, real fraction);
    do @(posedge clk_core); while (!(ahb_htrans == 2'b10 && ahb_hreadyout));
    repeat (cycle) @(posedge clk_core);
    #(period_ns * fraction);
    ahb_hresetn = 1'b0;
  endtask

  task automatic test_mode_write_cuts();
    logic [31:0] previous = 32'h5a5a_0f0f;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] data;
    int          kept     = 0;
    int          taken    = 0;
    bit          error;

    ahb_write(REG_SCRATCH, previous);
    for (int cut = 0; cut < 8; cut++) begin
      value = 32'h3c00_0000 + 32'h0111 * (cut + 1);

      // An idle bus first, so that no acknowledge of the last transfer holds the
      // write in its data phase.
      repeat (8) @(posedge clk_core);
      fork
        cut_data_phase(cut / 2, 0.3 + 0.4 * (cut % 2));
      join_none
      u_ahb.write_word(REG_SCRATCH, value, error);
      repeat (5) @(posedge clk_core);
      #(0.2);
      ahb_hresetn = 1'b1;

      ahb_read(REG_SCRATCH, data);
      expected = cut < 2 ? previous : value;
      if (data !== expected)
        fail($sformatf("test mode: write of %08h cut %0d.%0d cycles after its address phase left SCRATCH at %08h, not %08h",
                       value, cut / 2, 3 + 4 * (cut % 2), data, expected));
      if (data === previous)
        kept++;
      else if (data === value)
        taken++;
      previous = data;
    end
    $display("test mode: %0d cut writes kept the old value, %0d took the new one", kept, taken);
    ahb_write(REG_SCRATCH, 32'h0);
  endtask

  // ==========================================================================
  // Register port reset alone
  // ==========================================================================
  // ahb_hresetn with the bus idle and no link traffic: HREADYOUT and HRESP rest
  // at 1 and 0 from the third clk_fab edge, the registers keep their values, and a
  // write whose address phase is sampled at the first edge after the release is
  // completed. The fall moves through the clk_fab cycle from round to round.
  task automatic ahb_reset_idle();
    logic [31:0] timing = timing_value(5, 4, 12, 3, 6);
    logic [31:0] data;
    longint      released;
    bit          error;

    stop_generators();
    drain("before ahb_hresetn alone");
    ahb_write(reg_vault(2, 'h00), timing);
    ahb_write(reg_vault(2, 'h04), 32'h2a);
    ahb_write(REG_SCRATCH, 32'h1357_9bdf);

    for (int round = 0; round < 4; round++) begin
      logic [31:0] value = 32'h2468_0000 + round;

      repeat (3) @(posedge clk_fab);
      #(0.3 + 0.9 * round);
      ahb_hresetn = 1'b0;
      for (int edge_index = 1; edge_index <= 3 + round; edge_index++) begin
        @(posedge clk_fab);
        #(0.1);
        if (edge_index >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("ahb_hresetn alone: HREADYOUT %b and HRESP %b at clk_fab edge %0d of the reset",
                         ahb_hreadyout, ahb_hresp, edge_index));
      end
      #(0.9);
      ahb_hresetn = 1'b1;
      released    = u_ahb.edges;

      // first cycle after the release
      u_ahb.write_word(REG_SCRATCH, value, error);
      if (error || u_ahb.address_edge != released + 1)
        fail($sformatf("ahb_hresetn alone: the first write was sampled at edge %0d after the release with %s",
                       u_ahb.address_edge - released, error ? "ERROR" : "OKAY"));
      ahb_expect(REG_SCRATCH, value, "ahb_hresetn alone");
      ahb_expect(reg_vault(2, 'h00), timing, "ahb_hresetn alone");
      ahb_expect(reg_vault(2, 'h04), 32'h2a, "ahb_hresetn alone");
    end

    $display("ahb_hresetn alone: 4 resets with the bus idle, first write at the first edge after each");
    program_timing(2, TIMING_RESET);
    ahb_write(reg_vault(2, 'h04), STARVE_RESET);
    ahb_write(REG_SCRATCH, 32'h0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam int POWER_UP_EDGES = 4;

  real watchdog_us;

  task automatic finish_run();
    stop_generators();
    hold_credits = '0;
    hold_data    = '0;
    cmd_hold     = '0;
    wd_hold      = '0;
    rd_hold      = '0;
    set_stalls(0, 0, 0, 0, 0);
    drain("end of run");
    check_quiet("end of run");
    $display("summary: %0d responses, %0d reads checked, %0d writes, %0d port changes, %0d AHB transfers (longest %0d waits)",
             u_scoreboard.responses, u_scoreboard.read_checks, u_scoreboard.write_count, phase_changes,
             u_ahb.transfers, u_ahb.longest_wait);
    if (errors == 0 && u_scoreboard.responses == 0)
      fail("no response was checked");
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed         = 32'h9e37_79b9 ^ seed_value;
    random_state = seed | 32'h1;

    rst_n         = 1'b1;
    ahb_hresetn   = 1'b0;
    div_sync      = 1'b0;
    test_mode     = test_name == "test_mode";
    partner_rst_n = '0;
    vault_rst_n   = 1'b0;
    hold_credits  = '0;
    hold_data     = '0;
    cmd_hold      = '0;
    wd_hold       = '0;
    rd_hold       = '0;
    for (int link = 0; link < LINKS; link++)
      partner_buffer[link] = PARTNER_BUFFER;
    for (int vault = 0; vault < VAULTS; vault++) begin
      vault_timing[vault] = TIMING_RESET;
      rd_budget[vault]    = 0;
    end
    set_stalls(0, 0, 0, 0, 0);
    clear_measures();
    measure_reads      = 1'b0;
    measure_spacing    = 1'b0;
    log_commands       = 1'b0;
    phase_changes      = 0;
    generators_running = 0;
    generators_stop    = 1'b1;
    epoch              = 0;
    errors             = 0;
    for (int link = 0; link < LINKS; link++)
      next_tag[link] = 0;

    case (test_name)
      "workload":  watchdog_us = 60.0;
      "order":     watchdog_us = 100.0;
      "picker":    watchdog_us = 300.0;
      "arrival":   watchdog_us = 400.0;
      "reset_ahb": watchdog_us = 60.0;
      default:     watchdog_us = 40.0;
    endcase

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(0.37);
        forever #(fab_period_ns / 2.0) clk_fab = ~clk_fab;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed_value, period_ns);

    // power-up reset
    // rst_n starts high and falls after the fourth clk_core edge, by which time
    // the top's reset register has passed a 1 to the partitions. Every reset
    // synchronizer then sees a falling edge at its reset pin, the only event on
    // which the simulator's asynchronous-reset flops act. A partition whose
    // rst_core_n powered up low would otherwise keep its clk_vault reset
    // released until its first clk_vault edge.
    repeat (POWER_UP_EDGES) @(posedge clk_core);
    #(period_ns * 0.3);
    rst_n      = 1'b0;
    powered_up = 1'b1;

    // resets
    repeat (6) @(posedge clk_fab);
    #(1.0);
    ahb_hresetn = 1'b1;
    wait_ticks(20);
    release_switch_reset(0);
    wait_link_credits("after reset");

    case (test_name)
      "workload":        test_workload();
      "order":           test_order();
      "credits":         test_limits();
      "picker":          test_picker();
      "arrival": begin
        arrival_sweep();
        arrival_entries();
        full_sweep(1'b0);
      end
      "test_mode": begin
        test_mode_write_cuts();
        test_test_mode();
      end
      "reset_core":      test_reset();
      "reset_ahb": begin
        test_ahb_reset();
        test_ahb_reset_sweep();
      end
      "divsync":         test_divsync();
      "regs": begin
        test_registers();
        ahb_reset_idle();
      end
      "random":          test_random();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
