// Pipelined complex multiply-accumulate that updates one accumulator entry per cycle.
module accumulator_mac (
  input  wire        clk,
  input  wire [37:0] left,       // {exp, im, re}, taken at the end of the issue cycle
  input  wire [37:0] right,      // conjugated
  input  wire [63:0] old,        // {im, re}, four cycles after issue
  input  wire        overwrite,
  output reg  [63:0] result      // five cycles after issue
);

  localparam SCALE         = 13;
  localparam EXP_SUM_LIMIT = 28;

  // PRE-ADD
  // Three real products instead of four. With left = a + jb and right = c + jd,
  // re = c(a + b) - b(c - d) and im = c(a + b) - a(c + d).
  // Every sum fits 17 bits, even with both parts at -32768.
  wire signed [16:0] left_re   = {left[15], left[15:0]};
  wire signed [16:0] left_im   = {left[31], left[31:16]};
  wire signed [16:0] right_re  = {right[15], right[15:0]};
  wire signed [16:0] right_im  = {right[31], right[31:16]};
  wire [6:0]         exp_sum   = {1'b0, left[37:32]} + {1'b0, right[37:32]};

  reg signed [15:0] a;
  reg signed [15:0] b;
  reg signed [15:0] c;
  reg signed [16:0] a_plus_b;
  reg signed [16:0] c_plus_d;
  reg signed [16:0] c_minus_d;
  reg               out_of_range0;
  reg [4:0]         shift0;

  always @(posedge clk) begin
    a             <= left[15:0];
    b             <= left[31:16];
    c             <= right[15:0];
    a_plus_b      <= left_re + left_im;
    c_plus_d      <= right_re + right_im;
    c_minus_d     <= right_re - right_im;
    out_of_range0 <= exp_sum > EXP_SUM_LIMIT;
    shift0        <= EXP_SUM_LIMIT - exp_sum[4:0];
  end

  // MULTIPLY, PARTIAL PRODUCTS
  // Each product is split on bit 9 of its 17-bit factor, the low part unsigned.
  wire signed [9:0] a_plus_b0  = {1'b0, a_plus_b[8:0]};
  wire signed [9:0] c_plus_d0  = {1'b0, c_plus_d[8:0]};
  wire signed [9:0] c_minus_d0 = {1'b0, c_minus_d[8:0]};
  wire signed [7:0] a_plus_b1  = a_plus_b[16:9];
  wire signed [7:0] c_plus_d1  = c_plus_d[16:9];
  wire signed [7:0] c_minus_d1 = c_minus_d[16:9];

  reg signed [25:0] k1_low;
  reg signed [23:0] k1_high;
  reg signed [25:0] k2_low;
  reg signed [23:0] k2_high;
  reg signed [25:0] k3_low;
  reg signed [23:0] k3_high;
  reg               out_of_range1;
  reg [4:0]         shift1;

  always @(posedge clk) begin
    k1_low        <= c * a_plus_b0;
    k1_high       <= c * a_plus_b1;
    k2_low        <= a * c_plus_d0;
    k2_high       <= a * c_plus_d1;
    k3_low        <= b * c_minus_d0;
    k3_high       <= b * c_minus_d1;
    out_of_range1 <= out_of_range0;
    shift1        <= shift0;
  end

  // MULTIPLY, SUMS
  // The sums are taken modulo 2^33, which holds every product of 16-bit mantissas.
  wire signed [32:0] low_re  = {{7{k1_low[25]}}, k1_low} - {{7{k3_low[25]}}, k3_low};
  wire signed [32:0] low_im  = {{7{k1_low[25]}}, k1_low} - {{7{k2_low[25]}}, k2_low};
  wire signed [32:0] high_re = {{9{k1_high[23]}}, k1_high} - {{9{k3_high[23]}}, k3_high};
  wire signed [32:0] high_im = {{9{k1_high[23]}}, k1_high} - {{9{k2_high[23]}}, k2_high};

  reg signed [32:0] product_re;
  reg signed [32:0] product_im;
  reg               out_of_range2;
  reg [4:0]         shift2;

  always @(posedge clk) begin
    product_re    <= low_re + (high_re <<< 9);
    product_im    <= low_im + (high_im <<< 9);
    out_of_range2 <= out_of_range1;
    shift2        <= shift1;
  end

  // ALIGN TO THE COMMON SCALE
  wire [31:0] aligned_re;
  wire        round_re;
  wire [31:0] aligned_im;
  wire        round_im;

  accumulator_align #(
    .SCALE         (SCALE),
    .EXP_SUM_LIMIT (EXP_SUM_LIMIT)
  ) u_align_re (
    .product      (product_re),
    .shift        (shift2),
    .out_of_range (out_of_range2),
    .aligned      (aligned_re),
    .round        (round_re)
  );

  accumulator_align #(
    .SCALE         (SCALE),
    .EXP_SUM_LIMIT (EXP_SUM_LIMIT)
  ) u_align_im (
    .product      (product_im),
    .shift        (shift2),
    .out_of_range (out_of_range2),
    .aligned      (aligned_im),
    .round        (round_im)
  );

  reg [31:0] term_re;
  reg        carry_re;
  reg [31:0] term_im;
  reg        carry_im;

  always @(posedge clk) begin
    term_re  <= aligned_re;
    carry_re <= round_re;
    term_im  <= aligned_im;
    carry_im <= round_im;
  end

  // ACCUMULATE
  wire [31:0] sum_re;
  wire [31:0] sum_im;

  accumulator_add u_add_re (
    .base  (old[31:0] & {32{~overwrite}}),
    .term  (term_re),
    .carry (carry_re),
    .sum   (sum_re)
  );

  accumulator_add u_add_im (
    .base  (old[63:32] & {32{~overwrite}}),
    .term  (term_im),
    .carry (carry_im),
    .sum   (sum_im)
  );

  always @(posedge clk) begin
    result <= {sum_im, sum_re};
  end

endmodule
