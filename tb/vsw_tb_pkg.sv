// ============================================================================
// vsw_tb_pkg.sv : testbench types, data patterns and shared state
// ============================================================================
package vsw_tb_pkg;

  typedef logic [127:0] flit_t;
  typedef logic [511:0] line_t;
  typedef logic [24:0]  addr_t;

  // ---------------------------------------------------------------- sizes
  localparam int LINKS           = 4;
  localparam int VAULTS          = 8;
  localparam int TAGS            = 256;
  localparam int LINK_CREDITS    = 8;
  localparam int PARTNER_BUFFER  = 8;
  localparam int CREDIT_WAIT     = 16;
  localparam int SLOTS           = 16;
  localparam int T_CCD           = 4;
  localparam logic [31:0] TIMING_RESET = 32'h0032_0733;
  localparam logic [7:0]  STARVE_RESET = 8'd8;
  localparam logic [31:0] ID_VALUE     = 32'h5653_0001;

  localparam logic [1:0] OP_ACT = 2'b00;
  localparam logic [1:0] OP_RD  = 2'b01;
  localparam logic [1:0] OP_WR  = 2'b10;
  localparam logic [1:0] OP_PRE = 2'b11;

  // ---------------------------------------------------------------- shared state
  typedef struct {
    flit_t flit;
    int    gap;
    bit    header;
    bit    held;
  } send_t;

  send_t send_queue [LINKS][$];
  bit    tag_busy   [LINKS][TAGS];
  int    errors;
  int    error_limit = 30;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("%0t ns ERROR %s", $time, message);
  endfunction

  // ---------------------------------------------------------------- random
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref logic [31:0] state, input int percent);
    logic [31:0] value = next_random(state);
    return (value % 100) < percent;
  endfunction

  // ---------------------------------------------------------------- data patterns
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Seeds below 0x8000_0000 name write payloads; the initial image uses the rest.
  function automatic line_t pattern(logic [31:0] seed);
    line_t line;
    for (int word = 0; word < 16; word++)
      line[32*word +: 32] = mix32(seed ^ (word * 32'h9e37_79b9));
    return line;
  endfunction

  function automatic logic [31:0] initial_seed(int vault, addr_t addr);
    return {4'h8, vault[2:0], addr};
  endfunction

  // ---------------------------------------------------------------- address fields
  function automatic addr_t make_addr(int bank, int column, int row);
    return {row[16:0], column[4:0], bank[2:0]};
  endfunction

  function automatic int addr_bank(addr_t addr);
    return int'(addr[2:0]);
  endfunction

  function automatic int addr_column(addr_t addr);
    return int'(addr[7:3]);
  endfunction

  function automatic int addr_row(addr_t addr);
    return int'(addr[24:8]);
  endfunction

  // ---------------------------------------------------------------- flits
  function automatic flit_t request_header(logic [7:0] tag, bit write, int vault, addr_t addr);
    flit_t flit = '0;
    flit[7:0]   = tag;
    flit[8]     = write;
    flit[43:16] = {addr, vault[2:0]};
    return flit;
  endfunction

  function automatic flit_t response_header(logic [7:0] tag, bit write, int vault);
    flit_t flit = '0;
    flit[7:0]   = tag;
    flit[8]     = write;
    flit[18:16] = vault[2:0];
    return flit;
  endfunction

  // ---------------------------------------------------------------- timing register
  function automatic int timing_field(logic [31:0] timing, int lsb, int width);
    int value = int'((timing >> lsb) & ((32'd1 << width) - 1));
    return (value == 0) ? 1 : value;
  endfunction

endpackage
