// ============================================================================
// vsw_vault_model.sv : vault controller with bank timing checks
// ============================================================================
module vsw_vault_model
  import vsw_tb_pkg::*;
(
  input  int           vault,
  input  logic         clk_core,
  input  logic         tick,
  input  logic         rst_n,
  input  logic         switch_rst_n,
  input  logic [31:0]  seed,
  input  logic [31:0]  timing,
  input  int           cmd_stall_pct,
  input  int           wd_stall_pct,
  input  int           rd_stall_pct,
  input  logic         cmd_hold,
  input  logic         wd_hold,
  input  logic         rd_hold,
  input  int           rd_budget,

  input  logic         cmd_vld,
  output logic         cmd_rdy,
  input  logic [1:0]   cmd_op,
  input  logic [2:0]   cmd_bank,
  input  logic [16:0]  cmd_row,
  input  logic [4:0]   cmd_col,
  input  logic         wd_vld,
  output logic         wd_rdy,
  input  logic [127:0] wd_data,
  output logic         rd_vld,
  input  logic         rd_rdy,
  output logic [127:0] rd_data,

  output int           reads,
  output int           writes,
  output int           activates,
  output int           writes_pending,
  output int           rd_returned
);

  localparam int NEVER = -1000;

  typedef struct {
    addr_t addr;
    int    writes_before;
  } read_t;

  typedef struct {
    addr_t addr;
    int    issued;
    int    beats;
  } write_t;

  line_t       memory [addr_t];
  read_t       read_queue [$];
  write_t      write_queue [$];
  flit_t       beat_queue [$];

  logic [31:0] random_state;
  bit          bank_open [8];
  int          bank_row  [8];
  int          last_act  [8];
  int          last_pre  [8];
  int          last_rd   [8];
  int          last_wr   [8];
  int          last_rd_any;
  int          last_wr_any;
  int          writes_issued;
  int          writes_done;
  int          cycle;
  int          switch_reset_ticks;

  logic        cmd_rdy_next;
  logic        wd_rdy_next;
  logic        rd_vld_next;
  flit_t       rd_data_next;
  logic        tick_seen;
  line_t       read_data_line;

  logic        held_cmd_vld;
  logic [27:0] held_cmd;
  logic        held_wd_vld;
  flit_t       held_wd;

  function automatic line_t read_line(addr_t addr);
    if (memory.exists(addr))
      return memory[addr];
    return pattern(initial_seed(vault, addr));
  endfunction

  function automatic string where();
    return $sformatf("vault %0d cycle %0d", vault, cycle);
  endfunction

  // ------------------------------------------------------------------ command checks
  task automatic take_command();
    int bank = int'(cmd_bank);
    addr_t addr;
    int t_rcd = timing_field(timing, 0, 4);
    int t_rp  = timing_field(timing, 4, 4);
    int t_ras = timing_field(timing, 8, 5);
    int t_rtp = timing_field(timing, 16, 4);
    int t_wr  = timing_field(timing, 20, 4);

    if (cmd_op != OP_ACT && cmd_row != 0)
      fail($sformatf("%s: row field %0h on a command other than ACT", where(), cmd_row));
    if ((cmd_op == OP_ACT || cmd_op == OP_PRE) && cmd_col != 0)
      fail($sformatf("%s: column field %0h on ACT or PRE", where(), cmd_col));

    case (cmd_op)
      OP_ACT: begin
        activates++;
        if (bank_open[bank])
          fail($sformatf("%s: ACT to open bank %0d", where(), bank));
        if (cycle - last_pre[bank] < t_rp)
          fail($sformatf("%s: tRP %0d < %0d on bank %0d", where(), cycle - last_pre[bank], t_rp, bank));
        bank_open[bank] = 1'b1;
        bank_row[bank]  = int'(cmd_row);
        last_act[bank]  = cycle;
      end
      OP_PRE: begin
        if (!bank_open[bank])
          fail($sformatf("%s: PRE to closed bank %0d", where(), bank));
        if (cycle - last_act[bank] < t_ras)
          fail($sformatf("%s: tRAS %0d < %0d on bank %0d", where(), cycle - last_act[bank], t_ras, bank));
        if (cycle - last_rd[bank] < t_rtp)
          fail($sformatf("%s: tRTP %0d < %0d on bank %0d", where(), cycle - last_rd[bank], t_rtp, bank));
        if (cycle - last_wr[bank] < t_wr)
          fail($sformatf("%s: tWR %0d < %0d on bank %0d", where(), cycle - last_wr[bank], t_wr, bank));
        if (write_queue.size() > 0)
          fail($sformatf("%s: PRE while %0d writes await beats", where(), write_queue.size()));
        bank_open[bank] = 1'b0;
        last_pre[bank]  = cycle;
      end
      OP_RD, OP_WR: begin
        if (!bank_open[bank]) begin
          fail($sformatf("%s: %s to closed bank %0d", where(), cmd_op == OP_RD ? "RD" : "WR", bank));
        end else if (cycle - last_act[bank] < t_rcd) begin
          fail($sformatf("%s: tRCD %0d < %0d on bank %0d", where(), cycle - last_act[bank], t_rcd, bank));
        end
        addr = make_addr(bank, int'(cmd_col), bank_row[bank]);
        if (cmd_op == OP_RD) begin
          reads++;
          if (cycle - last_rd_any < T_CCD)
            fail($sformatf("%s: RD to RD spacing %0d < %0d", where(), cycle - last_rd_any, T_CCD));
          last_rd[bank] = cycle;
          last_rd_any   = cycle;
          read_queue.push_back('{addr: addr, writes_before: writes_issued});
        end else begin
          writes++;
          if (cycle - last_wr_any < T_CCD)
            fail($sformatf("%s: WR to WR spacing %0d < %0d", where(), cycle - last_wr_any, T_CCD));
          last_wr[bank] = cycle;
          last_wr_any   = cycle;
          writes_issued++;
          write_queue.push_back('{addr: addr, issued: cycle, beats: 0});
          writes_pending = write_queue.size();
          if (writes_pending > SLOTS)
            fail($sformatf("%s: %0d writes await beats, more than the %0d write slots", where(),
                           writes_pending, SLOTS));
        end
      end
    endcase
  endtask

  // ------------------------------------------------------------------ write beats
  task automatic take_beat();
    line_t line;
    if (write_queue.size() == 0) begin
      fail($sformatf("%s: write beat with no WR outstanding", where()));
      return;
    end
    if (write_queue[0].issued >= cycle) begin
      fail($sformatf("%s: write beat in the cycle of its WR", where()));
    end
    line = read_line(write_queue[0].addr);
    line[128*write_queue[0].beats +: 128] = wd_data;
    memory[write_queue[0].addr] = line;
    write_queue[0].beats++;
    if (write_queue[0].beats == 4) begin
      void'(write_queue.pop_front());
      writes_done++;
      writes_pending = write_queue.size();
    end
  endtask

  // ------------------------------------------------------------------ controller
  always @(posedge clk_core) begin
    if (tick) begin
      if (!switch_rst_n) begin
        switch_reset_ticks++;
        if (switch_reset_ticks > 2 && (cmd_vld || wd_vld || rd_rdy))
          fail($sformatf("%s: transfer offered while the switch is in reset", where()));
      end else begin
        switch_reset_ticks = 0;
      end

      if (!rst_n) begin
        random_state = seed ^ (32'h0bad_cafe + 97 * vault);
        if (random_state == 0)
          random_state = 32'h1;
        cycle          = 0;
        last_rd_any    = NEVER;
        last_wr_any    = NEVER;
        writes_issued  = 0;
        writes_done    = 0;
        writes_pending = 0;
        for (int bank = 0; bank < 8; bank++) begin
          bank_open[bank] = 1'b0;
          bank_row[bank]  = 0;
          last_act[bank]  = NEVER;
          last_pre[bank]  = NEVER;
          last_rd[bank]   = NEVER;
          last_wr[bank]   = NEVER;
        end
        read_queue.delete();
        write_queue.delete();
        beat_queue.delete();
        cmd_rdy_next = 1'b0;
        wd_rdy_next  = 1'b0;
        rd_vld_next  = 1'b0;
        rd_data_next = '0;
        rd_returned  = 0;
        held_cmd_vld = 1'b0;
        held_wd_vld  = 1'b0;
      end else begin
        cycle++;

        // valid must hold until taken
        if (held_cmd_vld && (!cmd_vld || {cmd_op, cmd_bank, cmd_row, cmd_col} != held_cmd[26:0]))
          fail($sformatf("%s: command withdrawn or changed before it was taken", where()));
        if (held_wd_vld && (!wd_vld || wd_data != held_wd))
          fail($sformatf("%s: write beat withdrawn or changed before it was taken", where()));
        held_cmd_vld = cmd_vld && !cmd_rdy;
        held_cmd     = {1'b0, cmd_op, cmd_bank, cmd_row, cmd_col};
        held_wd_vld  = wd_vld && !wd_rdy;
        held_wd      = wd_data;

        // transfers at this edge
        if (wd_vld && wd_rdy)
          take_beat();
        if (cmd_vld && cmd_rdy)
          take_command();
        if (rd_vld && rd_rdy) begin
          void'(beat_queue.pop_front());
          rd_returned++;
        end

        // read data, in command order behind earlier writes
        while (read_queue.size() > 0 && writes_done >= read_queue[0].writes_before) begin
          read_data_line = read_line(read_queue[0].addr);
          for (int beat = 0; beat < 4; beat++)
            beat_queue.push_back(read_data_line[128*beat +: 128]);
          void'(read_queue.pop_front());
        end

        // ready and valid for the next edge
        cmd_rdy_next = !cmd_hold && !chance(random_state, cmd_stall_pct);
        wd_rdy_next  = !wd_hold && !chance(random_state, wd_stall_pct);

        // While rd_hold is set, read beats still go out until rd_returned reaches rd_budget.
        if (rd_vld && !rd_rdy)
          rd_vld_next = 1'b1;
        else
          rd_vld_next = beat_queue.size() > 0 && (!rd_hold || rd_returned < rd_budget) &&
                        !chance(random_state, rd_stall_pct);
        rd_data_next = rd_vld_next ? beat_queue[0] : '0;
      end
    end
  end

  always @(posedge clk_core)
    tick_seen <= tick;

  // Outputs change half a clk_core cycle after the edge, as a neighbor's launch would.
  always @(negedge clk_core) begin
    if (tick_seen) begin
      cmd_rdy <= cmd_rdy_next;
      wd_rdy  <= wd_rdy_next;
      rd_vld  <= rd_vld_next;
      rd_data <= rd_data_next;
    end
  end

  initial begin
    cmd_rdy            = 1'b0;
    wd_rdy             = 1'b0;
    rd_vld             = 1'b0;
    rd_data            = '0;
    reads              = 0;
    writes             = 0;
    activates          = 0;
    writes_pending     = 0;
    rd_returned        = 0;
    cycle              = 0;
    switch_reset_ticks = 0;
  end

endmodule
