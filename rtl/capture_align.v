// Transmit history, loopback capture and correlation alignment of one capture pair.
module capture_align (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // LOOPBACK
  input  wire         obs_clk,
  input  wire         obs_rst,
  input  wire         obs_valid,
  input  wire [95:0]  obs_data,

  // HISTORY
  input  wire [127:0] sent_word,
  input  wire [31:0]  word_count,

  // CAPTURE PAIR
  input  wire         cap_start,
  input  wire [7:0]   corr_threshold,
  output reg          cap_done,
  output reg          cap_ok,
  output reg          rec_bank,
  output reg  [31:0]  rec_capture_word,
  output reg  [31:0]  rec_window_start,
  output reg  [15:0]  rec_delay,
  output reg  [1:0]   rec_offset,
  output reg  [15:0]  discard_count,
  output reg  [15:0]  reject_count,

  // FRAMES
  input  wire         frame_start,
  input  wire         frame_src,
  input  wire [1:0]   frame_phase,
  output wire         ld_valid,
  output wire [63:0]  ld_data
);

  localparam IDLE    = 3'd0;
  localparam FILL    = 3'd1;
  localparam REQUEST = 3'd2;
  localparam FREEZE  = 3'd3;
  localparam CORR    = 3'd4;
  localparam ADDRESS = 3'd5;

  reg  [2:0]   state;
  reg          frozen;         // history holds the pair until the next cap_start
  reg  [8:0]   fresh;          // consecutive history writes, saturating at 256
  reg          req;
  reg          cap_bank;
  reg  [7:0]   threshold;
  reg  [31:0]  freeze_word;
  reg          complete_seen;
  wire         done_seen;
  wire         obs_in_reset;
  wire         obs_done;
  wire         obs_complete;
  wire         obs_reset_flag;
  wire         history_write;
  wire         abandon;

  // OBSERVATION SIDE
  wire         write_bank0;
  wire         write_bank1;
  wire [5:0]   write_addr;

  capture_observe u_observe (
    .obs_clk     (obs_clk),
    .obs_rst     (obs_rst),
    .obs_valid   (obs_valid),
    .req         (req),
    .req_bank    (cap_bank),
    .done        (obs_done),
    .complete    (obs_complete),
    .reset_flag  (obs_reset_flag),
    .write_bank0 (write_bank0),
    .write_bank1 (write_bank1),
    .write_addr  (write_addr)
  );

  sync_bit u_done_sync (
    .clk (clk),
    .d   (obs_done),
    .q   (done_seen)
  );

  sync_bit u_reset_sync (
    .clk (clk),
    .d   (obs_reset_flag),
    .q   (obs_in_reset)
  );

  // The status only changes while done is low, so one flop is enough once done_seen is high.
  always @(posedge clk) begin
    complete_seen <= obs_complete;
  end

  // CAPTURE BANKS
  wire         corr_cap_re;
  wire [5:0]   corr_cap_addr;
  wire         stream_cap_re;
  wire [5:0]   stream_cap_addr;
  wire         stream_bank;
  wire         corr_bank0;
  wire         corr_bank1;
  wire         bank0_re;
  wire         bank1_re;
  wire [5:0]   bank0_addr;
  wire [5:0]   bank1_addr;
  wire [63:0]  bank0_low;
  wire [63:0]  bank0_high;
  wire [63:0]  bank1_low;
  wire [63:0]  bank1_high;
  wire [95:0]  bank0_word;
  wire [95:0]  bank1_word;

  assign corr_bank0 = corr_cap_re & ~cap_bank;
  assign corr_bank1 = corr_cap_re & cap_bank;
  assign bank0_re   = corr_bank0 | (stream_cap_re & ~stream_bank);
  assign bank1_re   = corr_bank1 | (stream_cap_re & stream_bank);
  assign bank0_addr = corr_bank0 ? corr_cap_addr : stream_cap_addr;
  assign bank1_addr = corr_bank1 ? corr_cap_addr : stream_cap_addr;

  regfile_64x64 u_bank0_low (
    .wclk  (obs_clk),
    .we    (write_bank0),
    .waddr (write_addr),
    .wdata ({16'd0, obs_data[47:0]}),
    .rclk  (clk),
    .re    (bank0_re),
    .raddr (bank0_addr),
    .rdata (bank0_low)
  );

  regfile_64x64 u_bank0_high (
    .wclk  (obs_clk),
    .we    (write_bank0),
    .waddr (write_addr),
    .wdata ({16'd0, obs_data[95:48]}),
    .rclk  (clk),
    .re    (bank0_re),
    .raddr (bank0_addr),
    .rdata (bank0_high)
  );

  regfile_64x64 u_bank1_low (
    .wclk  (obs_clk),
    .we    (write_bank1),
    .waddr (write_addr),
    .wdata ({16'd0, obs_data[47:0]}),
    .rclk  (clk),
    .re    (bank1_re),
    .raddr (bank1_addr),
    .rdata (bank1_low)
  );

  regfile_64x64 u_bank1_high (
    .wclk  (obs_clk),
    .we    (write_bank1),
    .waddr (write_addr),
    .wdata ({16'd0, obs_data[95:48]}),
    .rclk  (clk),
    .re    (bank1_re),
    .raddr (bank1_addr),
    .rdata (bank1_high)
  );

  assign bank0_word = {bank0_high[47:0], bank0_low[47:0]};
  assign bank1_word = {bank1_high[47:0], bank1_low[47:0]};

  // HISTORY
  wire         corr_hist_re;
  wire [7:0]   corr_hist_addr;
  wire         stream_hist_re;
  wire [7:0]   stream_hist_addr;
  wire [127:0] hist_rdata;
  wire [7:0]   hist_addr;

  assign history_write = ~frozen & ~stream_hist_re;
  assign hist_addr     = history_write ? word_count[7:0] : (corr_hist_re ? corr_hist_addr : stream_hist_addr);

  sram_256x128 u_history (
    .clk   (clk),
    .ce    (history_write | corr_hist_re | stream_hist_re),
    .we    (history_write),
    .addr  (hist_addr),
    .wdata (sent_word),
    .rdata (hist_rdata)
  );

  always @(posedge clk) begin
    if (rst || !history_write) begin
      fresh <= 9'd0;
    end else if (!fresh[8]) begin
      fresh <= fresh + 9'd1;
    end
  end

  // CORRELATION
  wire [7:0]   hist_signs;
  wire [95:0]  corr_word;
  wire [7:0]   cap_signs;
  wire         corr_done;
  wire [10:0]  peak_lag;
  wire [9:0]   peak_count;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_sign
      assign hist_signs[lane] = hist_rdata[16 * lane + 15];
      assign cap_signs[lane]  = corr_word[12 * lane + 11];
    end
  endgenerate

  assign corr_word = cap_bank ? bank1_word : bank0_word;

  capture_correlate u_correlate (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (state == FREEZE),
    .base       (word_count[7:0]),
    .hist_re    (corr_hist_re),
    .hist_addr  (corr_hist_addr),
    .hist_signs (hist_signs),
    .cap_re     (corr_cap_re),
    .cap_addr   (corr_cap_addr),
    .cap_signs  (cap_signs),
    .done       (corr_done),
    .peak_lag   (peak_lag),
    .peak_count (peak_count)
  );

  // WINDOW ADDRESS
  // s0 = 8*W_f - (512 + L) is split at bit 11 to keep the subtraction short.
  reg  [10:0]  window_low;
  reg          window_borrow;
  reg          peak_ok;
  reg  [7:0]   window_word;
  reg  [2:0]   window_offset;
  wire [10:0]  span;
  wire [10:0]  history_start;
  wire [11:0]  low_difference;

  assign span           = peak_lag + 11'd512;
  assign history_start  = 11'd0 - span;
  assign low_difference = {1'b0, freeze_word[7:0], 3'd0} - {1'b0, span};

  // PAIR SEQUENCE
  assign abandon = obs_in_reset & ((state == FILL) | (state == REQUEST));

  always @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      frozen           <= 1'b0;
      req              <= 1'b0;
      cap_bank         <= 1'b0;
      threshold        <= 8'd0;
      freeze_word      <= 32'd0;
      window_low       <= 11'd0;
      window_borrow    <= 1'b0;
      peak_ok          <= 1'b0;
      window_word      <= 8'd0;
      window_offset    <= 3'd0;
      cap_done         <= 1'b0;
      cap_ok           <= 1'b0;
      rec_bank         <= 1'b0;
      rec_capture_word <= 32'd0;
      rec_window_start <= 32'd0;
      rec_delay        <= 16'd0;
      rec_offset       <= 2'd0;
      discard_count    <= 16'd0;
      reject_count     <= 16'd0;
    end else begin
      cap_done <= 1'b0;

      if (abandon) begin
        state    <= IDLE;
        req      <= 1'b0;
        cap_done <= 1'b1;
        cap_ok   <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (cap_start) begin
              state     <= FILL;
              frozen    <= 1'b0;
              threshold <= corr_threshold;
            end
          end

          FILL: begin
            if (fresh[8] && !done_seen) begin
              state    <= REQUEST;
              req      <= 1'b1;
              cap_bank <= ~rec_bank;
            end
          end

          REQUEST: begin
            if (done_seen) begin
              req <= 1'b0;
              if (complete_seen) begin
                state  <= FREEZE;
                frozen <= 1'b1;
              end else begin
                state         <= FILL;
                discard_count <= discard_count + 16'd1;
              end
            end
          end

          FREEZE: begin
            state       <= CORR;
            freeze_word <= word_count;
          end

          CORR: begin
            if (corr_done) begin
              state         <= ADDRESS;
              window_low    <= low_difference[10:0];
              window_borrow <= low_difference[11];
              peak_ok       <= (peak_lag < 11'd1520) && (peak_count >= {2'b01, threshold});
              window_word   <= freeze_word[7:0] + history_start[10:3];
              window_offset <= history_start[2:0];
            end
          end

          ADDRESS: begin
            state            <= IDLE;
            cap_done         <= 1'b1;
            cap_ok           <= peak_ok;
            rec_bank         <= cap_bank;
            rec_capture_word <= freeze_word;
            rec_window_start <= {freeze_word[28:8] - {20'd0, window_borrow}, window_low};
            rec_delay        <= {5'd0, peak_lag};
            rec_offset       <= window_low[1:0];
            if (!peak_ok) begin
              reject_count <= reject_count + 16'd1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // FRAMES
  capture_stream u_stream (
    .clk            (clk),
    .rst            (rst),
    .frame_start    (frame_start),
    .frame_src      (frame_src),
    .frame_phase    (frame_phase),
    .transmit_ready (frozen & (state == IDLE)),
    .window_word    (window_word),
    .window_offset  (window_offset),
    .rec_bank       (rec_bank),
    .hist_re        (stream_hist_re),
    .hist_addr      (stream_hist_addr),
    .hist_rdata     (hist_rdata),
    .cap_re         (stream_cap_re),
    .cap_addr       (stream_cap_addr),
    .cap_bank       (stream_bank),
    .cap_rdata      (stream_bank ? bank1_word : bank0_word),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data)
  );

endmodule
