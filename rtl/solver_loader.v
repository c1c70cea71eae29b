// Accumulator reader of the bin solver: block normalisation, diagonal load and pivot order.
module solver_loader (
  input  wire               clk,
  input  wire               rst,
  input  wire               start,
  input  wire [31:0]        threshold,

  // BANK HANDSHAKE
  input  wire               a_empty,
  input  wire [1:0]         x_empty,    // per X bank, bank = bin parity
  output wire               a_take,
  output wire               x_take,

  // ACCUMULATOR
  output wire               rd_en,
  output wire [5:0]         rd_bin,
  output wire [4:0]         rd_entry,
  input  wire               rd_valid,
  input  wire [63:0]        rd_data,

  // REGISTER FILE WRITE
  output reg                write_en,
  output reg  [5:0]         write_addr,
  output reg  signed [19:0] write_re,
  output reg  signed [19:0] write_im,

  // BIN RESULTS
  output reg                flag,        // pulse per flagged bin
  output reg  [15:0]        tag_order,   // per X bank, pivot position of each index, index 0 in bits 1..0
  output reg  [1:0]         tag_flagged
);

  localparam IDLE      = 3'd0;
  localparam SCAN      = 3'd1;
  localparam SCAN_WAIT = 3'd2;
  localparam WAIT_A    = 3'd3;
  localparam LOAD_A    = 3'd4;
  localparam WAIT_X    = 3'd5;
  localparam LOAD_X    = 3'd6;

  // Value times 2^amount for results known to fit 20 bits, with the rounding bit above them
  function [20:0] scale;
    input signed [33:0] value;
    input signed [5:0]  amount;
    reg signed   [33:0] shifted;
    reg          [33:0] round_mask;
    begin
      if (amount >= 0) begin
        shifted = value <<< amount;
        scale = {1'b0, shifted[19:0]};
      end else begin
        shifted = value >>> (-amount);
        round_mask = 34'd1 << (-amount - 1);
        scale = {|(value & round_mask), shifted[19:0]};
      end
    end
  endfunction

  function [4:0] leading_one;
    input [30:0] value;
    integer      bit_index;
    begin
      leading_one = 5'd0;
      for (bit_index = 1; bit_index < 31; bit_index = bit_index + 1) begin
        if (value[bit_index]) begin
          leading_one = bit_index;
        end
      end
    end
  endfunction

  function [3:0] pair_address;
    input [1:0] row;
    input [1:0] col;
    begin
      case ({row, col})
        4'h0: pair_address = 4'd0;
        4'h1: pair_address = 4'd1;
        4'h2: pair_address = 4'd2;
        4'h3: pair_address = 4'd3;
        4'h5: pair_address = 4'd4;
        4'h6: pair_address = 4'd5;
        4'h7: pair_address = 4'd6;
        4'ha: pair_address = 4'd7;
        4'hb: pair_address = 4'd8;
        default: pair_address = 4'd9;
      endcase
    end
  endfunction

  // REQUESTS
  reg [2:0] state;
  reg [5:0] request_bin;
  reg [4:0] request_entry;
  reg       params_ready;

  assign rd_en    = (state == SCAN) | (state == LOAD_A) | (state == LOAD_X);
  assign rd_bin   = request_bin;
  assign rd_entry = request_entry;
  assign a_take   = (state == WAIT_A) & a_empty;
  assign x_take   = (state == WAIT_X) & x_empty[request_bin[0]];

  always @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (request_entry == 5'd25) begin
            state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          if (params_ready) begin
            state <= WAIT_A;
          end
        end
        WAIT_A: begin
          if (a_empty) begin
            state <= LOAD_A;
          end
        end
        LOAD_A: begin
          if (request_entry == 5'd9) begin
            state <= WAIT_X;
          end
        end
        WAIT_X: begin
          if (x_empty[request_bin[0]]) begin
            state <= LOAD_X;
          end
        end
        default: begin
          if (request_entry == 5'd25) begin
            state <= (request_bin == 6'd63) ? IDLE : SCAN;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == IDLE) begin
      request_bin <= 6'd2;
    end else if ((state == LOAD_X) & (request_entry == 5'd25)) begin
      request_bin <= request_bin + 6'd1;
    end
    if ((state == IDLE) | (state == SCAN_WAIT) | (state == WAIT_A)) begin
      request_entry <= 5'd0;
    end else if (state == WAIT_X) begin
      request_entry <= 5'd10;
    end else if (rd_en) begin
      request_entry <= (request_entry == 5'd25) ? 5'd0 : request_entry + 5'd1;
    end
  end

  // RESPONSES
  // Responses return in request order: 26 of the first pass, then 26 of the second, per bin.
  reg               response_valid;
  reg signed [31:0] response_re;
  reg signed [31:0] response_im;
  reg [4:0]         entry;
  reg               second_pass;
  wire [4:0]        entry_next = (entry == 5'd25) ? 5'd0 : entry + 5'd1;

  always @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rd_valid;
    end
    response_re <= rd_data[31:0];
    response_im <= rd_data[63:32];
    if (rst | start) begin
      entry       <= 5'd0;
      second_pass <= 1'b0;
    end else if (response_valid) begin
      entry       <= entry_next;
      second_pass <= second_pass ^ (entry == 5'd25);
    end
  end

  wire scanning = response_valid & ~second_pass;
  wire       diag_yy  = (entry == 5'd0) | (entry == 5'd4) | (entry == 5'd7) | (entry == 5'd9);
  wire       diag_xy  = (entry == 5'd10) | (entry == 5'd15) | (entry == 5'd20) | (entry == 5'd25);

  // FIRST PASS
  wire [30:0] magnitude = (response_re[30:0] ^ {31{response_re[31]}}) | (response_im[30:0] ^ {31{response_im[31]}});
  wire [4:0]  key_lead  = leading_one(response_re[30:0]);
  wire [30:0] key_align = (key_lead < 5'd4) ? (response_re[30:0] << (5'd4 - key_lead)) : (response_re[30:0] >> (key_lead - 5'd4));
  wire [8:0]  key       = (response_re > 32'sd0) ? {key_lead + 5'd1, key_align[3:0]} : 9'd0;

  reg [30:0]        mask_yy;
  reg [30:0]        mask_xy;
  reg signed [33:0] trace_yy;
  reg signed [33:0] trace_xy_re;
  reg signed [33:0] trace_xy_im;
  reg [8:0]         key_0;
  reg [8:0]         key_1;
  reg [8:0]         key_2;
  reg [8:0]         key_3;

  always @(posedge clk) begin
    if (scanning) begin
      if (entry == 5'd0) begin
        mask_yy     <= magnitude;
        mask_xy     <= 31'd0;
        trace_yy    <= response_re;
        trace_xy_re <= 34'sd0;
        trace_xy_im <= 34'sd0;
      end else begin
        if (entry < 5'd10) begin
          mask_yy <= mask_yy | magnitude;
        end else begin
          mask_xy <= mask_xy | magnitude;
        end
        if (diag_yy) begin
          trace_yy <= trace_yy + response_re;
        end
        if (diag_xy) begin
          trace_xy_re <= trace_xy_re + response_re;
          trace_xy_im <= trace_xy_im + response_im;
        end
      end
      if (entry == 5'd0) begin
        key_0 <= key;
      end
      if (entry == 5'd4) begin
        key_1 <= key;
      end
      if (entry == 5'd7) begin
        key_2 <= key;
      end
      if (entry == 5'd9) begin
        key_3 <= key;
      end
    end
  end

  // BIN PARAMETERS
  reg [2:0]         compute_step;
  reg signed [5:0]  shift_yy;
  reg signed [5:0]  shift_xy;
  reg signed [19:0] load_yy;
  reg signed [19:0] load_xy_re;
  reg signed [19:0] load_xy_im;
  reg [7:0]         order;
  reg               flagged;

  wire scan_last   = scanning & (entry == 5'd25);
  wire flagged_now = trace_yy < $signed({2'b00, threshold});

  function [1:0] rank;
    input [8:0] self;
    input [8:0] first;
    input [8:0] second;
    input [8:0] third;
    input       first_lower;
    input       second_lower;
    input       third_lower;
    begin
      rank = {1'b0, (first > self) | ((first == self) & first_lower)}
           + {1'b0, (second > self) | ((second == self) & second_lower)}
           + {1'b0, (third > self) | ((third == self) & third_lower)};
    end
  endfunction

  // The traces go through the real-part normaliser, which is idle between the two passes.
  // Each trace is selected one step ahead and its result taken two steps after it enters.
  reg signed [33:0] trace_operand;
  reg signed [5:0]  trace_amount;
  reg               tracing;

  // Block exponent of the entry that the next response carries
  reg signed [5:0]  amount;

  always @(posedge clk) begin
    amount        <= (((response_valid & ~rst) ? entry_next : entry) < 5'd10) ? shift_yy : shift_xy;
    tracing       <= (compute_step != 3'd0);
    trace_operand <= (compute_step == 3'd2) ? trace_yy : (compute_step == 3'd3) ? trace_xy_re : trace_xy_im;
    trace_amount  <= ((compute_step == 3'd2) ? shift_yy : shift_xy) - 6'sd10;
  end

  wire [20:0]        scaled_re     = scale(tracing ? trace_operand : {{2{response_re[31]}}, response_re},
                                           tracing ? trace_amount : amount);
  wire [20:0]        scaled_im     = scale({{2{response_im[31]}}, response_im}, amount);

  always @(posedge clk) begin
    if (rst) begin
      compute_step <= 3'd0;
      params_ready <= 1'b0;
      flag         <= 1'b0;
    end else begin
      flag <= 1'b0;
      if (scan_last) begin
        compute_step <= 3'd1;
      end else if (compute_step == 3'd7) begin
        compute_step <= 3'd0;
        params_ready <= 1'b1;
      end else if (compute_step != 3'd0) begin
        compute_step <= compute_step + 3'd1;
      end
      if ((state == SCAN_WAIT) & params_ready) begin
        params_ready <= 1'b0;
      end
      if (compute_step == 3'd1) begin
        flag <= flagged_now;
      end
    end
    if (compute_step == 3'd1) begin
      shift_yy <= 6'sd15 - $signed({1'b0, leading_one(mask_yy)});
      shift_xy <= 6'sd15 - $signed({1'b0, leading_one(mask_xy)});
      flagged  <= flagged_now;
      order    <= {rank(key_3, key_0, key_1, key_2, 1'b1, 1'b1, 1'b1),
                   rank(key_2, key_0, key_1, key_3, 1'b1, 1'b1, 1'b0),
                   rank(key_1, key_0, key_2, key_3, 1'b1, 1'b0, 1'b0),
                   rank(key_0, key_1, key_2, key_3, 1'b0, 1'b0, 1'b0)};
    end
  end

  // Each bank's tags are written through a constant slice. Yosys writes a variable-offset
  // part-select store back out as a select at a negative base, which Verilator reads wrongly.
  reg load_bank;

  always @(posedge clk) begin
    if (x_take) begin
      load_bank <= request_bin[0];
    end
    if (x_take & ~request_bin[0]) begin
      tag_order[7:0] <= order;
      tag_flagged[0] <= flagged;
    end
    if (x_take & request_bin[0]) begin
      tag_order[15:8] <= order;
      tag_flagged[1]  <= flagged;
    end
  end

  // SECOND PASS
  wire               loading   = response_valid & ~scanning;
  wire [3:0]         pair      = entry[3:0];
  wire [1:0]         pair_row  = (pair < 4'd4) ? 2'd0 : (pair < 4'd7) ? 2'd1 : (pair < 4'd9) ? 2'd2 : 2'd3;
  wire [1:0]         pair_col  = (pair < 4'd4) ? pair[1:0] : (pair < 4'd7) ? pair[1:0] - 2'd3 : (pair < 4'd9) ? pair[1:0] - 2'd1 : 2'd3;
  wire [4:0]         x_offset  = entry - 5'd10;

  reg               shift_valid;
  reg [4:0]         shift_entry;
  reg [20:0]        shift_re;
  reg [20:0]        shift_im;
  reg [1:0]         shift_row;
  reg [1:0]         shift_col;
  reg [1:0]         shift_phase;

  always @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= loading;
    end
    shift_entry <= entry;
    shift_re    <= scaled_re;
    shift_im    <= scaled_im;
    shift_row   <= (entry < 5'd10) ? order[2*pair_row +: 2] : x_offset[3:2];
    shift_col   <= (entry < 5'd10) ? order[2*pair_col +: 2] : order[2*x_offset[1:0] +: 2];
    shift_phase <= x_offset[3:2];
  end

  reg               norm_valid;
  reg [4:0]         norm_entry;
  reg signed [19:0] norm_re;
  reg signed [19:0] norm_im;
  reg [1:0]         norm_row;
  reg [1:0]         norm_col;
  reg [1:0]         norm_phase;

  always @(posedge clk) begin
    if (rst) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= shift_valid;
    end
    norm_entry <= shift_entry;
    norm_re    <= shift_re[19:0] + {19'd0, shift_re[20]};
    norm_im    <= shift_im[19:0] + {19'd0, shift_im[20]};
    norm_row   <= shift_row;
    norm_col   <= shift_col;
    norm_phase <= shift_phase;
  end

  always @(posedge clk) begin
    if (compute_step == 3'd5) begin
      load_yy <= norm_re;
    end
    if (compute_step == 3'd6) begin
      load_xy_re <= norm_re;
    end
    if (compute_step == 3'd7) begin
      load_xy_im <= norm_re;
    end
  end

  wire norm_diag_yy = (norm_entry == 5'd0) | (norm_entry == 5'd4) | (norm_entry == 5'd7) | (norm_entry == 5'd9);
  wire norm_diag_xy = (norm_entry == 5'd10) | (norm_entry == 5'd15) | (norm_entry == 5'd20) | (norm_entry == 5'd25);
  wire swapped      = (norm_entry < 5'd10) & (norm_row > norm_col);

  always @(posedge clk) begin
    if (rst) begin
      write_en <= 1'b0;
    end else begin
      write_en <= norm_valid;
    end
    if (norm_entry >= 5'd10) begin
      write_addr <= {2'b00, norm_phase, norm_col} + (load_bank ? 6'd48 : 6'd10);
    end else if (swapped) begin
      write_addr <= {2'b00, pair_address(norm_col, norm_row)};
    end else begin
      write_addr <= {2'b00, pair_address(norm_row, norm_col)};
    end
    if (norm_diag_yy) begin
      write_re <= norm_re + load_yy;
      write_im <= 20'sd0;
    end else if (norm_diag_xy) begin
      write_re <= norm_re + load_xy_re;
      write_im <= norm_im + load_xy_im;
    end else begin
      write_re <= norm_re;
      write_im <= swapped ? -norm_im : norm_im;
    end
  end

endmodule
