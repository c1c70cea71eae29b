// Single-port 128-word by 64-bit SRAM with registered inputs and a registered read port.
module sram_128x64 (
  input  wire          clk,
  input  wire          ce,     // access this cycle
  input  wire          we,     // write when ce is high
  input  wire [6:0]    addr,
  input  wire [63:0]   wdata,
  output reg  [63:0]   rdata   // three cycles after a read request, held until the next read
);

  reg          ce_q;
  reg          we_q;
  reg  [6:0]    addr_q;
  reg  [63:0]   wdata_q;
  reg          read_q;
  wire [63:0]   rd_out;

  // INPUT REGISTERS
  always @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
    read_q  <= ce_q & ~we_q;
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (read_q) begin
      rdata <= rd_out;
    end
  end

endmodule
