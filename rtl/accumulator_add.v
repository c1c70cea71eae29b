// Saturating 32-bit accumulate with the carry select split at bit 16.
module accumulator_add (
  input  wire [31:0] base,
  input  wire [31:0] term,
  input  wire        carry,
  output wire [31:0] sum
);

  // LOW HALF
  wire [16:0] low = {1'b0, base[15:0]} + {1'b0, term[15:0]} + {16'd0, carry};

  // HIGH HALF, BOTH CARRIES
  wire [16:0] high0 = {base[31], base[31:16]} + {term[31], term[31:16]};
  wire [16:0] high1 = {base[31], base[31:16]} + {term[31], term[31:16]} + 17'd1;
  wire [16:0] high  = low[16] ? high1 : high0;

  // SATURATE
  wire overflow = high[16] ^ high[15];

  assign sum = overflow ? {high[16], {31{~high[16]}}} : {high[15:0], low[15:0]};

endmodule
