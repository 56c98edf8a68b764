// ============================================================================
// vsw_pkg.sv : shared sizes, flit fields and register defaults
// ============================================================================
package vsw_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int NUM_ENTRIES     = 12;
  localparam int NUM_SLOTS       = 16;
  localparam int NUM_LINKS       = 4;
  localparam int NUM_VAULTS      = 8;
  localparam int NUM_PARTITIONS  = 4;
  localparam int NUM_BANKS       = 8;
  localparam int FLIT_W          = 128;
  localparam int BEATS           = 4;

  // ---------------------------------------------------------------- request header
  localparam int TAG_LSB         = 0;
  localparam int TAG_W           = 8;
  localparam int WRITE_BIT       = 8;
  localparam int LINE_LSB        = 16;
  localparam int LINE_W          = 28;

  // ---------------------------------------------------------------- line address
  localparam int VAULT_LSB       = 0;
  localparam int VAULT_W         = 3;
  localparam int BANK_LSB        = 3;
  localparam int BANK_W          = 3;
  localparam int COL_LSB         = 6;
  localparam int COL_W           = 5;
  localparam int ROW_LSB         = 11;
  localparam int ROW_W           = 17;
  localparam int ENTRY_ADDR_W    = BANK_W + COL_W + ROW_W;

  // ---------------------------------------------------------------- response header
  localparam int STATUS_LSB      = 9;
  localparam int STATUS_W        = 2;
  localparam int RSP_VAULT_LSB   = 16;

  // ---------------------------------------------------------------- vault commands
  localparam logic [1:0] OP_ACT  = 2'b00;
  localparam logic [1:0] OP_RD   = 2'b01;
  localparam logic [1:0] OP_WR   = 2'b10;
  localparam logic [1:0] OP_PRE  = 2'b11;
  localparam int T_CCD           = 4;

  // ---------------------------------------------------------------- credits and buffers
  localparam int LINK_CREDITS    = 8;
  localparam int PARTNER_CREDITS = 255;   // most tx credits a partner may hold out
  localparam int LINK_CREDIT_WAIT = 16;
  localparam int RS_FIFO_DEPTH   = 8;
  localparam int EGRESS_DEPTH    = 64;

  // ---------------------------------------------------------------- registers
  localparam logic [31:0] ID_VALUE     = 32'h5653_0001;
  localparam logic [31:0] TIMING_RESET = 32'h0032_0733;
  localparam logic [7:0]  STARVE_RESET = 8'd8;

endpackage
