// Single-port 256-word by 128-bit SRAM with registered inputs and a registered read port.
module sram_256x128 (
  input  wire          clk,
  input  wire          ce,     // access this cycle
  input  wire          we,     // write when ce is high
  input  wire [7:0]    addr,
  input  wire [127:0]   wdata,
  output reg  [127:0]   rdata   // three cycles after a read request, held until the next read
);

  reg          ce_q;
  reg          we_q;
  reg  [7:0]    addr_q;
  reg  [127:0]   wdata_q;
  reg          read_q;
  wire [127:0]   rd_out;

  // INPUT REGISTERS
  always @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
    read_q  <= ce_q & ~we_q;
  end

  fakeram_256x128 u_macro (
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
