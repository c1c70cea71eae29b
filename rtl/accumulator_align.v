// Rounds one product component to the accumulators' common scale, with saturation.
module accumulator_align #(
  parameter SCALE         = 21,
  parameter EXP_SUM_LIMIT = 28
) (
  input  wire signed [32:0] product,
  input  wire [4:0]         shift,         // EXP_SUM_LIMIT minus the exponent sum
  input  wire               out_of_range,  // exponent sum above EXP_SUM_LIMIT
  output wire [31:0]        aligned,       // floor of product times 2^(exponent sum - SCALE)
  output wire               round          // the half bit, added by the accumulator
);

  localparam LEFT  = EXP_SUM_LIMIT - SCALE + 1;
  localparam WIDTH = 33 + LEFT;

  // SHIFT
  // Bit 0 of the shifted value has the weight of half an accumulator LSB.
  wire signed [WIDTH-1:0] widened = {product, {LEFT{1'b0}}};
  wire signed [WIDTH-1:0] shifted = widened >>> shift;

  // SATURATE
  // Below the exponent limit a product is at most 2^31, so an odd shifted value never reaches
  // the positive limit and the half bit cannot round past it.
  wire nonzero  = |product;
  wire positive = out_of_range ? (~product[32] & nonzero) : (~shifted[WIDTH-1] & (|shifted[WIDTH-2:32]));
  wire negative = out_of_range ? product[32] : (shifted[WIDTH-1] & ~(&shifted[WIDTH-2:32]));

  assign aligned = positive ? 32'h7fffffff : (negative ? 32'h80000000 : shifted[32:1]);
  assign round   = shifted[0] & ~out_of_range;

endmodule
