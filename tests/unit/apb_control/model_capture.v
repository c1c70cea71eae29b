// Stand-in for capture and alignment: pair timing, outcome and record.
module model_capture (
  input  wire        clk,
  input  wire        rst,
  input  wire        cap_start,
  output reg         cap_done,
  output reg         cap_ok,
  input  wire [31:0] word_count,
  output reg         rec_bank,
  output reg  [31:0] rec_capture_word,
  output reg  [31:0] rec_window_start,
  output reg  [15:0] rec_delay,
  output reg  [1:0]  rec_offset,
  output reg  [15:0] discard_count,
  output reg  [15:0] reject_count,
  input  wire [7:0]  fail_next,      // nonzero fails the pair, set by the testbench
  input  wire        stall,          // holds a pair in progress, set by the testbench
  input  wire [31:0] seed_in
);

  reg [15:0] timer;
  reg        running;
  reg [31:0] lfsr;

  always @(posedge clk) begin
    if (rst) begin
      cap_done         <= 1'b0;
      cap_ok           <= 1'b0;
      running          <= 1'b0;
      timer            <= 16'd0;
      rec_bank         <= 1'b0;
      rec_capture_word <= 32'd0;
      rec_window_start <= 32'd0;
      rec_delay        <= 16'd0;
      rec_offset       <= 2'd0;
      discard_count    <= 16'd0;
      reject_count     <= 16'd0;
      lfsr             <= seed_in | 32'd1;
    end else begin
      cap_done <= 1'b0;
      lfsr     <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      if (cap_start) begin
        running <= 1'b1;
        timer   <= 16'd20 + {12'd0, lfsr[3:0]};
      end else if (running & ~stall) begin
        timer <= timer - 16'd1;
        if (timer == 16'd0) begin
          running  <= 1'b0;
          cap_done <= 1'b1;
          cap_ok   <= (fail_next == 8'd0);
          if (fail_next != 8'd0) begin
            if (lfsr[4]) begin
              discard_count <= discard_count + 16'd1;
            end else begin
              reject_count <= reject_count + 16'd1;
            end
          end else begin
            rec_bank         <= ~rec_bank;
            rec_capture_word <= word_count;
            rec_window_start <= lfsr;
            rec_delay        <= lfsr[23:8];
            rec_offset       <= lfsr[1:0];
          end
        end
      end
    end
  end

endmodule
