// Frame streamer that rotates window samples out of the history or a capture bank.
module capture_stream (
  input  wire         clk,
  input  wire         rst,
  input  wire         frame_start,
  input  wire         frame_src,
  input  wire [1:0]   frame_phase,
  input  wire         transmit_ready,  // history frozen on an aligned pair
  input  wire [7:0]   window_word,     // history address of word a
  input  wire [2:0]   window_offset,   // sample offset o within word a
  input  wire         rec_bank,
  output wire         hist_re,
  output wire [7:0]   hist_addr,
  input  wire [127:0] hist_rdata,
  output wire         cap_re,
  output wire [5:0]   cap_addr,
  output reg          cap_bank,
  input  wire [95:0]  cap_rdata,       // bank cap_bank
  output reg          ld_valid,
  output reg  [63:0]  ld_data
);

  reg        active;
  reg        src;
  reg [1:0]  phase;
  reg [6:0]  count;
  reg [7:0]  addr;
  reg [2:0]  first_lane;
  reg [2:0]  second_lane;
  reg        first_next;               // take the first sample from the following word
  reg        second_next;
  reg [3:0]  data_pipe;
  reg [5:0]  emit_pipe;
  wire       busy;
  wire       accept;
  wire [3:0] first_position;
  wire [3:0] second_position;
  wire       last_read;

  // FRAME REQUEST
  assign busy            = active | (|data_pipe);
  assign accept          = frame_start & ~busy & (frame_src | transmit_ready);
  assign first_position  = {1'b0, window_offset} + {2'b00, frame_phase};
  assign second_position = first_position + 4'd4;
  assign last_read       = src ? (count == 7'd63) : (count == 7'd64);

  always @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      src         <= 1'b0;
      phase       <= 2'd0;
      count       <= 7'd0;
      addr        <= 8'd0;
      cap_bank    <= 1'b0;
      first_lane  <= 3'd0;
      second_lane <= 3'd0;
      first_next  <= 1'b0;
      second_next <= 1'b0;
    end else if (accept) begin
      active      <= 1'b1;
      src         <= frame_src;
      phase       <= frame_phase;
      count       <= 7'd0;
      addr        <= frame_src ? 8'd0 : window_word;
      cap_bank    <= rec_bank;
      first_lane  <= first_position[2:0];
      second_lane <= second_position[2:0];
      first_next  <= first_position[3] & ~frame_src;
      second_next <= second_position[3] & ~frame_src;
    end else if (active) begin
      count <= count + 7'd1;
      addr  <= addr + 8'd1;
      if (last_read) begin
        active <= 1'b0;
      end
    end
  end

  // READS
  // A transmit frame reads 65 words and emits word w from reads w and w+1.
  assign hist_re   = active & ~src;
  assign hist_addr = addr;
  assign cap_re    = active & src;
  assign cap_addr  = addr[5:0];

  always @(posedge clk) begin
    if (rst) begin
      data_pipe <= 4'd0;
      emit_pipe <= 6'd0;
    end else begin
      data_pipe <= {data_pipe[2:0], active};
      emit_pipe <= {emit_pipe[4:0], active & (src | (count != 7'd0))};
    end
  end

  // TAPER LOOKUP
  // The word counter runs three stages behind the reads, so the coefficients meet their
  // samples at the multipliers.
  reg  [5:0]  taper_word;
  wire [14:0] first_coefficient;
  wire [14:0] second_coefficient;

  always @(posedge clk) begin
    if (rst) begin
      taper_word <= 6'd0;
    end else if (accept) begin
      taper_word <= 6'd0;
    end else if (emit_pipe[2]) begin
      taper_word <= taper_word + 6'd1;
    end
  end

  capture_taper u_taper (
    .clk                (clk),
    .word               (taper_word),
    .phase              (phase),
    .first_coefficient  (first_coefficient),
    .second_coefficient (second_coefficient)
  );

  // LANE SELECT
  reg  [15:0] first_sample;
  reg  [15:0] second_sample;
  reg  [15:0] first_previous;
  reg  [15:0] second_previous;
  wire [11:0] loop_first;
  wire [11:0] loop_second;
  wire [15:0] first_value;
  wire [15:0] second_value;

  assign loop_first   = cap_rdata[12 * phase +: 12];
  assign loop_second  = cap_rdata[48 + 12 * phase +: 12];
  assign first_value  = src ? {{4{loop_first[11]}}, loop_first} : hist_rdata[16 * first_lane +: 16];
  assign second_value = src ? {{4{loop_second[11]}}, loop_second} : hist_rdata[16 * second_lane +: 16];

  // Reads are back to back, so the previous sample is always the previous read
  always @(posedge clk) begin
    first_sample    <= first_value;
    second_sample   <= second_value;
    first_previous  <= first_sample;
    second_previous <= second_sample;
  end

  // WORD SELECT
  wire [15:0] first_out;
  wire [15:0] second_out;
  reg  [15:0] first_word;
  reg  [15:0] second_word;

  assign first_out  = (src | first_next) ? first_sample : first_previous;
  assign second_out = (src | second_next) ? second_sample : second_previous;

  always @(posedge clk) begin
    first_word  <= first_out;
    second_word <= second_out;
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into unsigned halves of 7 and 8 bits, so every product
  // finishes in one stage and the sum in the next.
  wire signed [15:0] first_signed;
  wire signed [15:0] second_signed;
  wire signed [7:0]  first_high_coefficient;
  wire signed [8:0]  first_low_coefficient;
  wire signed [7:0]  second_high_coefficient;
  wire signed [8:0]  second_low_coefficient;
  reg  signed [22:0] first_high;
  reg  signed [23:0] first_low;
  reg  signed [22:0] second_high;
  reg  signed [23:0] second_low;

  assign first_signed            = first_word;
  assign second_signed           = second_word;
  assign first_high_coefficient  = {1'b0, first_coefficient[14:8]};
  assign first_low_coefficient   = {1'b0, first_coefficient[7:0]};
  assign second_high_coefficient = {1'b0, second_coefficient[14:8]};
  assign second_low_coefficient  = {1'b0, second_coefficient[7:0]};

  always @(posedge clk) begin
    first_high  <= first_signed * first_high_coefficient;
    first_low   <= first_signed * first_low_coefficient;
    second_high <= second_signed * second_high_coefficient;
    second_low  <= second_signed * second_low_coefficient;
  end

  // PRODUCT SUM AND ROUNDING
  wire [30:0] first_sum;
  wire [30:0] second_sum;

  assign first_sum  = {first_high, 8'd0} + {{7{first_low[23]}}, first_low} + 31'd16384;
  assign second_sum = {second_high, 8'd0} + {{7{second_low[23]}}, second_low} + 31'd16384;

  always @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_data  <= 64'd0;
    end else begin
      ld_valid <= emit_pipe[5];
      ld_data  <= emit_pipe[5] ? {16'd0, second_sum[30:15], 16'd0, first_sum[30:15]} : 64'd0;
    end
  end

endmodule
