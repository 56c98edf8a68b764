// ============================================================================
// vsw_picker.sv : first-ready first-come choice with starvation limit
// ============================================================================
module vsw_picker
  import vsw_pkg::*;
#(
  localparam int N = NUM_ENTRIES
)
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   vault_phase,

  input  logic [N-1:0]           valid,
  input  logic [N-1:0]           alloc,
  input  logic [N-1:0]           blocked,
  input  logic [N-1:0]           ready,
  input  logic [N-1:0]           cand_col,
  input  logic [N-1:0]           cand_row,
  input  logic [N-1:0]           cand_row_forced,
  input  logic [N-1:0][N-1:0]    older,
  input  logic [7:0]             cfg_starve,

  output logic [N-1:0]           deq,
  output logic [N-1:0]           pick_q,
  output logic                   pick_col_q,
  output logic                   pick_row_q
);

  // One-hot oldest member of a mask
  function automatic logic [N-1:0] oldest_of(input logic [N-1:0] mask, input logic [N-1:0][N-1:0] age);
    logic [N-1:0] beaten;
    logic [N-1:0] age_row;
    beaten = '0;
    for (int j = 0; j < N; j++) begin
      age_row = age[j];
      beaten  = beaten | ({N{mask[j]}} & age_row);
    end
    return mask & ~beaten;
  endfunction

  // ==========================================================================
  // Choose and dequeue
  // ==========================================================================
  // This is the single-cycle loop: registered candidate flags in, one-hot
  // dequeue out to the entry valid bits. Nothing else may be added to it.
  logic [N-1:0] focus_q;
  logic         force_on_q;
  logic [N-1:0] col_mask;
  logic [N-1:0] row_mask;
  logic [N-1:0] oldest_col;
  logic [N-1:0] oldest_row;
  logic         any_col;
  logic         any_row;

  assign col_mask   = cand_col & focus_q;
  assign row_mask   = (force_on_q ? cand_row_forced : cand_row) & focus_q;
  assign oldest_col = oldest_of(col_mask, older);
  assign oldest_row = oldest_of(row_mask, older);
  assign any_col    = |col_mask;
  assign any_row    = |row_mask;

  assign deq = vault_phase ? oldest_col : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pick_q     <= '0;
      pick_col_q <= 1'b0;
      pick_row_q <= 1'b0;
    end else begin
      pick_q     <= vault_phase ? (any_col ? oldest_col : oldest_row) : '0;
      pick_col_q <= vault_phase & any_col;
      pick_row_q <= vault_phase & ~any_col & any_row;
    end
  end

  // ==========================================================================
  // Starvation counts
  // ==========================================================================
  logic [N-1:0][7:0] pass_count_q;
  logic [N-1:0]      passed;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      passed[i] = pick_col_q & valid[i] & ~blocked[i] & |(older[i] & pick_q);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < N; i++) begin
      if (alloc[i]) begin
        pass_count_q[i] <= '0;
      end else if (passed[i] & ~&pass_count_q[i]) begin
        pass_count_q[i] <= pass_count_q[i] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Forced entry
  // ==========================================================================
  // The oldest ready entry (no dependency, all beats stored) whose count has
  // reached STARVE is forced. A write still waiting for beats is never
  // forced, so it cannot hold the picker.
  logic [N-1:0] at_limit;
  logic [N-1:0] forced;
  logic         force_on;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      at_limit[i] = ready[i] & (pass_count_q[i] >= cfg_starve);
    end
  end

  assign forced   = oldest_of(at_limit, older);
  assign force_on = |at_limit;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      focus_q    <= '1;
      force_on_q <= 1'b0;
    end else begin
      focus_q    <= force_on ? forced : '1;
      force_on_q <= force_on;
    end
  end

endmodule
