// Two-clock 64-word by 64-bit register file with registered write and read ports.
module regfile_64x64 (
  input  wire        wclk,
  input  wire        we,      // write this wclk cycle
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire        rclk,
  input  wire        re,      // read this rclk cycle
  input  wire [5:0]  raddr,
  output reg  [63:0] rdata    // three rclk cycles after a read request, held until the next read
);

  reg        we_q;
  reg [5:0]  waddr_q;
  reg [63:0] wdata_q;
  reg        re_q;
  reg [5:0]  raddr_q;
  reg        read_q;
  wire [63:0] rdata_out;

  // WRITE PORT
  always @(posedge wclk) begin
    we_q    <= we;
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // READ PORT
  always @(posedge rclk) begin
    re_q    <= re;
    raddr_q <= raddr;
    read_q  <= re_q;
  end

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re_q),
    .raddr_in  (raddr_q),
    .rdata_out (rdata_out)
  );

  always @(posedge rclk) begin
    if (read_q) begin
      rdata <= rdata_out;
    end
  end

endmodule
