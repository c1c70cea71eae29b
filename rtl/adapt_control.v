// Adaptation sequencer and the core-domain registers.
module adapt_control #(
  parameter TAPS = 3
) (
  input  wire                   clk,
  input  wire                   rst,
  input  wire                   scan_en,

  // REGISTER ACCESS
  input  wire                   reg_req,
  input  wire                   reg_write,
  input  wire [11:0]            reg_addr,
  input  wire [31:0]            reg_wdata,
  input  wire [3:0]             reg_strb,
  output reg                    reg_ack,
  output reg  [31:0]            reg_rdata,
  output reg                    reg_err,
  output reg                    evt_done,
  output reg                    evt_fail,

  // CAPTURE
  output reg                    cap_start,
  input  wire                   cap_done,
  input  wire                   cap_ok,
  output reg  [7:0]             corr_threshold,
  input  wire                   rec_bank,
  input  wire [31:0]            rec_capture_word,
  input  wire [31:0]            rec_window_start,
  input  wire [15:0]            rec_delay,
  input  wire [1:0]             rec_offset,
  input  wire [15:0]            discard_count,
  input  wire [15:0]            reject_count,
  output reg                    frame_start,
  output reg                    frame_src,
  output reg  [1:0]             frame_phase,

  // FFT
  output reg                    fft_start,
  output wire                   fft_inverse,
  output reg                    fft_sel,
  output reg  [1:0]             fft_phase,
  output reg                    fft_wrap,
  input  wire                   fft_busy,
  input  wire                   fft_done,
  output reg                    tw_we,
  output reg  [5:0]             tw_addr,
  output reg  [27:0]            tw_wdata,

  // ACCUMULATOR, SOLVER AND REFIT
  output reg                    acc_start,
  output reg                    acc_first,
  input  wire                   acc_busy,
  input  wire                   acc_done,
  output reg                    sv_start,
  input  wire                   sv_busy,
  input  wire                   sv_done,
  output reg  [31:0]            excite_threshold,
  input  wire [6:0]             flagged_count,
  input  wire [6:0]             valid_count,
  output reg                    rf_start,
  input  wire                   rf_busy,
  input  wire                   rf_done,
  input  wire                   rf_saturated,

  // FILTER
  output reg                    tap_we,
  output reg  [$clog2(4*TAPS)-1:0] tap_index,
  output reg  [7:0]             tap_wdata,
  output reg                    swap_req,
  input  wire                   swap_pending,
  input  wire [31:0]            swap_word,
  input  wire [32*TAPS-1:0]     active_taps,
  input  wire [32*TAPS-1:0]     shadow_taps
);

  localparam TAP_COUNT = 4 * TAPS;
  localparam TAP_INDEX = $clog2(TAP_COUNT);

  // Register word addresses (byte address / 4)
  localparam [9:0] ADDR_CONTROL        = 10'h004;
  localparam [9:0] ADDR_STATUS         = 10'h005;
  localparam [9:0] ADDR_CAPTURE_COUNT  = 10'h006;
  localparam [9:0] ADDR_FLAG_LIMIT     = 10'h007;
  localparam [9:0] ADDR_EXCITE         = 10'h008;
  localparam [9:0] ADDR_CORRELATION    = 10'h009;
  localparam [9:0] ADDR_CAPTURE_ERRORS = 10'h00A;
  localparam [9:0] ADDR_FLAGGED_BINS   = 10'h00B;
  localparam [9:0] ADDR_SWAP_WORD      = 10'h00C;
  localparam [9:0] ADDR_PAIR_INFO      = 10'h010;
  localparam [9:0] ADDR_PAIR_CAPTURE   = 10'h011;
  localparam [9:0] ADDR_PAIR_WINDOW    = 10'h012;

  localparam [3:0] PAGE_SHADOW  = 4'h1;
  localparam [3:0] PAGE_ACTIVE  = 4'h2;
  localparam [3:0] PAGE_TWIDDLE = 4'h4;

  localparam [2:0] IDLE       = 3'd0;
  localparam [2:0] CAPTURE    = 3'd1;
  localparam [2:0] TRANSFORM  = 3'd2;
  localparam [2:0] ACCUMULATE = 3'd3;
  localparam [2:0] SOLVE      = 3'd4;
  localparam [2:0] REFIT      = 3'd5;
  localparam [2:0] SWAP       = 3'd6;

  reg  [2:0] state;
  reg  [6:0] capture_count;   // register value
  reg  [6:0] pair_target;     // capture count sampled at the start
  reg  [6:0] pair_count;
  reg  [6:0] pair_index;
  reg  [6:0] flag_limit;
  reg  [2:0] frame;           // {source, window phase}
  reg        frame_launch;
  reg        result_swapped;
  reg        result_flagged;
  reg        result_saturated;

  // The refit always drives the inverse transforms
  assign fft_inverse = 1'b0;

  // ADDRESS DECODE
  wire [9:0]           word       = reg_addr[11:2];
  wire [3:0]           page       = reg_addr[11:8];
  wire [5:0]           entry      = reg_addr[7:2];
  wire [TAP_INDEX-1:0] tap_select = reg_addr[TAP_INDEX+1:2];

  wire hit_control        = (word == ADDR_CONTROL);
  wire hit_status         = (word == ADDR_STATUS);
  wire hit_capture_count  = (word == ADDR_CAPTURE_COUNT);
  wire hit_flag_limit     = (word == ADDR_FLAG_LIMIT);
  wire hit_excite         = (word == ADDR_EXCITE);
  wire hit_correlation    = (word == ADDR_CORRELATION);
  wire hit_capture_errors = (word == ADDR_CAPTURE_ERRORS);
  wire hit_flagged_bins   = (word == ADDR_FLAGGED_BINS);
  wire hit_swap_word      = (word == ADDR_SWAP_WORD);
  wire hit_pair_info      = (word == ADDR_PAIR_INFO);
  wire hit_pair_capture   = (word == ADDR_PAIR_CAPTURE);
  wire hit_pair_window    = (word == ADDR_PAIR_WINDOW);
  wire hit_shadow         = (page == PAGE_SHADOW) & (entry < TAP_COUNT);
  wire hit_active         = (page == PAGE_ACTIVE) & (entry < TAP_COUNT);
  wire hit_twiddle        = (page == PAGE_TWIDDLE);

  wire hit_read_write = hit_capture_count | hit_flag_limit | hit_excite | hit_correlation | hit_shadow;
  wire hit_read_only  = hit_status | hit_capture_errors | hit_flagged_bins | hit_swap_word
                      | hit_pair_info | hit_pair_capture | hit_pair_window | hit_active;

  // WRITE DATA MERGE
  wire [31:0] strobe_mask = {{8{reg_strb[3]}}, {8{reg_strb[2]}}, {8{reg_strb[1]}}, {8{reg_strb[0]}}};
  wire [31:0] count_merged     = (reg_wdata & strobe_mask) | ({25'd0, capture_count} & ~strobe_mask);
  wire [31:0] excite_merged    = (reg_wdata & strobe_mask) | (excite_threshold & ~strobe_mask);
  wire        count_in_range   = (count_merged >= 32'd8) & (count_merged <= 32'd64);

  // ACCESS RULES
  wire adapting      = (state != IDLE);
  wire tap_locked    = adapting | swap_pending;
  wire start_bit     = reg_wdata[0];
  wire swap_bit      = reg_wdata[1];

  wire start_refused = start_bit & adapting;
  wire swap_refused  = swap_bit & tap_locked;
  wire both_commands = start_bit & swap_bit;

  reg  access_error;

  always @(*) begin
    access_error = 1'b0;
    if (reg_write) begin
      if (hit_read_only) begin
        access_error = 1'b1;
      end else if (hit_control) begin
        access_error = both_commands | start_refused | swap_refused;
      end else if (hit_capture_count) begin
        access_error = ~count_in_range;
      end else if (hit_shadow) begin
        access_error = tap_locked;
      end else if (hit_twiddle) begin
        access_error = adapting | fft_busy;
      end else if (~hit_read_write) begin
        access_error = 1'b1;
      end
    end else begin
      access_error = ~(hit_read_only | hit_read_write);
    end
  end

  wire write_ok       = reg_req & reg_write & ~access_error;
  wire start_command  = write_ok & hit_control & start_bit;
  wire swap_command   = write_ok & hit_control & swap_bit;
  wire tap_write      = write_ok & hit_shadow & reg_strb[0];
  wire twiddle_write  = write_ok & hit_twiddle;

  // READ DATA
  wire [7:0] shadow_tap = shadow_taps[tap_select*8 +: 8];
  wire [7:0] active_tap = active_taps[tap_select*8 +: 8];

  wire        refit_pending = adapting & (state != SWAP);
  wire [31:0] status_word   = {21'd0, result_saturated, result_flagged, result_swapped,
                               1'b0, state, 1'b0, swap_pending, refit_pending, adapting};

  reg  [31:0] read_data;

  always @(*) begin
    read_data = 32'd0;
    if (hit_status) begin
      read_data = status_word;
    end
    if (hit_capture_count) begin
      read_data = {25'd0, capture_count};
    end
    if (hit_flag_limit) begin
      read_data = {25'd0, flag_limit};
    end
    if (hit_excite) begin
      read_data = excite_threshold;
    end
    if (hit_correlation) begin
      read_data = {24'd0, corr_threshold};
    end
    if (hit_capture_errors) begin
      read_data = {reject_count, discard_count};
    end
    if (hit_flagged_bins) begin
      read_data = {25'd0, flagged_count};
    end
    if (hit_swap_word) begin
      read_data = swap_word;
    end
    if (hit_pair_info) begin
      read_data = {rec_delay, 2'd0, rec_offset, 3'd0, rec_bank, cap_ok, pair_index};
    end
    if (hit_pair_capture) begin
      read_data = rec_capture_word;
    end
    if (hit_pair_window) begin
      read_data = rec_window_start;
    end
    if (hit_shadow) begin
      read_data = {{24{shadow_tap[7]}}, shadow_tap};
    end
    if (hit_active) begin
      read_data = {{24{active_tap[7]}}, active_tap};
    end
  end

  // REGISTER RESPONSE
  always @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  // The response has no reset. The APB side may still be sampling it when a core reset begins.
  always @(posedge clk) begin
    if (reg_req) begin
      reg_err   <= access_error;
      reg_rdata <= reg_write ? 32'd0 : read_data;
    end
  end

  // CONFIGURATION REGISTERS
  always @(posedge clk) begin
    if (rst) begin
      capture_count    <= 7'd8;
      flag_limit       <= 7'd62;
      excite_threshold <= 32'd0;
      corr_threshold   <= 8'd0;
    end else if (write_ok) begin
      if (hit_capture_count) begin
        capture_count <= count_merged[6:0];
      end
      if (hit_flag_limit & reg_strb[0]) begin
        flag_limit <= reg_wdata[6:0];
      end
      if (hit_excite) begin
        excite_threshold <= excite_merged;
      end
      if (hit_correlation & reg_strb[0]) begin
        corr_threshold <= reg_wdata[7:0];
      end
    end
  end

  // MANUAL TAP AND TWIDDLE WRITES
  // Tap outputs are zero outside the write cycle because the top ORs them with the refit's.
  always @(posedge clk) begin
    if (rst) begin
      tap_we    <= 1'b0;
      tap_index <= {TAP_INDEX{1'b0}};
      tap_wdata <= 8'd0;
    end else begin
      tap_we    <= tap_write;
      tap_index <= tap_write ? tap_select : {TAP_INDEX{1'b0}};
      tap_wdata <= tap_write ? reg_wdata[7:0] : 8'd0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tw_we    <= 1'b0;
      tw_addr  <= 6'd0;
      tw_wdata <= 28'd0;
    end else begin
      tw_we <= twiddle_write;
      if (twiddle_write) begin
        tw_addr  <= entry;
        tw_wdata <= reg_wdata[27:0];
      end
    end
  end

  // SEQUENCER
  wire [2:0] phase_sum  = {1'b0, frame[1:0]} + {1'b0, rec_offset};
  wire       last_frame = (frame == 3'd7);
  wire       last_pair  = (pair_count + 7'd1 == pair_target);
  // An adaptation with no valid bin has nothing to fit, so it is refused like one with too many flagged bins
  wire       too_many_flagged = (flagged_count > flag_limit) | (valid_count == 7'd0);

  always @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      pair_target      <= 7'd0;
      pair_count       <= 7'd0;
      pair_index       <= 7'd0;
      frame            <= 3'd0;
      frame_launch     <= 1'b0;
      result_swapped   <= 1'b0;
      result_flagged   <= 1'b0;
      result_saturated <= 1'b0;
      cap_start        <= 1'b0;
      frame_start      <= 1'b0;
      frame_src        <= 1'b0;
      frame_phase      <= 2'd0;
      fft_start        <= 1'b0;
      fft_sel          <= 1'b0;
      fft_phase        <= 2'd0;
      fft_wrap         <= 1'b0;
      acc_start        <= 1'b0;
      acc_first        <= 1'b0;
      sv_start         <= 1'b0;
      rf_start         <= 1'b0;
      swap_req         <= 1'b0;
      evt_done         <= 1'b0;
      evt_fail         <= 1'b0;
    end else begin
      cap_start   <= 1'b0;
      frame_start <= 1'b0;
      fft_start   <= 1'b0;
      acc_start   <= 1'b0;
      sv_start    <= 1'b0;
      rf_start    <= 1'b0;
      swap_req    <= swap_command;
      evt_done    <= 1'b0;
      evt_fail    <= 1'b0;

      case (state)
        IDLE: begin
          if (start_command) begin
            state            <= CAPTURE;
            cap_start        <= 1'b1;
            pair_target      <= capture_count;
            pair_count       <= 7'd0;
            result_swapped   <= 1'b0;
            result_flagged   <= 1'b0;
            result_saturated <= 1'b0;
          end
        end

        CAPTURE: begin
          if (cap_done) begin
            pair_index <= pair_count;
            if (cap_ok) begin
              state        <= TRANSFORM;
              frame        <= 3'd0;
              frame_launch <= 1'b1;
            end else begin
              cap_start <= 1'b1;
            end
          end
        end

        // Window phase q of source s goes to DAC phase (q + r) mod 4
        TRANSFORM: begin
          if (frame_launch) begin
            frame_launch <= 1'b0;
            frame_start  <= 1'b1;
            frame_src    <= frame[2];
            frame_phase  <= frame[1:0];
            fft_start    <= 1'b1;
            fft_sel      <= frame[2];
            fft_phase    <= phase_sum[1:0];
            fft_wrap     <= phase_sum[2];
          end else if (fft_done) begin
            if (last_frame) begin
              state     <= ACCUMULATE;
              acc_start <= 1'b1;
              acc_first <= (pair_count == 7'd0);
            end else begin
              frame        <= frame + 3'd1;
              frame_launch <= 1'b1;
            end
          end
        end

        ACCUMULATE: begin
          if (acc_done) begin
            pair_count <= pair_count + 7'd1;
            if (last_pair) begin
              state    <= SOLVE;
              sv_start <= 1'b1;
            end else begin
              state     <= CAPTURE;
              cap_start <= 1'b1;
            end
          end
        end

        SOLVE: begin
          if (sv_done) begin
            state    <= REFIT;
            rf_start <= 1'b1;
          end
        end

        REFIT: begin
          if (rf_done) begin
            if (too_many_flagged | rf_saturated) begin
              state            <= IDLE;
              evt_fail         <= 1'b1;
              result_flagged   <= too_many_flagged;
              result_saturated <= rf_saturated;
            end else begin
              state    <= SWAP;
              swap_req <= 1'b1;
            end
          end
        end

        // SWAP, where swap_pending rises only in the cycle after the request
        default: begin
          if (~swap_req & ~swap_pending) begin
            state          <= IDLE;
            evt_done       <= 1'b1;
            result_swapped <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
