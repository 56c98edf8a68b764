// ============================================================================
// vsw_vault.sv : one vault's queue, picker and vault port
// ============================================================================
module vsw_vault
  import vsw_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_vault,
  input  logic                  rst_core_n,
  input  logic                  rst_vault_n,
  input  logic                  vault_phase,

  input  logic                  in_vld,
  input  logic [FLIT_W-1:0]     in_flit,
  input  logic [1:0]            in_link,
  input  logic [2:0]            in_beat,
  output logic                  ent_crd,
  output logic                  slot_crd,

  input  logic [31:0]           cfg_timing,
  input  logic [7:0]            cfg_starve,
  output logic                  evt_read,
  output logic                  evt_write,
  output logic                  evt_act,

  output logic                  cmd_vld,
  input  logic                  cmd_rdy,
  output logic [1:0]            cmd_op,
  output logic [BANK_W-1:0]     cmd_bank,
  output logic [ROW_W-1:0]      cmd_row,
  output logic [COL_W-1:0]      cmd_col,

  output logic                  wd_vld,
  input  logic                  wd_rdy,
  output logic [FLIT_W-1:0]     wd_data,

  input  logic                  rd_vld,
  output logic                  rd_rdy,
  input  logic [FLIT_W-1:0]     rd_data,

  output logic                  pkt_vld,
  output logic [FLIT_W-1:0]     pkt_flit,
  output logic [1:0]            pkt_link,
  output logic                  pkt_last,
  input  logic                  pkt_rdy
);

  localparam int N      = NUM_ENTRIES;
  localparam int SLOT_W = $clog2(NUM_SLOTS);

  // ==========================================================================
  // Arrival decode
  // ==========================================================================
  logic              hdr_vld;
  logic              dat_vld;
  logic              arr_write;
  logic [LINE_W-1:0] line;

  assign hdr_vld   = in_vld & (in_beat == 3'd0);
  assign dat_vld   = in_vld & (in_beat != 3'd0);
  assign arr_write = in_flit[WRITE_BIT];
  assign line      = in_flit[LINE_LSB +: LINE_W];

  // ==========================================================================
  // clk_vault phase
  // ==========================================================================
  // vault_step is high in the first clk_core cycle of each clk_vault cycle,
  // the one cycle in which clk_vault flops are read.
  logic vault_step;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      vault_step <= 1'b0;
    end else begin
      vault_step <= vault_phase;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic                            cmd_vld_q;
  logic                            wd_vld_q;
  logic                            rd_rdy_q;
  logic [N-1:0]                    valid;
  logic [N-1:0]                    alloc;
  logic [N-1:0]                    blocked;
  logic [N-1:0]                    ready;
  logic [N-1:0]                    cand_col;
  logic [N-1:0]                    cand_row;
  logic [N-1:0]                    cand_row_forced;
  logic [N-1:0][N-1:0]             older;
  logic [N-1:0]                    deq;
  logic [N-1:0]                    pick_q;
  logic                            pick_col_q;
  logic                            pick_row_q;

  logic                            sel_write;
  logic [TAG_W-1:0]                sel_tag;
  logic [1:0]                      sel_link;
  logic [BANK_W-1:0]               sel_bank;
  logic [COL_W-1:0]                sel_col;
  logic [ROW_W-1:0]                sel_row;
  logic [SLOT_W-1:0]               sel_slot;

  logic [NUM_BANKS-1:0]            bank_open;
  logic [NUM_BANKS-1:0][ROW_W-1:0] bank_row;
  logic [NUM_BANKS-1:0]            bank_col_ok;
  logic [NUM_BANKS-1:0]            bank_row_ok;
  logic                            rd_ok;
  logic                            wr_ok;
  logic                            rdq_room;
  logic                            wq_room;
  logic                            rd_go;
  logic                            wr_go;
  logic                            pre_go;
  logic                            cmd_go;

  logic [SLOT_W-1:0]               alloc_slot;
  logic                            data_done;
  logic [SLOT_W-1:0]               data_done_slot;
  logic                            xfer_vld;
  logic [1:0]                      xfer_op;
  logic [BANK_W-1:0]               xfer_bank;
  logic                            wr_sent;
  logic                            ack_vld;
  logic [TAG_W-1:0]                ack_tag;
  logic [1:0]                      ack_link;
  logic                            ack_take;

  // ==========================================================================
  // Chosen command
  // ==========================================================================
  // The choice of cycle n is decoded here in cycle n+1 from the registered
  // pick, which keeps the entry field multiplexers out of the loop.
  logic       upd_vld;
  logic [1:0] upd_op;
  logic       upd_act;

  assign upd_vld = pick_col_q | pick_row_q;
  assign upd_act = ~bank_open[sel_bank];
  assign upd_op  = pick_col_q ? (sel_write ? OP_WR : OP_RD) : (upd_act ? OP_ACT : OP_PRE);

  // Column commands also need room for their data
  assign rd_go = rd_ok & rdq_room;
  assign wr_go = wr_ok & wq_room;

  vsw_vq u_vq (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .arr_vld         (hdr_vld),
    .arr_write       (arr_write),
    .arr_tag         (in_flit[TAG_LSB +: TAG_W]),
    .arr_link        (in_link),
    .arr_bank        (line[BANK_LSB +: BANK_W]),
    .arr_col         (line[COL_LSB +: COL_W]),
    .arr_row         (line[ROW_LSB +: ROW_W]),
    .arr_slot        (alloc_slot),
    .data_done       (data_done),
    .data_done_slot  (data_done_slot),
    .bank_open       (bank_open),
    .bank_row        (bank_row),
    .bank_col_ok     (bank_col_ok),
    .bank_row_ok     (bank_row_ok),
    .rd_go           (rd_go),
    .wr_go           (wr_go),
    .cmd_go          (cmd_go),
    .upd_row_cmd     (pick_row_q),
    .upd_act         (upd_act),
    .upd_bank        (sel_bank),
    .upd_row         (sel_row),
    .deq             (deq),
    .pick            (pick_q),
    .valid           (valid),
    .alloc           (alloc),
    .blocked         (blocked),
    .ready           (ready),
    .cand_col        (cand_col),
    .cand_row        (cand_row),
    .cand_row_forced (cand_row_forced),
    .older           (older),
    .sel_write       (sel_write),
    .sel_tag         (sel_tag),
    .sel_link        (sel_link),
    .sel_bank        (sel_bank),
    .sel_col         (sel_col),
    .sel_row         (sel_row),
    .sel_slot        (sel_slot)
  );

  vsw_picker u_picker (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .vault_phase     (vault_phase),
    .valid           (valid),
    .alloc           (alloc),
    .blocked         (blocked),
    .ready           (ready),
    .cand_col        (cand_col),
    .cand_row        (cand_row),
    .cand_row_forced (cand_row_forced),
    .older           (older),
    .cfg_starve      (cfg_starve),
    .deq             (deq),
    .pick_q          (pick_q),
    .pick_col_q      (pick_col_q),
    .pick_row_q      (pick_row_q)
  );

  vsw_banks u_banks (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .vault_step  (vault_step),
    .cfg_timing  (cfg_timing),
    .pre_go      (pre_go),
    .upd_vld     (upd_vld),
    .upd_op      (upd_op),
    .upd_bank    (sel_bank),
    .upd_row     (sel_row),
    .xfer_vld    (xfer_vld),
    .xfer_op     (xfer_op),
    .xfer_bank   (xfer_bank),
    .bank_open   (bank_open),
    .bank_row    (bank_row),
    .bank_col_ok (bank_col_ok),
    .bank_row_ok (bank_row_ok),
    .rd_ok       (rd_ok),
    .wr_ok       (wr_ok)
  );

  vsw_cmdout u_cmdout (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_vault   (clk_vault),
    .rst_vault_n (rst_vault_n),
    .vault_step  (vault_step),
    .push        (upd_vld),
    .push_op     (upd_op),
    .push_bank   (sel_bank),
    .push_row    ((upd_op == OP_ACT) ? sel_row : '0),
    .push_col    (pick_col_q ? sel_col : '0),
    .cmd_go      (cmd_go),
    .xfer_vld    (xfer_vld),
    .xfer_op     (xfer_op),
    .xfer_bank   (xfer_bank),
    .wr_sent     (wr_sent),
    .cmd_vld     (cmd_vld_q),
    .cmd_rdy     (cmd_rdy),
    .cmd_op      (cmd_op),
    .cmd_bank    (cmd_bank),
    .cmd_row     (cmd_row),
    .cmd_col     (cmd_col)
  );

  vsw_wstore u_wstore (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_vault      (clk_vault),
    .rst_vault_n    (rst_vault_n),
    .vault_step     (vault_step),
    .hdr_write      (hdr_vld & arr_write),
    .dat_vld        (dat_vld),
    .in_link        (in_link),
    .in_beat        (in_beat),
    .in_flit        (in_flit),
    .alloc_slot     (alloc_slot),
    .data_done      (data_done),
    .data_done_slot (data_done_slot),
    .wq_push        (pick_col_q & sel_write),
    .push_slot      (sel_slot),
    .push_tag       (sel_tag),
    .push_link      (sel_link),
    .wq_room        (wq_room),
    .pre_go         (pre_go),
    .wr_sent        (wr_sent),
    .ack_vld        (ack_vld),
    .ack_tag        (ack_tag),
    .ack_link       (ack_link),
    .ack_take       (ack_take),
    .slot_crd       (slot_crd),
    .wd_vld         (wd_vld_q),
    .wd_rdy         (wd_rdy),
    .wd_data        (wd_data)
  );

  vsw_rdret u_rdret (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_vault   (clk_vault),
    .rst_vault_n (rst_vault_n),
    .rdq_push    (pick_col_q & ~sel_write),
    .push_tag    (sel_tag),
    .push_link   (sel_link),
    .rdq_room    (rdq_room),
    .rd_vld      (rd_vld),
    .rd_rdy      (rd_rdy_q),
    .rd_data     (rd_data),
    .ack_vld     (ack_vld),
    .ack_tag     (ack_tag),
    .ack_link    (ack_link),
    .ack_take    (ack_take),
    .pkt_vld     (pkt_vld),
    .pkt_flit    (pkt_flit),
    .pkt_link    (pkt_link),
    .pkt_last    (pkt_last),
    .pkt_rdy     (pkt_rdy)
  );

  // ==========================================================================
  // Vault port handshakes
  // ==========================================================================
  // The valid and ready outputs are gated by the clk_vault reset, whose
  // assertion is asynchronous, so that no transfer is offered or accepted
  // from the moment the vault logic enters reset, before the first clk_vault
  // edge. That matters at power-up, where the divider's first edge can come
  // eight clk_core cycles late (specification, sections 9.3 and 10.1).
  // Inside the vault logic the flops themselves form the handshakes; they are
  // in synchronous reset whenever rst_vault_n is low.
  assign cmd_vld = cmd_vld_q & rst_vault_n;
  assign wd_vld  = wd_vld_q  & rst_vault_n;
  assign rd_rdy  = rd_rdy_q  & rst_vault_n;

  // ==========================================================================
  // Credits and events
  // ==========================================================================
  assign ent_crd = pick_col_q;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      evt_read  <= 1'b0;
      evt_write <= 1'b0;
      evt_act   <= 1'b0;
    end else begin
      evt_read  <= xfer_vld & (xfer_op == OP_RD);
      evt_write <= xfer_vld & (xfer_op == OP_WR);
      evt_act   <= xfer_vld & (xfer_op == OP_ACT);
    end
  end

endmodule
