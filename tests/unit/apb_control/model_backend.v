// Stand-in for the accumulator, the solver and the refit.
module model_backend #(
  parameter TAPS = 3
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       acc_start,
  output reg                        acc_busy,
  output reg                        acc_done,
  input  wire                       sv_start,
  output reg                        sv_busy,
  output reg                        sv_done,
  output reg  [6:0]                 flagged_count,
  input  wire [6:0]                 flagged_next,   // set by the testbench
  input  wire                       rf_start,
  output reg                        rf_busy,
  output reg                        rf_done,
  output reg                        rf_saturated,
  input  wire                       saturate_next,  // set by the testbench
  output reg                        rf_fft_start,
  input  wire                       fft_done,
  output reg                        tap_we,
  output reg  [$clog2(4*TAPS)-1:0]  tap_index,
  output reg  [7:0]                 tap_wdata
);

  reg [7:0] acc_timer;
  reg [7:0] sv_timer;
  reg [2:0] rf_step;
  reg [7:0] rf_tap;
  reg [4:0] rf_count;

  always @(posedge clk) begin
    if (rst) begin
      acc_busy      <= 1'b0;
      acc_done      <= 1'b0;
      acc_timer     <= 8'd0;
      sv_busy       <= 1'b0;
      sv_done       <= 1'b0;
      sv_timer      <= 8'd0;
      flagged_count <= 7'd0;
      rf_busy       <= 1'b0;
      rf_done       <= 1'b0;
      rf_saturated  <= 1'b0;
      rf_fft_start  <= 1'b0;
      rf_step       <= 3'd0;
      rf_tap        <= 8'd0;
      rf_count      <= 5'd0;
      tap_we        <= 1'b0;
      tap_index     <= 0;
      tap_wdata     <= 8'd0;
    end else begin
      acc_done     <= 1'b0;
      sv_done      <= 1'b0;
      rf_done      <= 1'b0;
      rf_fft_start <= 1'b0;
      tap_we       <= 1'b0;
      tap_index    <= 0;
      tap_wdata    <= 8'd0;

      if (acc_start) begin
        acc_busy  <= 1'b1;
        acc_timer <= 8'd9;
      end else if (acc_busy) begin
        acc_timer <= acc_timer - 8'd1;
        if (acc_timer == 8'd0) begin
          acc_busy <= 1'b0;
          acc_done <= 1'b1;
        end
      end

      if (sv_start) begin
        sv_busy  <= 1'b1;
        sv_timer <= 8'd15;
      end else if (sv_busy) begin
        sv_timer <= sv_timer - 8'd1;
        if (sv_timer == 8'd0) begin
          sv_busy       <= 1'b0;
          sv_done       <= 1'b1;
          flagged_count <= flagged_next;
        end
      end

      // One inverse transform, then every shadow tap written with a ramp
      if (rf_start) begin
        rf_busy      <= 1'b1;
        rf_step      <= 3'd1;
        rf_fft_start <= 1'b1;
        rf_tap       <= rf_tap + 8'd17;
      end else if (rf_step == 3'd1) begin
        if (fft_done) begin
          rf_step  <= 3'd2;
          rf_count <= 5'd0;
        end
      end else if (rf_step == 3'd2) begin
        tap_we    <= 1'b1;
        tap_index <= rf_count[$clog2(4*TAPS)-1:0];
        tap_wdata <= rf_tap + {3'd0, rf_count};
        rf_count  <= rf_count + 5'd1;
        if (rf_count == 4 * TAPS - 1) begin
          rf_step <= 3'd3;
        end
      end else if (rf_step == 3'd3) begin
        rf_step      <= 3'd0;
        rf_busy      <= 1'b0;
        rf_done      <= 1'b1;
        rf_saturated <= saturate_next;
      end
    end
  end

endmodule
