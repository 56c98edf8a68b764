// ============================================================================
// vsw_scoreboard.sv : request tracking and response checks at the links
// ============================================================================
module vsw_scoreboard
  import vsw_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         tick,
  input  logic         rst_n,
  input  logic [3:0]   rx_vld,
  input  flit_t        rx_flit [LINKS],
  input  logic [3:0]   tx_vld,
  input  flit_t        tx_flit [LINKS],
  input  int           switch_credits [LINKS]
);

  localparam int SOURCE_INITIAL = -1;
  localparam int SOURCE_UNKNOWN = -2;

  typedef struct {
    bit          valid;
    bit          write;
    int          vault;
    addr_t       addr;
    int          source;
    bit          has_reference;
    logic [31:0] reference;
    logic [18:0] reference_header;
    longint      sent;
  } request_t;

  request_t    requests [LINKS][TAGS];
  bit          reference_set  [LINKS][TAGS];
  logic [31:0] reference_seed [LINKS][TAGS];
  logic [18:0] reference_header [LINKS][TAGS];
  bit          reference_close [LINKS][TAGS];
  longint      finish_tick [LINKS][TAGS];

  int          image [logic [27:0]];
  line_t       write_data [int];
  bit          write_done [int];
  longint      header_tick [logic [27:0]];
  realtime     header_time [logic [27:0]];
  realtime     data_time   [logic [27:0]];
  int          header_link [logic [27:0]];
  bit          header_write [logic [27:0]];
  int          write_count;

  // inbound parse
  int          in_beats_left [LINKS];
  int          in_write      [LINKS];
  logic [27:0] in_key        [LINKS];
  line_t       in_line       [LINKS];

  // outbound parse
  bit          out_open      [LINKS];
  int          out_beats     [LINKS];
  logic [7:0]  out_tag       [LINKS];
  line_t       out_line      [LINKS];
  int          credit_ticks  [LINKS];

  longint      ticks;
  int          flits_in  [LINKS];
  int          flits_out [LINKS];
  int          responses;
  int          read_checks;
  int          reference_checks;

  // ------------------------------------------------------------------ stimulus side
  // A close request may follow another link's header to its address one link cycle
  // later, because its sequence keeps the partition's bus idle around it.
  function automatic void expect_response(int link, int tag, logic [18:0] header, logic [31:0] seed,
                                          bit close = 1'b0);
    reference_set[link][tag]    = 1'b1;
    reference_seed[link][tag]   = seed;
    reference_header[link][tag] = header;
    reference_close[link][tag]  = close;
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int link = 0; link < LINKS; link++)
      for (int tag = 0; tag < TAGS; tag++)
        if (requests[link][tag].valid || tag_busy[link][tag])
          count++;
    return count;
  endfunction

  function automatic logic [27:0] key_of(int vault, addr_t addr);
    return {vault[2:0], addr};
  endfunction

  // ------------------------------------------------------------------ inbound
  function automatic void take_request(int link, flit_t flit);
    logic [7:0]  tag   = flit[7:0];
    bit          write = flit[8];
    int          vault = int'(flit[18:16]);
    addr_t       addr  = flit[43:19];
    logic [27:0] key   = key_of(vault, addr);

    if (flit[15:9] != 0 || flit[127:44] != 0)
      fail($sformatf("bench: link %0d sent reserved header bits", link));
    if (requests[link][tag].valid)
      fail($sformatf("bench: link %0d reused tag %0d while outstanding", link, tag));

    if (header_tick.exists(key) && header_link[key] != link &&
        ticks - header_tick[key] < ((reference_set[link][tag] && reference_close[link][tag]) ? 1 : 4) &&
        (write || header_write[key]))
      fail($sformatf("bench: links %0d and %0d sent one address %0d ticks apart, so its order is free",
                     header_link[key], link, ticks - header_tick[key]));
    header_tick[key]  = ticks;
    header_time[key]  = $realtime;
    header_link[key]  = link;
    header_write[key] = write;

    requests[link][tag].valid         = 1'b1;
    requests[link][tag].write         = write;
    requests[link][tag].vault         = vault;
    requests[link][tag].addr          = addr;
    requests[link][tag].sent          = ticks;
    requests[link][tag].has_reference = reference_set[link][tag];
    requests[link][tag].reference     = reference_seed[link][tag];
    requests[link][tag].reference_header = reference_header[link][tag];
    reference_set[link][tag]          = 1'b0;

    if (write) begin
      requests[link][tag].source = write_count;
      image[key]                 = write_count;
      write_done[write_count]    = 1'b0;
      in_write[link]             = write_count;
      in_key[link]               = key;
      in_beats_left[link]        = 4;
      write_count++;
    end else begin
      requests[link][tag].source = image.exists(key) ? image[key] : SOURCE_INITIAL;
    end
  endfunction

  function automatic void take_data(int link, flit_t flit);
    int beat = 4 - in_beats_left[link];
    in_line[link][128*beat +: 128] = flit;
    in_beats_left[link]--;
    if (in_beats_left[link] == 0) begin
      write_data[in_write[link]] = in_line[link];
      write_done[in_write[link]] = 1'b1;
      data_time[in_key[link]]    = $realtime;
    end
  endfunction

  // ------------------------------------------------------------------ outbound
  function automatic line_t expected_line(int link, logic [7:0] tag, output bit known);
    request_t request = requests[link][tag];
    known = 1'b1;
    if (request.source == SOURCE_UNKNOWN) begin
      known = 1'b0;
      return '0;
    end
    if (request.source == SOURCE_INITIAL)
      return pattern(initial_seed(request.vault, request.addr));
    if (!write_done[request.source])
      fail($sformatf("link %0d tag %0d: read answered before the data of the write it follows", link, tag));
    return write_data[request.source];
  endfunction

  function automatic void check_read(int link, logic [7:0] tag, line_t line);
    request_t request = requests[link][tag];
    bit       known;
    line_t    expected = expected_line(link, tag, known);
    line_t    reference;

    read_checks++;
    if (known && line !== expected)
      fail($sformatf("link %0d tag %0d vault %0d bank %0d row %0d column %0d: read data %0h, expected %0h",
                     link, tag, request.vault, addr_bank(request.addr), addr_row(request.addr),
                     addr_column(request.addr), line[63:0], expected[63:0]));
    if (request.has_reference) begin
      reference_checks++;
      reference = request.reference == 0 ? pattern(initial_seed(request.vault, request.addr))
                                          : pattern(request.reference);
      if (line !== reference)
        fail($sformatf("link %0d tag %0d: read data differs from the reference model (seed %0h)",
                       link, tag, request.reference));
      if (known && expected !== reference)
        fail($sformatf("bench: link %0d tag %0d: request order differs from the reference model", link, tag));
    end
  endfunction

  function automatic void finish_request(int link, logic [7:0] tag);
    requests[link][tag].valid = 1'b0;
    tag_busy[link][tag]       = 1'b0;
    finish_tick[link][tag]    = ticks;
    responses++;
  endfunction

  function automatic void take_response(int link, flit_t flit);
    logic [7:0] tag;

    if (!out_open[link]) begin
      tag = flit[7:0];
      if (flit[10:9] != 2'b00)
        fail($sformatf("link %0d tag %0d: status %0d", link, tag, flit[10:9]));
      if (flit[15:11] != 0 || flit[127:19] != 0)
        fail($sformatf("link %0d tag %0d: nonzero reserved response bits %0h", link, tag, flit));
      if (requests[link][tag].valid && requests[link][tag].has_reference &&
          flit[18:0] != requests[link][tag].reference_header)
        fail($sformatf("link %0d tag %0d: response header %05h, reference model %05h", link, tag, flit[18:0],
                       requests[link][tag].reference_header));
      if (!requests[link][tag].valid) begin
        fail($sformatf("link %0d: response with tag %0d and no request", link, tag));
        if (!flit[8]) begin
          out_open[link]  = 1'b1;
          out_beats[link] = 0;
          out_tag[link]   = tag;
        end
        return;
      end
      if (flit[8] != requests[link][tag].write)
        fail($sformatf("link %0d tag %0d: response write bit %0d for a %s", link, tag, flit[8],
                       requests[link][tag].write ? "write" : "read"));
      if (int'(flit[18:16]) != requests[link][tag].vault)
        fail($sformatf("link %0d tag %0d: response from vault %0d for vault %0d", link, tag, flit[18:16],
                       requests[link][tag].vault));
      if (requests[link][tag].write) begin
        finish_request(link, tag);
      end else begin
        out_open[link]  = 1'b1;
        out_beats[link] = 0;
        out_tag[link]   = tag;
      end
    end else begin
      out_line[link][128*out_beats[link] +: 128] = flit;
      out_beats[link]++;
      if (out_beats[link] == 4) begin
        out_open[link] = 1'b0;
        if (requests[link][out_tag[link]].valid && !requests[link][out_tag[link]].write) begin
          check_read(link, out_tag[link], out_line[link]);
          finish_request(link, out_tag[link]);
        end
      end
    end
  endfunction

  // ------------------------------------------------------------------ reset
  function automatic void drop_all();
    for (int link = 0; link < LINKS; link++) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (requests[link][tag].valid && requests[link][tag].write)
          image[key_of(requests[link][tag].vault, requests[link][tag].addr)] = SOURCE_UNKNOWN;
        requests[link][tag].valid = 1'b0;
        reference_set[link][tag]  = 1'b0;
        reference_close[link][tag] = 1'b0;
        tag_busy[link][tag]       = 1'b0;
      end
      in_beats_left[link] = 0;
      out_open[link]      = 1'b0;
      credit_ticks[link]  = 0;
    end
  endfunction

  // ------------------------------------------------------------------ monitor
  always @(posedge clk_core) begin
    if (tick) begin
      ticks++;
      if (!rst_n) begin
        drop_all();
      end else begin
        for (int link = 0; link < LINKS; link++) begin
          if (rx_vld[link]) begin
            flits_in[link]++;
            if (in_beats_left[link] > 0)
              take_data(link, rx_flit[link]);
            else
              take_request(link, rx_flit[link]);
          end

          // The switch's own count lags the partner's by the credit and flit pipelines, so a
          // gap is judged only when the partner has left it most of its credits.
          credit_ticks[link] = (switch_credits[link] >= PARTNER_BUFFER - 2) ? credit_ticks[link] + 1 : 0;
          if (tx_vld[link]) begin
            flits_out[link]++;
            take_response(link, tx_flit[link]);
          end else if (out_open[link]) begin
            if (credit_ticks[link] > 6)
              fail($sformatf("link %0d: gap inside a read response while the switch held credits", link));
          end
        end
      end
    end
  end

  initial begin
    ticks            = 0;
    write_count      = 0;
    responses        = 0;
    read_checks      = 0;
    reference_checks = 0;
    for (int link = 0; link < LINKS; link++) begin
      flits_in[link]      = 0;
      flits_out[link]     = 0;
      in_beats_left[link] = 0;
      out_open[link]      = 1'b0;
      credit_ticks[link]  = 0;
    end
  end

endmodule
