// Stand-in for the correction filter's tap banks, swap and word counter.
module model_filter #(
  parameter TAPS = 3
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       tap_we,
  input  wire [$clog2(4*TAPS)-1:0]  tap_index,
  input  wire [7:0]                 tap_wdata,
  input  wire                       swap_req,
  input  wire                       swap_hold,     // delays the swap, set by the testbench
  output reg                        swap_pending,
  output reg  [31:0]                swap_word,
  output reg  [32*TAPS-1:0]         active_taps,
  output reg  [32*TAPS-1:0]         shadow_taps,
  output reg  [31:0]                word_count
);

  always @(posedge clk) begin
    if (rst) begin
      word_count   <= 32'd0;
      swap_pending <= 1'b0;
      swap_word    <= 32'd0;
      active_taps  <= {32*TAPS{1'b0}};
      shadow_taps  <= {32*TAPS{1'b0}};
    end else begin
      word_count <= word_count + 32'd1;
      if (tap_we) begin
        shadow_taps[tap_index*8 +: 8] <= tap_wdata;
      end
      if (swap_req) begin
        swap_pending <= 1'b1;
      end
      if (swap_pending & ~swap_hold & (word_count[5:0] == 6'd0)) begin
        active_taps  <= shadow_taps;
        swap_word    <= word_count;
        swap_pending <= 1'b0;
      end
    end
  end

endmodule
