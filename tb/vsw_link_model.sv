// ============================================================================
// vsw_link_model.sv : credit-based link partner of one switch link
// ============================================================================
module vsw_link_model
  import vsw_tb_pkg::*;
(
  input  int           link,
  input  logic         clk_core,
  input  logic         tick,
  input  logic         rst_n,
  input  logic         switch_rst_n,
  input  logic [31:0]  seed,
  input  int           partner_buffer,
  input  int           send_stall_pct,
  input  int           sink_stall_pct,
  input  logic         hold_credits,
  input  logic         hold_data,

  output logic         rx_vld,
  output logic [127:0] rx_flit,
  input  logic         rx_crd,
  input  logic         tx_vld,
  input  logic [127:0] tx_flit,
  output logic         tx_crd,

  output int           credits,
  output int           switch_credits,
  output int           flits_sent,
  output int           flits_received
);

  logic [31:0] random_state;
  int          since_release;
  int          since_switch_reset;
  int          since_switch_release;
  int          buffer_used;
  int          credits_to_return;
  int          idle_ticks;
  logic        switch_rst_seen;

  logic        send_vld;
  flit_t       send_flit;
  logic        credit_pulse;
  logic        tick_seen;

  // ------------------------------------------------------------------ partner
  always @(posedge clk_core) begin
    if (tick) begin
      send_vld     = 1'b0;
      credit_pulse = 1'b0;

      // quiet while the switch is in reset
      if (!switch_rst_n) begin
        since_switch_reset++;
        since_switch_release = 0;
        if (since_switch_reset > 2 && (rx_crd || tx_vld))
          fail($sformatf("link %0d: transfer offered while the switch is in reset", link));
      end else begin
        since_switch_reset = 0;
        since_switch_release++;
      end

      if (!rst_n) begin
        random_state      = seed ^ (32'h1234_5670 + link);
        if (random_state == 0)
          random_state = 32'h1;
        since_release     = 0;
        credits           = 0;
        switch_credits    = 0;
        buffer_used       = 0;
        credits_to_return = 0;
        idle_ticks        = 0;
        foreach (send_queue[link][index])
          if (send_queue[link][index].header)
            tag_busy[link][send_queue[link][index].flit[7:0]] = 1'b0;
        send_queue[link].delete();
      end else begin
        since_release++;

        // credits from the switch
        if (rx_crd) begin
          if (since_switch_release < CREDIT_WAIT + 1)
            fail($sformatf("link %0d: credit %0d link cycles after the switch left reset", link,
                           since_switch_release));
          credits++;
          if (credits > LINK_CREDITS)
            fail($sformatf("link %0d: switch granted more than %0d credits", link, LINK_CREDITS));
        end

        // flits from the switch
        if (tx_vld && switch_rst_n) begin
          flits_received++;
          switch_credits--;
          if (buffer_used >= partner_buffer)
            fail($sformatf("link %0d: flit sent without a credit", link));
          else
            buffer_used++;
        end

        // drain the receive buffer
        if (buffer_used > 0 && !chance(random_state, sink_stall_pct)) begin
          buffer_used--;
          credits_to_return++;
        end

        // credit return
        if (since_release == CREDIT_WAIT)
          credits_to_return += partner_buffer;
        if (since_release > CREDIT_WAIT && credits_to_return > 0 && !hold_credits) begin
          credit_pulse = 1'b1;
          credits_to_return--;
          switch_credits++;
        end

        // next request flit
        if (send_queue[link].size() > 0 && idle_ticks >= send_queue[link][0].gap && credits > 0 &&
            !(hold_data && send_queue[link][0].held) && !chance(random_state, send_stall_pct)) begin
          send_vld  = 1'b1;
          send_flit = send_queue[link][0].flit;
          void'(send_queue[link].pop_front());
          credits--;
          flits_sent++;
          idle_ticks = 0;
        end else begin
          idle_ticks++;
        end
      end
    end
  end

  // Outputs change half a clk_core cycle after the edge, as a neighbor's launch would.
  always @(negedge clk_core) begin
    if (!rst_n) begin
      rx_vld  <= 1'b0;
      rx_flit <= '0;
      tx_crd  <= 1'b0;
    end else if (tick_seen) begin
      rx_vld  <= send_vld;
      rx_flit <= send_vld ? send_flit : '0;
      tx_crd  <= credit_pulse;
    end
  end

  always @(posedge clk_core)
    tick_seen <= tick;

  initial begin
    rx_vld               = 1'b0;
    rx_flit              = '0;
    tx_crd               = 1'b0;
    send_vld             = 1'b0;
    credit_pulse         = 1'b0;
    flits_sent           = 0;
    flits_received       = 0;
    since_switch_reset   = 0;
    since_switch_release = 0;
    credits              = 0;
    switch_credits       = 0;
  end

endmodule
