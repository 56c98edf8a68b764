// ============================================================================
// vsw_lnk_tx.sv : link egress buffer and credited transmit
// ============================================================================
module vsw_lnk_tx
  import vsw_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              clk_link,
  input  logic              rst_link_n,

  input  logic              wr_vld,
  input  logic [FLIT_W-1:0] wr_flit,
  output logic              wr_free,

  output logic              tx_vld,
  output logic [FLIT_W-1:0] tx_flit,
  input  logic              tx_crd
);

  localparam int INDEX_W  = $clog2(EGRESS_DEPTH);
  localparam int PTR_W    = INDEX_W + 1;
  localparam int CREDIT_W = $clog2(PARTNER_CREDITS + 1);
  localparam int HALF_W   = FLIT_W / 2;

  logic [PTR_W-1:0]  wr_ptr;
  logic [PTR_W-1:0]  rd_ptr;
  logic [PTR_W-1:0]  rd_ptr_seen;
  logic              read_issue;
  logic [FLIT_W-1:0] read_flit;

  // ==========================================================================
  // clk_core side
  // ==========================================================================

  // ---------------------------------------------------------------- buffer write
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      wr_ptr <= '0;
    end else if (wr_vld) begin
      wr_ptr <= wr_ptr + 1'b1;
    end
  end

  // ---------------------------------------------------------------- freed slots
  // rd_ptr moves by at most one per clk_link cycle, so each move gives
  // exactly one pulse here.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rd_ptr_seen <= '0;
      wr_free     <= 1'b0;
    end else begin
      rd_ptr_seen <= rd_ptr;
      wr_free     <= (rd_ptr != rd_ptr_seen);
    end
  end

  // ---------------------------------------------------------------- egress buffer
  vsw_sram_64x64 u_sram_lo (
    .wclk  (clk_core),
    .wen   (wr_vld),
    .waddr (wr_ptr[INDEX_W-1:0]),
    .wdata (wr_flit[HALF_W-1:0]),
    .rclk  (clk_link),
    .ren   (read_issue),
    .raddr (rd_ptr[INDEX_W-1:0]),
    .rdata (read_flit[HALF_W-1:0])
  );

  vsw_sram_64x64 u_sram_hi (
    .wclk  (clk_core),
    .wen   (wr_vld),
    .waddr (wr_ptr[INDEX_W-1:0]),
    .wdata (wr_flit[FLIT_W-1:HALF_W]),
    .rclk  (clk_link),
    .ren   (read_issue),
    .raddr (rd_ptr[INDEX_W-1:0]),
    .rdata (read_flit[FLIT_W-1:HALF_W])
  );

  // ==========================================================================
  // clk_link side
  // ==========================================================================

  // ---------------------------------------------------------------- partner credits
  // The count holds every grant the interface allows a partner, up to
  // PARTNER_CREDITS flits of its receive buffer.
  logic                credit_pin;
  logic [CREDIT_W-1:0] credit_count;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      credit_pin <= 1'b0;
    end else begin
      credit_pin <= tx_crd;
    end
  end

  // A slot written at clk_core is read no earlier than the next clk_link edge,
  // at least one clk_core cycle after its write.
  assign read_issue = rst_link_n && (wr_ptr != rd_ptr) && (credit_count != '0);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      credit_count <= '0;
      rd_ptr       <= '0;
    end else begin
      credit_count <= credit_count + CREDIT_W'(credit_pin) - CREDIT_W'(read_issue);
      rd_ptr       <= rd_ptr + PTR_W'(read_issue);
    end
  end

  // ---------------------------------------------------------------- transmit register
  logic read_done;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      read_done <= 1'b0;
      tx_vld    <= 1'b0;
    end else begin
      read_done <= read_issue;
      tx_vld    <= read_done;
    end
  end

  always_ff @(posedge clk_link) begin
    if (read_done) begin
      tx_flit <= read_flit;
    end
  end

endmodule
