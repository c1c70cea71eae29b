// Sign correlator of one capture against the frozen history, 64 lags per pass.
module capture_correlate (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        start,         // pulse
  input  wire [7:0]  base,          // history address of the oldest word
  output wire        hist_re,
  output wire [7:0]  hist_addr,
  input  wire [7:0]  hist_signs,    // lane signs, three cycles after hist_re
  output wire        cap_re,
  output wire [5:0]  cap_addr,
  input  wire [7:0]  cap_signs,     // lane signs, three cycles after cap_re
  output reg         done,
  output reg  [10:0] peak_lag,
  output reg  [9:0]  peak_count
);

  localparam PASSES = 24;

  reg        running;
  reg        busy;
  reg [4:0]  pass;
  reg [6:0]  slot;
  reg [7:0]  pass_addr;
  reg [7:0]  read_addr;
  wire       reading;
  wire       pass_end;
  wire       tail_end;

  // READ SEQUENCE
  // Pass P reads history words 184-8P to 255-8P. Pass 24 issues no reads and only gives the
  // eight search cycles of pass 23.
  assign reading  = running & (pass != PASSES);
  assign pass_end = reading & (slot == 7'd71);
  assign tail_end = running & (pass == PASSES) & (slot == 7'd7);

  always @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      pass      <= 5'd0;
      slot      <= 7'd0;
      pass_addr <= 8'd0;
      read_addr <= 8'd0;
    end else if (start) begin
      running   <= 1'b1;
      pass      <= 5'd0;
      slot      <= 7'd0;
      pass_addr <= base + 8'd184;
      read_addr <= base + 8'd184;
    end else if (running) begin
      if (pass_end) begin
        pass      <= pass + 5'd1;
        slot      <= 7'd0;
        pass_addr <= pass_addr - 8'd8;
        read_addr <= pass_addr - 8'd8;
      end else if (tail_end) begin
        running <= 1'b0;
      end else begin
        slot      <= slot + 7'd1;
        read_addr <= read_addr + 8'd1;
      end
    end
  end

  assign hist_re   = reading;
  assign hist_addr = read_addr;
  assign cap_re    = reading & (slot >= 7'd8);
  assign cap_addr  = slot[5:0] + 6'd56;

  // CONTROL PIPELINE
  // The first eight search cycles, ahead of pass 0, only clear the totals.
  reg [3:0] search_pipe;
  reg [3:0] flush_pipe;
  reg [3:0] last_pipe;

  always @(posedge clk) begin
    if (rst) begin
      search_pipe  <= 4'd0;
      flush_pipe   <= 4'd0;
      last_pipe    <= 4'd0;
    end else begin
      search_pipe  <= {search_pipe[2:0], running & (slot < 7'd8)};
      flush_pipe   <= {flush_pipe[2:0], running & (pass == 5'd0) & (slot < 7'd8)};
      last_pipe    <= {last_pipe[2:0], tail_end};
    end
  end

  // GATED COUNTERS
  wire gclk;

  always @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SIGN WINDOW
  // Bits 8k+7..8k hold history word j-8+k for the capture word j-8 now on cap_signs.
  reg  [63:0] window;
  wire [71:0] signs;

  assign signs = {hist_signs, window};

  always @(posedge gclk) begin
    window <= signs[71:8];
  end

  // AGREEMENT COUNTS
  reg  [255:0] counts;
  reg  [639:0] totals;
  wire [255:0] counts_next;
  wire [639:0] totals_next;

  genvar lag;
  generate
    for (lag = 0; lag < 64; lag = lag + 1) begin : g_lag
      wire [7:0] agree;

      assign agree = ~(cap_signs ^ signs[64 - lag +: 8]);

      assign counts_next[4 * lag +: 4] = ones(agree);

      if (lag < 56) begin : g_shift
        assign totals_next[10 * lag +: 10] = search_pipe[3] ? totals[10 * (lag + 8) +: 10]
                                                            : totals[10 * lag +: 10] + {6'd0, counts[4 * lag +: 4]};
      end else begin : g_top
        assign totals_next[10 * lag +: 10] = search_pipe[3] ? 10'd0
                                                            : totals[10 * lag +: 10] + {6'd0, counts[4 * lag +: 4]};
      end
    end
  endgenerate

  // The totals have no reset or add enable, because every cycle of a pass either adds or searches
  // and the search shifts zeros in from the top. Eight search cycles ahead of pass 0 clear them.
  always @(posedge gclk) begin
    counts <= counts_next;
    totals <= totals_next;
  end

  // PEAK SEARCH
  // Eight totals a cycle in lag order. Ties keep the lower lag at every step.
  reg  [7:0]  group;
  reg         pair_valid;
  reg         pair_last;
  reg  [39:0] pair_count;
  reg  [3:0]  pair_pick;
  reg         quad_valid;
  reg         quad_last;
  reg  [10:0] quad_lag;
  reg  [9:0]  quad_count;
  wire [39:0] pair_count_next;
  wire [3:0]  pair_pick_next;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      wire [9:0] even;
      wire [9:0] odd;

      assign even = totals[20 * pair +: 10];
      assign odd  = totals[20 * pair + 10 +: 10];
      assign pair_pick_next[pair]             = odd > even;
      assign pair_count_next[10 * pair +: 10] = pair_pick_next[pair] ? odd : even;
    end
  endgenerate

  wire [9:0] low_count;
  wire [9:0] high_count;
  wire [1:0] low_pick;
  wire [1:0] high_pick;
  wire       low_second;
  wire       high_second;
  wire       high_wins;

  assign low_second  = pair_count[19:10] > pair_count[9:0];
  assign high_second = pair_count[39:30] > pair_count[29:20];
  assign low_count   = low_second ? pair_count[19:10] : pair_count[9:0];
  assign low_pick    = low_second ? {1'b1, pair_pick[1]} : {1'b0, pair_pick[0]};
  assign high_count  = high_second ? pair_count[39:30] : pair_count[29:20];
  assign high_pick   = high_second ? {1'b1, pair_pick[3]} : {1'b0, pair_pick[2]};
  assign high_wins   = high_count > low_count;

  always @(posedge clk) begin
    if (rst) begin
      group      <= 8'd0;
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
      quad_valid <= 1'b0;
      quad_last  <= 1'b0;
      done       <= 1'b0;
      peak_lag   <= 11'd0;
      peak_count <= 10'd0;
    end else begin
      pair_valid <= search_pipe[3] & ~flush_pipe[3];
      pair_last  <= last_pipe[3];
      quad_valid <= pair_valid;
      quad_last  <= pair_last;
      done       <= quad_last;

      if (start) begin
        group <= 8'd0;
      end else if (pair_valid) begin
        group <= group + 8'd1;
      end

      if (start) begin
        peak_lag   <= 11'd0;
        peak_count <= 10'd0;
      end else if (quad_valid && quad_count > peak_count) begin
        peak_lag   <= quad_lag;
        peak_count <= quad_count;
      end
    end
  end

  always @(posedge clk) begin
    pair_count <= pair_count_next;
    pair_pick  <= pair_pick_next;
    quad_lag   <= {group, high_wins, high_wins ? high_pick : low_pick};
    quad_count <= high_wins ? high_count : low_count;
  end

  // FULL-ADDER TREE
  function [3:0] ones;
    input [7:0] bits;
    reg first_sum;
    reg first_carry;
    reg second_sum;
    reg second_carry;
    reg third_sum;
    reg third_carry;
    reg low_carry;
    reg twos_sum;
    reg twos_carry;
    reg twos_extra;
    begin
      first_sum    = bits[0] ^ bits[1] ^ bits[2];
      first_carry  = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
      second_sum   = bits[3] ^ bits[4] ^ bits[5];
      second_carry = (bits[3] & bits[4]) | (bits[3] & bits[5]) | (bits[4] & bits[5]);
      third_sum    = first_sum ^ second_sum ^ bits[6];
      third_carry  = (first_sum & second_sum) | (first_sum & bits[6]) | (second_sum & bits[6]);
      low_carry    = third_sum & bits[7];
      twos_sum     = first_carry ^ second_carry ^ third_carry;
      twos_carry   = (first_carry & second_carry) | (first_carry & third_carry) | (second_carry & third_carry);
      twos_extra   = twos_sum & low_carry;
      ones         = {twos_carry & twos_extra, twos_carry ^ twos_extra, twos_sum ^ low_carry, third_sum ^ bits[7]};
    end
  endfunction

endmodule
