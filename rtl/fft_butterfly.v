// Radix-2 butterfly a + W*b and a - W*b with block-floating-point input scaling.
module fft_butterfly (
  input  wire        clk,
  input  wire [31:0] a_word,   // {im, re}
  input  wire [31:0] b_word,   // {im, re}
  input  wire        zero_a,
  input  wire        zero_b,
  input  wire [1:0]  shift,
  input  wire        inverse,
  input  wire [27:0] twiddle,  // {sin, cos}, one cycle after the operands
  output wire [31:0] upper,    // a + W*b, two cycles after the twiddle
  output wire [31:0] lower     // a - W*b
);

  // Shift right with the half-LSB added first, so the rounding is half up
  function [15:0] scale;
    input [15:0] value;
    input [1:0]  amount;
    reg   [16:0] sum;
    begin
      sum = {value[15], value} + {15'd0, amount};
      if (amount[1]) begin
        scale = {sum[16], sum[16:2]};
      end else if (amount[0]) begin
        scale = sum[16:1];
      end else begin
        scale = value;
      end
    end
  endfunction

  function [15:0] saturate;
    input [17:0] value;
    begin
      if (value[17] & ~(value[16] & value[15])) begin
        saturate = 16'h8000;
      end else if (~value[17] & (value[16] | value[15])) begin
        saturate = 16'h7FFF;
      end else begin
        saturate = value[15:0];
      end
    end
  endfunction

  // OPERANDS
  wire [15:0] a_re_scaled = scale(a_word[15:0], shift);
  wire [15:0] a_im_scaled = scale(a_word[31:16], shift);
  wire [15:0] b_re_scaled = scale(b_word[15:0], shift);
  wire [15:0] b_im_scaled = scale(b_word[31:16], shift);

  reg signed [15:0] a_re;
  reg signed [15:0] a_im;
  reg signed [14:0] b_re;      // the shift rule bounds b to 13,572
  reg signed [14:0] b_im;

  always @(posedge clk) begin
    a_re <= zero_a ? 16'd0 : a_re_scaled;
    a_im <= zero_a ? 16'd0 : a_im_scaled;
    b_re <= zero_b ? 15'd0 : b_re_scaled[14:0];
    b_im <= zero_b ? 15'd0 : b_im_scaled[14:0];
  end

  // PARTIAL PRODUCTS
  // Each twiddle is split into a signed upper and an unsigned lower 7-bit half, so every
  // product is finished in the next stage.
  wire signed [6:0] cos_high = twiddle[13:7];
  wire signed [7:0] cos_low  = {1'b0, twiddle[6:0]};
  wire signed [6:0] sin_high = twiddle[27:21];
  wire signed [7:0] sin_low  = {1'b0, twiddle[20:14]};

  reg signed [21:0] re_cos_high;
  reg signed [21:0] re_cos_low;
  reg signed [21:0] im_sin_high;
  reg signed [21:0] im_sin_low;
  reg signed [21:0] im_cos_high;
  reg signed [21:0] im_cos_low;
  reg signed [21:0] re_sin_high;
  reg signed [21:0] re_sin_low;
  reg signed [15:0] a_re_1;
  reg signed [15:0] a_im_1;

  always @(posedge clk) begin
    re_cos_high <= b_re * cos_high;
    re_cos_low  <= b_re * cos_low;
    im_sin_high <= b_im * sin_high;
    im_sin_low  <= b_im * sin_low;
    im_cos_high <= b_im * cos_high;
    im_cos_low  <= b_im * cos_low;
    re_sin_high <= b_re * sin_high;
    re_sin_low  <= b_re * sin_low;
    a_re_1      <= a_re;
    a_im_1      <= a_im;
  end

  // PRODUCT SUMS
  // The forward twiddle is cos - i*sin and the inverse cos + i*sin. The sin terms are
  // negated by inversion with the carry folded into the rounding constant.
  wire [29:0] re_cos = {{1{re_cos_high[21]}}, re_cos_high, 7'd0} + {{8{re_cos_low[21]}}, re_cos_low};
  wire [29:0] im_sin = {{1{im_sin_high[21]}}, im_sin_high, 7'd0} + {{8{im_sin_low[21]}}, im_sin_low};
  wire [29:0] im_cos = {{1{im_cos_high[21]}}, im_cos_high, 7'd0} + {{8{im_cos_low[21]}}, im_cos_low};
  wire [29:0] re_sin = {{1{re_sin_high[21]}}, re_sin_high, 7'd0} + {{8{re_sin_low[21]}}, re_sin_low};

  wire [29:0] product_re = re_cos + (im_sin ^ {30{inverse}}) + {17'd0, 1'b1, 11'd0, inverse};
  wire [29:0] product_im = im_cos + (re_sin ^ {30{~inverse}}) + {17'd0, 1'b1, 11'd0, ~inverse};

  reg [16:0] rotated_re;
  reg [16:0] rotated_im;
  reg [15:0] a_re_2;
  reg [15:0] a_im_2;

  always @(posedge clk) begin
    rotated_re <= product_re[29:13];
    rotated_im <= product_im[29:13];
    a_re_2     <= a_re_1;
    a_im_2     <= a_im_1;
  end

  // SUM AND DIFFERENCE
  wire [17:0] a_re_wide = {{2{a_re_2[15]}}, a_re_2};
  wire [17:0] a_im_wide = {{2{a_im_2[15]}}, a_im_2};
  wire [17:0] t_re_wide = {rotated_re[16], rotated_re};
  wire [17:0] t_im_wide = {rotated_im[16], rotated_im};

  assign upper = {saturate(a_im_wide + t_im_wide), saturate(a_re_wide + t_re_wide)};
  assign lower = {saturate(a_im_wide - t_im_wide), saturate(a_re_wide - t_re_wide)};

endmodule
