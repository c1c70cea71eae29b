// 128-point constant-geometry block-floating-point FFT with one butterfly per cycle.
module fft_engine (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // COMMAND
  input  wire        start,
  input  wire        inverse,
  input  wire        sel,
  input  wire [1:0]  phase,
  input  wire        wrap,
  output reg         busy,
  output reg         done,

  // LOAD
  input  wire        ld_valid,
  input  wire [63:0] ld_data,

  // SPECTRA
  output reg         spec_we,
  output wire        spec_sel,
  output reg  [7:0]  spec_addr,
  output wire [63:0] spec_wdata,

  // INVERSE POINTS
  output reg         inv_valid,
  output reg  [1:0]  inv_index,
  output wire [31:0] inv_data,
  output wire [5:0]  inv_exp,

  // TWIDDLES
  input  wire        tw_we,
  input  wire [5:0]  tw_addr,
  input  wire [27:0] tw_wdata
);

  localparam IDLE = 2'd0;
  localparam LOAD = 2'd1;
  localparam RUN  = 2'd2;

  localparam UNLOAD_STAGE   = 3'd7;
  localparam STAGE_END      = 7'd70;
  localparam FORWARD_END    = 7'd71;
  localparam INVERSE_END    = 7'd10;
  localparam SHIFT_ONE_OVER = 16'sd13572;
  localparam SHIFT_TWO_OVER = 16'sd27144;

  reg  [1:0]  state;
  reg  [2:0]  stage;          // 7 is the unload pass
  reg  [6:0]  count;          // load word, or cycle within a pass
  reg         inverse_q;
  reg         rotate_q;       // wrap on a forward transform
  reg         sel_q;
  reg  [1:0]  phase_q;
  reg         over_one;
  reg         over_two;
  reg  [1:0]  shift;
  reg  [4:0]  exponent;
  reg  [31:0] out_data;

  wire idle    = (state == IDLE);
  wire loading = (state == LOAD);
  wire run     = (state == RUN);
  wire unload  = run & (stage == UNLOAD_STAGE);

  // LOAD
  // A word that arrives with start is taken, so a source may stream from the start cycle.
  // The count rests at zero while idle.
  wire       accept    = ld_valid & (loading | (idle & start));
  wire       load_last = accept & (count[5:0] == 6'd63);
  wire [5:0] load_addr = {count[0], count[1], count[2], count[3], count[4], count[5]};

  // PASS TIMING
  // A stage reads words 0 to 63 in order. Words 2i and 2i+1 give butterfly i from their
  // lower points and butterfly i+32 from their upper points, three cycles later.
  wire [5:0] twiddle_step = count[5:0] - 6'd2;
  wire [5:0] write_step   = count[5:0] - 6'd7;

  wire pass_end   = run & ~unload & (count == STAGE_END);
  wire unload_end = unload & (count == (inverse_q ? INVERSE_END : FORWARD_END));

  wire read_en  = run & (count < 7'd64);
  wire write_en = run & ~unload & (count >= 7'd7) & (count <= STAGE_END);
  wire out_en   = unload & (count >= 7'd7) & (count <= (inverse_q ? 7'd9 : 7'd70));
  wire tw_read  = run & (count >= 7'd2) & (count <= 7'd65);

  // The inverse unload reads words 63, 0 and 1 for the points at times -1, 0 and +1
  wire [5:0] read_addr  = (unload & inverse_q) ? (count[5:0] - 6'd1) : count[5:0];
  wire [5:0] write_addr = {write_step[0], write_step[5:1]};
  wire       source_b   = stage[0];

  // TWIDDLE INDEX
  wire [5:0] stage_mask = {stage >= 3'd1, stage >= 3'd2, stage >= 3'd3,
                           stage >= 3'd4, stage >= 3'd5, stage >= 3'd6};
  wire [5:0] twiddle_butterfly = unload ? twiddle_step[5:0]
                                        : {twiddle_step[0], twiddle_step[5:1]};
  wire [5:0] twiddle_index = twiddle_butterfly & stage_mask;

  // WORKING MEMORIES
  wire [63:0] rdata_a;
  wire [63:0] rdata_b;
  wire [31:0] upper;
  wire [31:0] lower;
  wire [63:0] result = {lower, upper};

  wire write_a = write_en & source_b;
  wire write_b = write_en & ~source_b;
  wire read_a  = read_en & ~source_b;
  wire read_b  = read_en & source_b;

  sram_128x64 u_mem_a (
    .clk   (clk),
    .ce    (accept | read_a | write_a),
    .we    (accept | write_a),
    .addr  (accept ? {1'b0, load_addr} : {1'b0, write_a ? write_addr : read_addr}),
    .wdata (run ? result : ld_data),
    .rdata (rdata_a)
  );

  sram_128x64 u_mem_b (
    .clk   (clk),
    .ce    (read_b | write_b),
    .we    (write_b),
    .addr  ({1'b0, write_b ? write_addr : read_addr}),
    .wdata (result),
    .rdata (rdata_b)
  );

  // TWIDDLE MEMORY
  // Writes are taken only while idle because every pass reads the memory.
  wire        tw_write = idle & tw_we;
  wire [27:0] twiddle;

  sram_64x28 u_twiddles (
    .clk   (clk),
    .ce    (tw_read | tw_write),
    .we    (tw_write),
    .addr  (tw_write ? tw_addr : twiddle_index),
    .wdata (tw_wdata),
    .rdata (twiddle)
  );

  // OPERAND STAGING
  wire datapath_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  wire [63:0] rdata = source_b ? rdata_b : rdata_a;

  // On even counts the upper half of the odd word is parked in first_low for butterfly i+32
  wire pair_second = ~unload & ~count[0];

  reg [31:0] first_low;
  reg [31:0] first_high;

  always @(posedge datapath_clk) begin
    first_low <= pair_second ? rdata[63:32] : rdata[31:0];
    if (~pair_second) begin
      first_high <= rdata[63:32];
    end
  end

  wire take_high = unload ? (inverse_q & (count == 7'd4)) : count[0];

  fft_butterfly u_butterfly (
    .clk     (datapath_clk),
    .a_word  (take_high ? first_high : first_low),
    .b_word  (pair_second ? rdata[31:0] : first_low),
    .zero_a  (unload & rotate_q),
    .zero_b  (unload & ~rotate_q),
    .shift   (shift),
    .inverse (inverse_q),
    .twiddle (twiddle),
    .upper   (upper),
    .lower   (lower)
  );

  // PEAK DETECTION
  wire [63:0] peak_data = run ? result : ld_data;
  wire        peak_take = write_en | accept;

  function over;
    input signed [15:0] value;
    input signed [15:0] limit;
    begin
      over = (value > limit) | (value < -limit);
    end
  endfunction

  wire any_over_one = over(peak_data[15:0], SHIFT_ONE_OVER) | over(peak_data[31:16], SHIFT_ONE_OVER) |
                      over(peak_data[47:32], SHIFT_ONE_OVER) | over(peak_data[63:48], SHIFT_ONE_OVER);
  wire any_over_two = over(peak_data[15:0], SHIFT_TWO_OVER) | over(peak_data[31:16], SHIFT_TWO_OVER) |
                      over(peak_data[47:32], SHIFT_TWO_OVER) | over(peak_data[63:48], SHIFT_TWO_OVER);

  // The inverse unload passes points through unscaled, and so does a forward unload without wrap
  wire       pass_start = run & (count == 7'd0);
  wire       scaled     = ~unload | rotate_q;
  wire [1:0] next_shift = ~scaled ? 2'd0 : over_two ? 2'd2 : over_one ? 2'd1 : 2'd0;

  // CONTROL
  always @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      stage     <= 3'd0;
      count     <= 7'd0;
      busy      <= 1'b0;
      done      <= 1'b0;
      inverse_q <= 1'b0;
      rotate_q  <= 1'b0;
      sel_q     <= 1'b0;
      phase_q   <= 2'd0;
      over_one  <= 1'b0;
      over_two  <= 1'b0;
      shift     <= 2'd0;
      exponent  <= 5'd0;
    end else begin
      done <= 1'b0;

      if (idle & start) begin
        state     <= LOAD;
        busy      <= 1'b1;
        inverse_q <= inverse;
        rotate_q  <= wrap & ~inverse;
        sel_q     <= sel;
        phase_q   <= phase;
        exponent  <= 5'd0;
      end

      if (accept) begin
        count <= count + 7'd1;
      end

      if (load_last) begin
        state <= RUN;
        stage <= 3'd0;
        count <= 7'd0;
      end

      if (run) begin
        count <= count + 7'd1;
      end

      if (pass_end) begin
        stage <= stage + 3'd1;
        count <= 7'd0;
      end

      if (unload_end) begin
        state <= IDLE;
        count <= 7'd0;
        busy  <= 1'b0;
        done  <= 1'b1;
      end

      // Shift for this pass from the peak of the frame that the previous pass wrote
      if (pass_start) begin
        shift    <= next_shift;
        exponent <= exponent + {3'd0, next_shift};
      end

      // The flags are clear while idle because the unload writes nothing
      if (pass_start) begin
        over_one <= 1'b0;
        over_two <= 1'b0;
      end else if (peak_take) begin
        over_one <= over_one | any_over_one;
        over_two <= over_two | any_over_two;
      end
    end
  end

  // OUTPUTS
  always @(posedge clk) begin
    if (rst) begin
      spec_we   <= 1'b0;
      spec_addr <= 8'd0;
      inv_valid <= 1'b0;
      inv_index <= 2'd0;
    end else begin
      spec_we   <= out_en & ~inverse_q;
      inv_valid <= out_en & inverse_q;
      if (out_en) begin
        spec_addr <= {write_step[5:0], phase_q};
        inv_index <= write_step[1:0];
      end
    end
  end

  always @(posedge clk) begin
    if (out_en) begin
      out_data <= upper;
    end
  end

  assign spec_sel   = sel_q;
  assign spec_wdata = {26'd0, 1'b0, exponent, out_data};
  assign inv_data   = out_data;
  assign inv_exp    = {1'b0, exponent};

endmodule
