// ============================================================================
// vsw_vq.sv : request entries, hazard check and ready flags
// ============================================================================
module vsw_vq
  import vsw_pkg::*;
#(
  localparam int N      = NUM_ENTRIES,
  localparam int SLOT_W = $clog2(NUM_SLOTS)
)
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,

  input  logic                              arr_vld,
  input  logic                              arr_write,
  input  logic [TAG_W-1:0]                  arr_tag,
  input  logic [1:0]                        arr_link,
  input  logic [BANK_W-1:0]                 arr_bank,
  input  logic [COL_W-1:0]                  arr_col,
  input  logic [ROW_W-1:0]                  arr_row,
  input  logic [SLOT_W-1:0]                 arr_slot,

  input  logic                              data_done,
  input  logic [SLOT_W-1:0]                 data_done_slot,

  input  logic [NUM_BANKS-1:0]              bank_open,
  input  logic [NUM_BANKS-1:0][ROW_W-1:0]   bank_row,
  input  logic [NUM_BANKS-1:0]              bank_col_ok,
  input  logic [NUM_BANKS-1:0]              bank_row_ok,
  input  logic                              rd_go,
  input  logic                              wr_go,
  input  logic                              cmd_go,

  input  logic                              upd_row_cmd,
  input  logic                              upd_act,
  input  logic [BANK_W-1:0]                 upd_bank,
  input  logic [ROW_W-1:0]                  upd_row,

  input  logic [N-1:0]                      deq,
  input  logic [N-1:0]                      pick,

  output logic [N-1:0]                      valid,
  output logic [N-1:0]                      alloc,
  output logic [N-1:0]                      blocked,
  output logic [N-1:0]                      ready,
  output logic [N-1:0]                      cand_col,
  output logic [N-1:0]                      cand_row,
  output logic [N-1:0]                      cand_row_forced,
  output logic [N-1:0][N-1:0]               older,

  output logic                              sel_write,
  output logic [TAG_W-1:0]                  sel_tag,
  output logic [1:0]                        sel_link,
  output logic [BANK_W-1:0]                 sel_bank,
  output logic [COL_W-1:0]                  sel_col,
  output logic [ROW_W-1:0]                  sel_row,
  output logic [SLOT_W-1:0]                 sel_slot
);

  // ==========================================================================
  // Entry storage
  // ==========================================================================
  logic [N-1:0]                 valid_q;
  logic [N-1:0]                 write_q;
  logic [N-1:0][TAG_W-1:0]      tag_q;
  logic [N-1:0][1:0]            link_q;
  logic [N-1:0][BANK_W-1:0]     bank_q;
  logic [N-1:0][COL_W-1:0]      col_q;
  logic [N-1:0][ROW_W-1:0]      row_q;
  logic [N-1:0][SLOT_W-1:0]     slot_q;
  logic [N-1:0]                 hit_q;
  logic [N-1:0]                 wrready_q;
  logic [N-1:0]                 cand_col_q;
  logic [N-1:0]                 cand_row_q;
  logic [N-1:0]                 cand_row_forced_q;

  // dep_q[i][j]: entry i waits for entry j; age_q[i][j] (i < j): i is older
  logic [N-1:0][N-1:0]          dep_q;
  logic [N-1:0][N-1:0]          age_q;

  assign valid = valid_q;

  // ==========================================================================
  // Allocation
  // ==========================================================================
  // The entry dequeued in this cycle is still valid here, so it is never
  // handed to this cycle's arrival.
  always_comb begin
    for (int i = 0; i < N; i++) begin
      alloc[i] = arr_vld & ~valid_q[i] & ((valid_q & ((N'(1) << i) - N'(1))) == ((N'(1) << i) - N'(1)));
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~deq) | alloc;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_fields
    always_ff @(posedge clk_core) begin
      if (alloc[i]) begin
        write_q[i] <= arr_write;
        tag_q[i]   <= arr_tag;
        link_q[i]  <= arr_link;
        bank_q[i]  <= arr_bank;
        col_q[i]   <= arr_col;
        row_q[i]   <= arr_row;
        slot_q[i]  <= arr_slot;
      end
    end
  end

  // ==========================================================================
  // Hazard check
  // ==========================================================================
  logic [N-1:0] match;
  logic         any_match;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      match[i] = valid_q[i] & (bank_q[i] == arr_bank) & (col_q[i] == arr_col) & (row_q[i] == arr_row);
    end
  end

  assign any_match = |match;

  // Dependencies are read through valid, so a dequeue needs no clear here.
  // A column is cleared when its entry is reused, which also drops the bit an
  // arrival set on the entry dequeued in its own cycle.
  for (genvar i = 0; i < N; i++) begin : g_dep_row
    for (genvar j = 0; j < N; j++) begin : g_dep_col
      if (i != j) begin : g_bit
        always_ff @(posedge clk_core) begin
          if (alloc[i]) begin
            dep_q[i][j] <= match[j];
          end else if (alloc[j]) begin
            dep_q[i][j] <= 1'b0;
          end
        end
      end else begin : g_diag
        assign dep_q[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      blocked[i] = |(dep_q[i] & valid_q);
    end
  end

  // ==========================================================================
  // Age matrix
  // ==========================================================================
  for (genvar i = 0; i < N; i++) begin : g_age_row
    for (genvar j = 0; j < N; j++) begin : g_age_col
      if (i < j) begin : g_upper
        always_ff @(posedge clk_core) begin
          if (alloc[i] | alloc[j]) begin
            age_q[i][j] <= alloc[j];
          end
        end
        assign older[i][j] = age_q[i][j];
      end else if (i > j) begin : g_lower
        assign age_q[i][j] = 1'b0;
        assign older[i][j] = ~age_q[j][i];
      end else begin : g_diag
        assign age_q[i][j] = 1'b0;
        assign older[i][j] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Row hit flags
  // ==========================================================================
  // A row command chosen last cycle is not yet in the bank registers, so the
  // arrival looks at it directly.
  logic arr_on_upd;
  logic arr_hit;

  assign arr_on_upd = upd_row_cmd & (arr_bank == upd_bank);
  assign arr_hit    = arr_on_upd ? (upd_act & (arr_row == upd_row))
                                 : (bank_open[arr_bank] & (arr_row == bank_row[arr_bank]));

  always_ff @(posedge clk_core) begin
    for (int i = 0; i < N; i++) begin
      if (alloc[i]) begin
        hit_q[i] <= arr_hit;
      end else if (upd_row_cmd & (bank_q[i] == upd_bank)) begin
        hit_q[i] <= upd_act & (row_q[i] == upd_row);
      end
    end
  end

  // ==========================================================================
  // Write data complete
  // ==========================================================================
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < N; i++) begin
      if (alloc[i]) begin
        wrready_q[i] <= 1'b0;
      end else if (data_done & (slot_q[i] == data_done_slot)) begin
        wrready_q[i] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Candidate flags
  // ==========================================================================
  // Registered one cycle ahead of the picker. Choices come at most once per
  // four clk_core cycles, so every state change has settled into these flags
  // before the next choice.
  logic [NUM_BANKS-1:0] bank_has_hit;
  logic [N-1:0]         cand_col_d;
  logic [N-1:0]         cand_row_d;
  logic [N-1:0]         cand_row_forced_d;
  logic                 arr_cand_col;
  logic                 arr_cand_row_forced;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [N-1:0] in_bank;
      // Only a ready entry holds its bank open against another entry's PRE.
      // A ready arrival (a read without a dependency) holds it from the edge
      // that writes it, like a stored entry.
      for (int i = 0; i < N; i++) begin
        in_bank[i] = (ready[i] & hit_q[i] & (bank_q[i] == BANK_W'(b)))
                   | (alloc[i] & arr_hit & ~arr_write & ~any_match & (arr_bank == BANK_W'(b)));
      end
      bank_has_hit[b] = |in_bank;
    end
  end

  assign arr_cand_col        = ~any_match & arr_hit & ~arr_write & bank_col_ok[arr_bank] & rd_go & cmd_go;
  // A write takes no row command until its beats are stored, so that it never
  // undoes the row command of a ready entry of its bank. An arriving write has
  // none of its beats yet.
  assign arr_cand_row_forced = ~any_match & ~arr_hit & ~arr_write & bank_row_ok[arr_bank] & cmd_go;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic ready;
      ready = valid_q[i] & ~blocked[i] & cmd_go;

      cand_col_d[i] = (ready & hit_q[i] & bank_col_ok[bank_q[i]] & (write_q[i] ? (wrready_q[i] & wr_go) : rd_go))
                    | (alloc[i] & arr_cand_col);

      cand_row_forced_d[i] = (ready & (~write_q[i] | wrready_q[i]) & ~hit_q[i] & bank_row_ok[bank_q[i]])
                           | (alloc[i] & arr_cand_row_forced);

      cand_row_d[i] = alloc[i] ? (arr_cand_row_forced & ~bank_has_hit[arr_bank])
                               : (cand_row_forced_d[i] & ~bank_has_hit[bank_q[i]]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cand_col_q        <= '0;
      cand_row_q        <= '0;
      cand_row_forced_q <= '0;
    end else begin
      cand_col_q        <= cand_col_d;
      cand_row_q        <= cand_row_d;
      cand_row_forced_q <= cand_row_forced_d;
    end
  end

  assign cand_col        = cand_col_q;
  assign cand_row        = cand_row_q;
  assign cand_row_forced = cand_row_forced_q;

  // An entry is ready when it has no dependency and, if a write, all its
  // beats are stored.
  assign ready = valid_q & ~blocked & (~write_q | wrready_q);

  // ==========================================================================
  // Chosen entry fields
  // ==========================================================================
  always_comb begin
    sel_write = 1'b0;
    sel_tag   = '0;
    sel_link  = '0;
    sel_bank  = '0;
    sel_col   = '0;
    sel_row   = '0;
    sel_slot  = '0;
    for (int i = 0; i < N; i++) begin
      sel_write = sel_write | (pick[i] & write_q[i]);
      sel_tag   = sel_tag   | ({TAG_W{pick[i]}} & tag_q[i]);
      sel_link  = sel_link  | ({2{pick[i]}} & link_q[i]);
      sel_bank  = sel_bank  | ({BANK_W{pick[i]}} & bank_q[i]);
      sel_col   = sel_col   | ({COL_W{pick[i]}} & col_q[i]);
      sel_row   = sel_row   | ({ROW_W{pick[i]}} & row_q[i]);
      sel_slot  = sel_slot  | ({SLOT_W{pick[i]}} & slot_q[i]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The top sends a header only with an entry credit
  always_ff @(posedge clk_core) begin
    if (rst_core_n & arr_vld) begin
      a_entry_free : assert (|alloc);
    end
  end

endmodule
