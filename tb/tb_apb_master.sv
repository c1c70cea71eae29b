module tb_apb_master (
  input  wire        pclk,
  input  wire        presetn,
  output reg         psel,
  output reg         penable,
  output reg         pwrite,
  output reg  [11:0] paddr,
  output reg  [31:0] pwdata,
  output reg  [3:0]  pstrb,
  output reg  [2:0]  pprot,
  input  wire [31:0] prdata,
  input  wire        pready,
  input  wire        pslverr
);

  localparam integer WAIT_LIMIT = 400;   // pclk cycles in the access phase before a hang is declared

  integer  transfers;
  integer  hangs;
  integer  last_waits;
  integer  abandoned;
  reg      last_abandoned;
  realtime last_setup_time;
  realtime last_end_time;
  reg      busy;

  initial begin
    psel            = 1'b0;
    penable         = 1'b0;
    pwrite          = 1'b0;
    paddr           = 12'd0;
    pwdata          = 32'd0;
    pstrb           = 4'd0;
    pprot           = 3'd0;
    transfers       = 0;
    hangs           = 0;
    last_waits      = 0;
    abandoned       = 0;
    last_abandoned  = 1'b0;
    last_setup_time = 0;
    last_end_time   = 0;
    busy            = 1'b0;
  end

  // One transfer. The setup phase starts at the next pclk edge, and the task returns on the
  // edge that ends the access phase. Like any master on the same reset, it drops a transfer when
  // presetn falls.
  task automatic transfer(input bit write, input [11:0] addr, input [31:0] data, input [3:0] strb,
                          output [31:0] rdata, output bit error);
    integer waits;

    busy = 1'b1;
    @(posedge pclk);
    last_setup_time = $realtime;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? data : 32'hDEAD_BEEF;
    pstrb   <= write ? strb : 4'd0;
    pprot   <= 3'd2;

    @(posedge pclk);
    penable <= 1'b1;

    waits = 0;
    @(posedge pclk);
    while (!pready && presetn && waits < WAIT_LIMIT) begin
      waits = waits + 1;
      @(posedge pclk);
    end

    rdata = prdata;
    error = pslverr;
    last_abandoned = !pready && !presetn;
    if (last_abandoned) begin
      abandoned = abandoned + 1;
      error = 1'b1;
    end else if (!pready) begin
      hangs = hangs + 1;
      error = 1'b1;
      rdata = 32'hXXXX_XXXX;
    end
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
    last_waits    = waits;
    last_end_time = $realtime;
    transfers     = transfers + 1;
    busy          = 1'b0;
  endtask

  task automatic write(input [11:0] addr, input [31:0] data, output bit error);
    bit [31:0] ignored;
    transfer(1'b1, addr, data, 4'hF, ignored, error);
  endtask

  task automatic read(input [11:0] addr, output [31:0] data, output bit error);
    transfer(1'b0, addr, 32'd0, 4'd0, data, error);
  endtask

endmodule
