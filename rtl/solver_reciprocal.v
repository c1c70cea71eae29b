// Reciprocal of a pivot or squared trace by two-bit-per-cycle restoring division.
module solver_reciprocal (
  input  wire               clk,
  input  wire               rst,
  input  wire               start,
  input  wire [2:0]         dest,
  input  wire               quarter,   // return 1/4x
  input  wire signed [40:0] product,   // units of 2^-32
  output reg                done,
  output reg  [2:0]         done_dest,
  output reg                done_floored,
  output reg  [17:0]        quotient,  // 1/x = quotient * 2^-shift in units of 2^-16
  output reg  [4:0]         shift
);

  localparam FLOOR_LEAD = 6'd20;

  // FLOOR AND LEADING ONE
  // Anything below 2^-12, including a negative pivot left by rounding, is taken as 2^-12.
  wire        below_floor = product[40] | ~|product[39:20];
  wire [39:0] floored     = below_floor ? (40'd1 << FLOOR_LEAD) : product[39:0];

  reg [5:0] lead;
  integer   bit_index;

  always @* begin
    lead = FLOOR_LEAD;
    for (bit_index = 21; bit_index < 40; bit_index = bit_index + 1) begin
      if (floored[bit_index]) begin
        lead = bit_index;
      end
    end
  end

  reg        normal_valid;
  reg [2:0]  normal_dest;
  reg [39:0] normal_value;
  reg [5:0]  normal_lead;
  reg        normal_quarter;
  reg        normal_floored;

  always @(posedge clk) begin
    if (rst) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= start;
    end
    normal_dest  <= dest;
    normal_value <= floored;
    normal_lead    <= lead;
    normal_quarter <= quarter;
    normal_floored <= below_floor;
  end

  // DIVISION
  // The dividend is 2^35 - 1, so every step shifts ones into the remainder.
  reg  [3:0]  step;
  reg         running;
  reg         align_valid;
  reg  [2:0]  run_dest;
  reg         run_floored;
  reg  [19:0] divisor;
  reg  [19:0] divisor_double;
  reg  [19:0] divisor_triple;
  reg  [17:0] remainder;
  reg  [15:0] partial;
  reg  [4:0]  run_shift;

  wire [39:0] aligned      = normal_value >> (normal_lead - 6'd17);
  wire [5:0]  normal_shift = normal_lead - (normal_quarter ? 6'd12 : 6'd14);

  always @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= normal_valid;
    end
    if (normal_valid) begin
      run_dest       <= normal_dest;
      run_floored    <= normal_floored;
      divisor        <= {2'b00, aligned[17:0]};
      divisor_double <= {1'b0, aligned[17:0], 1'b0};
      run_shift      <= normal_shift[4:0];
    end
    if (align_valid) begin
      divisor_triple <= divisor + divisor_double;
    end
  end

  // Radix-4 step: the three multiples of the divisor are tried at once.
  wire [19:0] trial        = {remainder, 2'b11};
  wire [20:0] less_single  = {1'b0, trial} - {1'b0, divisor};
  wire [20:0] less_double  = {1'b0, trial} - {1'b0, divisor_double};
  wire [20:0] less_triple  = {1'b0, trial} - {1'b0, divisor_triple};
  wire [1:0]  digit        = ~less_triple[20] ? 2'd3 : ~less_double[20] ? 2'd2 : ~less_single[20] ? 2'd1 : 2'd0;
  wire [17:0] rest         = ~less_triple[20] ? less_triple[17:0] : ~less_double[20] ? less_double[17:0] :
                             ~less_single[20] ? less_single[17:0] : trial[17:0];

  always @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= running & (step == 4'd8);
      if (align_valid) begin
        running <= 1'b1;
      end else if (step == 4'd8) begin
        running <= 1'b0;
      end
    end
    if (align_valid) begin
      step      <= 4'd0;
      remainder <= 18'h1ffff;
      partial   <= 16'd0;
    end else if (running) begin
      step      <= step + 4'd1;
      remainder <= rest;
      partial   <= {partial[13:0], digit};
    end
    if (running & (step == 4'd8)) begin
      done_dest    <= run_dest;
      done_floored <= run_floored;
      quotient     <= {partial, digit};
      shift        <= run_shift;
    end
  end

endmodule
