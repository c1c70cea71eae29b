// Refit of the per-bin solutions to filter taps through inverse transforms.
module tap_refit #(
  parameter TAPS = 3
) (
  input  wire                           clk,
  input  wire                           rst,
  input  wire                           scan_en,
  input  wire                           start,
  output reg                            busy,
  output reg                            done,
  output reg                            saturated,
  output wire                           sol_re,
  output wire [7:0]                     sol_raddr,
  input  wire [63:0]                    sol_rdata,
  input  wire [6:0]                     valid_count,
  output reg                            fft_start,
  input  wire                           fft_done,
  output reg                            ld_valid,
  output reg  [63:0]                    ld_data,
  input  wire                           inv_valid,
  input  wire [1:0]                     inv_index,
  input  wire [31:0]                    inv_data,
  input  wire [5:0]                     inv_exp,
  output reg                            tap_we,
  output reg  [$clog2(4 * TAPS) - 1:0]  tap_index,
  output reg  [7:0]                     tap_wdata
);

  localparam WORD_BITS  = 64 / (2 * TAPS);
  localparam CENTER     = (TAPS - 1) / 2;
  localparam FRAMES     = 4 * TAPS;
  localparam INDEX_BITS = $clog2(4 * TAPS);

  localparam IDLE    = 3'd0;
  localparam LAUNCH  = 3'd1;
  localparam LOAD    = 3'd2;
  localparam WAIT    = 3'd3;
  localparam CONVERT = 3'd4;
  localparam WRITE   = 3'd5;

  // Word units of 2^-(W+1) to load points of 2^-15
  function signed [15:0] point_scale;
    input signed [WORD_BITS+1:0] value;
    reg signed   [WORD_BITS+1:0] rounded;
    begin
      if (WORD_BITS <= 14) begin
        point_scale = value <<< (14 - WORD_BITS);
      end else begin
        rounded = (value + (1 <<< (WORD_BITS - 15))) >>> (WORD_BITS - 14);
        point_scale = rounded;
      end
    end
  endfunction

  function [1:0] time_slot;
    input [1:0] phase;
    input [1:0] index;
    begin
      if ({1'b0, phase} + {1'b0, index} < CENTER) begin
        time_slot = 2'd2;
      end else if ({1'b0, phase} + {1'b0, index} > 3 + CENTER) begin
        time_slot = 2'd0;
      end else begin
        time_slot = 2'd1;
      end
    end
  endfunction

  // SEQUENCE
  // A transform's two taps are converted while the next transform loads and runs: its inverse points
  // arrive at least 500 cycles after the launch, and the conversion takes 24. Only the last
  // transform's conversion is waited for, in CONVERT.
  reg [2:0]            state;
  reg [2:0]            transform;
  reg [2:0]            convert_transform;
  reg                  converting;
  reg [1:0]            first_phase;
  reg [1:0]            first_index;
  reg [1:0]            second_phase;
  reg [1:0]            second_index;
  reg [8:0]            request;
  reg [INDEX_BITS-1:0] write_index;
  reg                  loaded;

  wire       last_transform = (transform == 2 * TAPS - 1);
  wire       transformed    = (state == WAIT) & fft_done;
  wire       tap_ready;
  wire       tap_clamped;
  wire       convert_done;

  always @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      busy      <= 1'b0;
      done      <= 1'b0;
      saturated <= 1'b0;
      fft_start <= 1'b0;
    end else begin
      done      <= 1'b0;
      fft_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state     <= LAUNCH;
            busy      <= 1'b1;
            saturated <= 1'b0;
          end
        end
        LAUNCH: begin
          state     <= LOAD;
          fft_start <= 1'b1;
        end
        LOAD: begin
          if (loaded) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (fft_done) begin
            state <= last_transform ? CONVERT : LAUNCH;
          end
        end
        CONVERT: begin
          if (convert_done) begin
            state <= WRITE;
          end
        end
        default: begin
          if (write_index == FRAMES - 1) begin
            state <= IDLE;
            busy  <= 1'b0;
            done  <= 1'b1;
          end
        end
      endcase
      if (tap_ready) begin
        saturated <= saturated | tap_clamped;
      end
    end
  end

  // CONVERSION
  always @(posedge clk) begin
    if (rst) begin
      converting <= 1'b0;
    end else if (transformed) begin
      converting <= 1'b1;
    end else if (convert_done) begin
      converting <= 1'b0;
    end
    if (transformed) begin
      convert_transform <= transform;
    end
  end

  // Frame pairs step through (phase, index) in tap order
  wire [1:0] first_next_index  = (second_index == TAPS - 1) ? 2'd0 : second_index + 2'd1;
  wire [1:0] first_next_phase  = (second_index == TAPS - 1) ? second_phase + 2'd1 : second_phase;
  wire [1:0] second_next_index = (first_next_index == TAPS - 1) ? 2'd0 : first_next_index + 2'd1;
  wire [1:0] second_next_phase = (first_next_index == TAPS - 1) ? first_next_phase + 2'd1 : first_next_phase;

  always @(posedge clk) begin
    if (state == IDLE) begin
      transform    <= 3'd0;
      first_phase  <= 2'd0;
      first_index  <= 2'd0;
      second_phase <= (TAPS == 1) ? 2'd1 : 2'd0;
      second_index <= (TAPS == 1) ? 2'd0 : 2'd1;
    end else if (transformed) begin
      transform    <= transform + 3'd1;
      first_phase  <= first_next_phase;
      first_index  <= first_next_index;
      second_phase <= second_next_phase;
      second_index <= second_next_index;
    end
  end

  // MEMORY READS
  // Four reads per load word: the two frames at the bin of each of its two points.
  wire [6:0] point     = {request[7:2], request[1]};
  wire [5:0] point_bin = (point == 7'd64) ? 6'd63 : point[6] ? 6'd0 - point[5:0] : point[5:0];

  assign sol_re    = (state == LOAD) & ~request[8];
  assign sol_raddr = {point_bin, request[0] ? second_phase : first_phase};

  // When both frames sit in the same phase word, one read per bin serves both.
  wire same_phase = (first_phase == second_phase);

  always @(posedge clk) begin
    if (rst | (state == LAUNCH)) begin
      request <= 9'd0;
    end else if (sol_re) begin
      request <= request + (same_phase ? 9'd2 : 9'd1);
    end
  end

  // READ DATA
  reg [2:0] slot_valid;
  reg [1:0] slot_number [0:2];
  reg [6:0] slot_point  [0:2];

  always @(posedge clk) begin
    if (rst) begin
      slot_valid <= 3'd0;
    end else begin
      slot_valid <= {slot_valid[1:0], sol_re};
    end
    slot_number[0] <= request[1:0];
    slot_point[0]  <= point;
    slot_number[1] <= slot_number[0];
    slot_point[1]  <= slot_point[0];
    slot_number[2] <= slot_number[1];
    slot_point[2]  <= slot_point[1];
  end

  wire [1:0] data_slot = slot_number[2];
  wire signed [WORD_BITS-1:0] read_first_re  = sol_rdata[2 * WORD_BITS * first_index +: WORD_BITS];
  wire signed [WORD_BITS-1:0] read_first_im  = sol_rdata[2 * WORD_BITS * first_index + WORD_BITS +: WORD_BITS];
  wire signed [WORD_BITS-1:0] read_second_re = sol_rdata[2 * WORD_BITS * second_index +: WORD_BITS];
  wire signed [WORD_BITS-1:0] read_second_im = sol_rdata[2 * WORD_BITS * second_index + WORD_BITS +: WORD_BITS];

  reg signed [WORD_BITS-1:0] even_first_re;
  reg signed [WORD_BITS-1:0] even_first_im;
  reg signed [WORD_BITS-1:0] even_second_re;
  reg signed [WORD_BITS-1:0] even_second_im;
  reg signed [WORD_BITS-1:0] odd_first_re;
  reg signed [WORD_BITS-1:0] odd_first_im;
  reg signed [WORD_BITS-1:0] odd_second_re;
  reg signed [WORD_BITS-1:0] odd_second_im;
  reg [6:0]                  even_point;
  reg                        word_ready;

  wire take_even_first  = slot_valid[2] & (data_slot == 2'd0);
  wire take_even_second = slot_valid[2] & ((data_slot == 2'd1) | same_phase & (data_slot == 2'd0));
  wire take_odd_first   = slot_valid[2] & (data_slot == 2'd2);
  wire take_odd_second  = slot_valid[2] & ((data_slot == 2'd3) | same_phase & (data_slot == 2'd2));

  always @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= take_odd_second;
    end
    if (take_even_first) begin
      even_first_re <= read_first_re;
      even_first_im <= read_first_im;
      even_point    <= slot_point[2];
    end
    if (take_even_second) begin
      even_second_re <= read_second_re;
      even_second_im <= read_second_im;
    end
    if (take_odd_first) begin
      odd_first_re <= read_first_re;
      odd_first_im <= read_first_im;
    end
    if (take_odd_second) begin
      odd_second_re <= read_second_re;
      odd_second_im <= read_second_im;
    end
  end

  // LOAD POINTS
  // Points 0, 1, 64 and 127 are zero, because bins 0 and 1 are never solved and bin 64 is not measured.
  function [31:0] load_point;
    input [6:0]                  number;
    input signed [WORD_BITS-1:0] first_re;
    input signed [WORD_BITS-1:0] first_im;
    input signed [WORD_BITS-1:0] second_re;
    input signed [WORD_BITS-1:0] second_im;
    reg signed   [WORD_BITS+1:0] re;
    reg signed   [WORD_BITS+1:0] im;
    begin
      if ((number == 7'd0) | (number == 7'd1) | (number == 7'd64) | (number == 7'd127)) begin
        re = {(WORD_BITS + 2){1'b0}};
        im = {(WORD_BITS + 2){1'b0}};
      end else if (number[6]) begin
        re = first_re + second_im;
        im = second_re - first_im;
      end else begin
        re = first_re - second_im;
        im = first_im + second_re;
      end
      load_point = {point_scale(im), point_scale(re)};
    end
  endfunction

  reg [5:0] words_sent;

  always @(posedge clk) begin
    if (rst) begin
      ld_valid <= 1'b0;
      ld_data  <= 64'd0;
    end else begin
      ld_valid <= word_ready;
      if (word_ready) begin
        ld_data <= {load_point(even_point + 7'd1, odd_first_re, odd_first_im, odd_second_re, odd_second_im),
                    load_point(even_point, even_first_re, even_first_im, even_second_re, even_second_im)};
      end else begin
        ld_data <= 64'd0;
      end
    end
    if (state == LAUNCH) begin
      words_sent <= 6'd0;
      loaded     <= 1'b0;
    end else if (ld_valid) begin
      words_sent <= words_sent + 6'd1;
      loaded     <= (words_sent == 6'd63);
    end
  end

  // TRANSFORM RESULTS
  reg signed [15:0] first_mantissa;
  reg signed [15:0] second_mantissa;
  reg [5:0]         exponent;

  wire [1:0] first_slot  = time_slot(first_phase, first_index);
  wire [1:0] second_slot = time_slot(second_phase, second_index);

  always @(posedge clk) begin
    if (inv_valid & (state == WAIT)) begin
      exponent <= inv_exp;
      if (inv_index == first_slot) begin
        first_mantissa <= inv_data[15:0];
      end
      if (inv_index == second_slot) begin
        second_mantissa <= inv_data[31:16];
      end
    end
  end

  // TAP VALUES
  // tap = floor((m * 2^(e+1) + 64 N) / (128 N)), N = valid_count, by restoring division.
  // A quotient of 256 or more saturates in any case, so eight quotient bits are formed.
  reg               convert_part;
  reg [3:0]         convert_step;
  reg signed [38:0] numerator;
  reg               zero_tap;
  reg               huge_tap;
  reg               negative;
  reg [38:0]        dividend;
  reg               overflow;
  reg [13:0]        remainder;
  reg [7:0]         quotient;

  wire signed [15:0] mantissa  = convert_part ? second_mantissa : first_mantissa;
  wire [13:0]        divisor   = {valid_count, 7'd0};
  wire [3:0]         bit_index = 4'd10 - convert_step;
  wire               next_bit  = dividend[bit_index[2:0]];
  wire [14:0]        trial     = {remainder, next_bit} - {1'b0, divisor};
  wire               last_step = (convert_step == 4'd11);

  always @(posedge clk) begin
    if (~converting | last_step) begin
      convert_step <= 4'd0;
    end else begin
      convert_step <= convert_step + 4'd1;
    end
    if (~converting) begin
      convert_part <= 1'b0;
    end else if (last_step) begin
      convert_part <= ~convert_part;
    end
    case (convert_step)
      4'd0: begin
        numerator <= ($signed({{23{mantissa[15]}}, mantissa}) <<< (exponent[4:0] + 5'd1)) +
                     $signed({26'd0, valid_count, 6'd0});
        zero_tap  <= (valid_count == 7'd0) | (mantissa == 16'sd0);
        huge_tap  <= (exponent >= 6'd22);
      end
      4'd1: begin
        negative  <= numerator[38];
        dividend  <= numerator[38] ? $unsigned(-numerator) + {25'd0, divisor} - 39'd1 : $unsigned(numerator);
      end
      4'd2: begin
        overflow  <= (dividend >= {17'd0, divisor, 8'd0});
        remainder <= dividend[21:8];
      end
      default: begin
        if (~last_step) begin
          remainder <= trial[14] ? {remainder[12:0], next_bit} : trial[13:0];
          quotient  <= {quotient[6:0], ~trial[14]};
        end
      end
    endcase
  end

  // A zero mantissa gives a zero tap whatever the exponent, since 64 N / 128 N rounds down to zero.
  wire       too_large    = huge_tap | overflow | (negative ? (quotient > 8'd128) : (quotient > 8'd127));
  wire       tap_negative = huge_tap ? mantissa[15] : negative;
  wire [7:0] tap_result   = zero_tap ? 8'd0 : too_large ? (tap_negative ? 8'h80 : 8'h7f) :
                            negative ? -quotient : quotient;

  assign tap_ready    = converting & last_step;
  assign tap_clamped  = ~zero_tap & too_large;
  assign convert_done = tap_ready & convert_part;

  // TAPS
  reg [7:0] taps [0:FRAMES-1];

  always @(posedge clk) begin
    if (tap_ready) begin
      taps[{convert_transform, convert_part}] <= tap_result;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      tap_we <= 1'b0;
    end else begin
      tap_we <= (state == WRITE);
    end
    if (state != WRITE) begin
      write_index <= {INDEX_BITS{1'b0}};
    end else begin
      write_index <= write_index + 1'b1;
    end
    if (rst | (state != WRITE)) begin
      tap_index <= {INDEX_BITS{1'b0}};
      tap_wdata <= 8'd0;
    end else begin
      tap_index <= write_index;
      tap_wdata <= taps[write_index];
    end
  end

endmodule
