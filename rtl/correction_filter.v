// Eight-lane polyphase correction filter with active and shadow tap banks.
module correction_filter #(
  parameter TAPS = 3
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       scan_en,

  input  wire                       tx_valid,
  input  wire [127:0]               tx_data,

  output reg                        dac_valid,
  output reg  [111:0]               dac_code,

  output wire [127:0]               sent_word,
  output wire [31:0]                word_count,

  input  wire                       tap_we,
  input  wire [$clog2(4*TAPS)-1:0]  tap_index,
  input  wire [7:0]                 tap_wdata,
  input  wire                       swap_req,
  output reg                        swap_pending,
  output reg  [31:0]                swap_word,
  output wire [32*TAPS-1:0]         active_taps,
  output wire [32*TAPS-1:0]         shadow_taps
);

  localparam BANK_TAPS = 4 * TAPS;
  localparam FIRST     = -((TAPS - 1) / 2);   // offset of tap 0

  // INPUT REGISTER
  reg [127:0] input_word;
  reg         input_valid;

  // Not reset, because the banks clear with the core and zero taps read no neighbours
  always @(posedge clk) begin
    if (!tx_valid) begin
      input_word <= 128'd0;
    end else begin
      input_word <= tx_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tx_valid;
    end
  end

  // LOOK-AHEAD WORD
  reg [127:0] look_word;
  reg [15:0]  left_sample;    // lane 7 of the word before
  reg         look_valid;

  always @(posedge clk) begin
    look_word   <= input_word;
    left_sample <= look_word[127:112];
  end

  always @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= input_valid;
    end
  end

  // Slot s holds the sample at offset s - 1 from lane 0 of the look-ahead word
  wire [16*11-1:0] window = {input_word[31:0], look_word, left_sample};

  // WORD COUNTER
  // The carry into the high half is registered a cycle early to keep both incrementers at 16 bits.
  reg  [15:0] count_low;
  reg  [15:0] count_high;
  reg         low_full;
  wire [15:0] count_low_next  = count_low + 16'd1;
  wire [15:0] count_high_next = count_high + {15'd0, low_full};

  always @(posedge clk) begin
    if (rst) begin
      count_low  <= 16'd0;
      count_high <= 16'd0;
      low_full   <= 1'b0;
    end else begin
      count_low  <= count_low_next;
      count_high <= count_high_next;
      low_full   <= (count_low == 16'hfffe);
    end
  end

  assign word_count = {count_high, count_low};

  // SWAP CONTROL
  // The word multiplied in a cycle has the count word_count + 5, so the bank is copied at the end
  // of block position 58 to reach word 64 with the new taps.
  wire copy_cycle = (count_low[5:0] == 6'd58);
  wire last_cycle = (count_low[5:0] == 6'd63);
  reg  swap_waiting;
  reg  swap_copied;
  wire copy           = (swap_waiting | swap_req) & copy_cycle;
  wire waiting_next   = (swap_waiting | swap_req) & ~copy_cycle;
  wire copied_next    = copy | (swap_copied & ~last_cycle);

  always @(posedge clk) begin
    if (rst) begin
      swap_waiting <= 1'b0;
      swap_copied  <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      swap_waiting <= waiting_next;
      swap_copied  <= copied_next;
      swap_pending <= waiting_next | copied_next;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      swap_word <= 32'd0;
    end else if (swap_copied && last_cycle) begin
      swap_word <= {count_high_next, count_low_next};
    end
  end

  // SHADOW BANK
  wire [8*BANK_TAPS-1:0] shadow;
  wire [7:0]             write_data = rst ? 8'd0 : tap_wdata;

  genvar k;
  generate
    for (k = 0; k < BANK_TAPS; k = k + 1) begin : shadow_tap
      wire      tap_clock;
      reg [7:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rst | (tap_we & (tap_index == k))),
        .test_enable (scan_en),
        .gclk        (tap_clock)
      );

      always @(posedge tap_clock) begin
        value <= write_data;
      end

      assign shadow[8*k +: 8] = value;
    end
  endgenerate

  // ACTIVE BANK
  reg  [8*BANK_TAPS-1:0] active;
  wire                   active_clock;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst | copy),
    .test_enable (scan_en),
    .gclk        (active_clock)
  );

  always @(posedge active_clock) begin
    if (rst) begin
      active <= {8*BANK_TAPS{1'b0}};
    end else begin
      active <= shadow;
    end
  end

  assign active_taps = active;
  assign shadow_taps = shadow;

  // BOOTH DIGITS
  // Three bits per digit, {neg, two, one}, four digits per tap, decoded once for both lanes of a phase
  wire [12*BANK_TAPS-1:0] digits;

  genvar digit;
  generate
    for (k = 0; k < BANK_TAPS; k = k + 1) begin : decode
      wire [8:0] bits = {active[8*k +: 8], 1'b0};

      for (digit = 0; digit < 4; digit = digit + 1) begin : booth
        wire high   = bits[2*digit + 2];
        wire middle = bits[2*digit + 1];
        wire low    = bits[2*digit];

        assign digits[12*k + 3*digit]     = middle ^ low;
        assign digits[12*k + 3*digit + 1] = (high & ~middle & ~low) | (~high & middle & low);
        assign digits[12*k + 3*digit + 2] = high;
      end
    end
  endgenerate

  // LANES
  wire [111:0] codes;

  genvar lane;
  genvar tap;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
      wire [TAPS*16-1:0] samples;

      for (tap = 0; tap < TAPS; tap = tap + 1) begin : gather
        assign samples[16*tap +: 16] = window[16*(lane + FIRST + tap + 1) +: 16];
      end

      filter_lane #(
        .TAPS (TAPS)
      ) u_lane (
        .clk     (clk),
        .samples (samples),
        .digits  (digits[12*TAPS*(lane % 4) +: 12*TAPS]),
        .code    (codes[14*lane +: 14])
      );

      assign sent_word[16*lane +: 16] = {{2{dac_code[14*lane + 13]}}, dac_code[14*lane +: 14]};
    end
  endgenerate

  // VALID PIPELINE
  reg [3:0] lane_valid;   // stages 3 to 6

  always @(posedge clk) begin
    if (rst) begin
      lane_valid <= 4'd0;
    end else begin
      lane_valid <= {lane_valid[2:0], look_valid};
    end
  end

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (rst || !lane_valid[3]) begin
      dac_code <= 112'd0;
    end else begin
      dac_code <= codes;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= lane_valid[3];
    end
  end

endmodule
