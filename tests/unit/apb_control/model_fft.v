// Stand-in for the FFT engine: busy time, done pulse and the twiddle memory.
module model_fft (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire        hold,       // keeps the engine busy, set by the testbench
  output wire        busy,
  output reg         done,
  input  wire        tw_we,
  input  wire [5:0]  tw_addr,
  input  wire [27:0] tw_wdata,
  output reg  [31:0] tw_writes
);

  reg [27:0] twiddle [0:63];
  reg [7:0]  timer;
  reg        running;

  assign busy = running | hold;

  always @(posedge clk) begin
    if (tw_we) begin
      twiddle[tw_addr] <= tw_wdata;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      done      <= 1'b0;
      timer     <= 8'd0;
      tw_writes <= 32'd0;
    end else begin
      done <= 1'b0;
      if (tw_we) begin
        tw_writes <= tw_writes + 32'd1;
      end
      if (start) begin
        running <= 1'b1;
        timer   <= 8'd12;
      end else if (running) begin
        timer <= timer - 8'd1;
        if (timer == 8'd0) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
