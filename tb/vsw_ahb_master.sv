// ============================================================================
// vsw_ahb_master.sv : AHB-Lite master for register access
// ============================================================================
module vsw_ahb_master
  import vsw_tb_pkg::*;
(
  input  logic        clk_fab,
  input  logic        hresetn,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE      = 2'b00;
  localparam logic [1:0] NONSEQ    = 2'b10;
  localparam int         MAX_WAITS = 16;

  int     transfers;
  int     errors_seen;
  int     longest_wait;
  logic   aborted;

  // Rising edges of clk_fab, and the edges that sampled the last address phase and ended
  // its data phase. A task that wakes on an edge still reads the count from before it.
  longint edges;
  longint address_edge;
  longint end_edge;

  always @(posedge clk_fab)
    edges <= edges + 1;

  // ------------------------------------------------------------------ bus idle
  task automatic drive_idle();
    hsel   <= 1'b0;
    htrans <= IDLE;
    haddr  <= '0;
    hwrite <= 1'b0;
    hsize  <= 3'b010;
  endtask

  // Drives are placed half a clk_fab cycle after the edge; results are taken at the edge.
  // A transfer cut by ahb_hresetn returns with aborted set.
  task automatic transfer(input logic [31:0] addr, input bit write, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int waits = 0;
    aborted = 1'b0;
    error   = 1'b0;
    rdata   = '0;

    // address phase
    @(negedge clk_fab);
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    hsel   <= 1'b1;
    htrans <= NONSEQ;
    haddr  <= addr;
    hwrite <= write;
    hsize  <= size;
    @(posedge clk_fab);
    while (!hreadyout && hresetn)
      @(posedge clk_fab);
    address_edge = edges + 1;
    if (!hresetn) begin
      aborted = 1'b1;
      drive_idle();
      return;
    end

    // data phase
    @(negedge clk_fab);
    drive_idle();
    hwdata <= write ? data : 32'h0;
    forever begin
      @(posedge clk_fab);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (hresp && !hreadyout) begin
        error = 1'b1;
      end else if (hreadyout) begin
        if (error && !hresp)
          fail("AHB: ERROR response lasted one cycle");
        if (!error && hresp)
          fail("AHB: ERROR response without its first cycle");
        rdata    = hrdata;
        error    = error | hresp;
        end_edge = edges + 1;
        break;
      end
      waits++;
      if (waits > MAX_WAITS) begin
        fail($sformatf("AHB: transfer to %08h stalled for %0d cycles", addr, waits));
        break;
      end
    end
    if (waits > longest_wait)
      longest_wait = waits;
    transfers++;
    if (error)
      errors_seen++;
  endtask

  // A write with a read in its data phase, as a pipelined master issues them.
  task automatic write_then_read(input logic [31:0] write_addr, input logic [31:0] data,
                                 input logic [31:0] read_addr, output logic [31:0] rdata, output bit error);
    int waits = 0;
    error = 1'b0;
    rdata = '0;

    @(negedge clk_fab);
    hsel   <= 1'b1;
    htrans <= NONSEQ;
    haddr  <= write_addr;
    hwrite <= 1'b1;
    hsize  <= 3'b010;
    do @(posedge clk_fab); while (!hreadyout);

    @(negedge clk_fab);
    haddr  <= read_addr;
    hwrite <= 1'b0;
    hwdata <= data;
    do begin
      @(posedge clk_fab);
      error = error | hresp;
      waits++;
    end while (!hreadyout && waits < 2 * MAX_WAITS);

    @(negedge clk_fab);
    drive_idle();
    hwdata <= '0;
    do begin
      @(posedge clk_fab);
      error = error | hresp;
      waits++;
    end while (!hreadyout && waits < 2 * MAX_WAITS);
    rdata = hrdata;
    if (waits > 2 * MAX_WAITS)
      fail($sformatf("AHB: pipelined write and read stalled for %0d cycles", waits));
    transfers += 2;
  endtask

  task automatic write_word(input logic [31:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(addr, 1'b1, data, 3'b010, unused, error);
  endtask

  task automatic read_word(input logic [31:0] addr, output logic [31:0] data, output bit error);
    transfer(addr, 1'b0, 32'h0, 3'b010, data, error);
  endtask

  // ------------------------------------------------------------------ output timing
  // HREADYOUT and HRESP come from flops on the port's clock, so they move only in the time
  // step of one of its rising edges.
  realtime last_edge;

  always @(posedge clk_fab)
    last_edge = $realtime;

  always @(hreadyout or hresp)
    if (edges > 0 && $realtime != last_edge)
      fail($sformatf("AHB: HREADYOUT or HRESP changed at %0.3f ns, between edges of the port clock", $realtime));

  // ------------------------------------------------------------------ reset
  always @(negedge hresetn) begin
    drive_idle();
    hwdata <= '0;
  end

  initial begin
    hsel         = 1'b0;
    htrans       = IDLE;
    haddr        = '0;
    hwrite       = 1'b0;
    hsize        = 3'b010;
    hwdata       = '0;
    transfers    = 0;
    errors_seen  = 0;
    longest_wait = 0;
    aborted      = 1'b0;
    edges        = 0;
    address_edge = 0;
    end_edge     = 0;
    last_edge    = 0.0;
  end

endmodule
