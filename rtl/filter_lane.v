// One output sample of the correction filter, from Booth rows to the saturated code.
module filter_lane #(
  parameter TAPS = 3
) (
  input  wire             clk,
  input  wire [TAPS*16-1:0] samples,   // sample at offset j(i) in slot i
  input  wire [TAPS*12-1:0] digits,    // {neg, two, one} per Booth digit, four per tap
  output reg  [13:0]      code
);

  function integer rows_after;
    input integer start;
    input integer levels;
    integer level;
    begin
      rows_after = start;
      for (level = 0; level < levels; level = level + 1) begin
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
      end
    end
  endfunction

  function integer levels_to_two;
    input integer start;
    integer count;
    begin
      levels_to_two = 0;
      count = start;
      while (count > 2) begin
        count = 2 * (count / 3) + count % 3;
        levels_to_two = levels_to_two + 1;
      end
    end
  endfunction

  localparam WIDTH         = 27;
  localparam ROWS          = 4 * TAPS + 2;
  localparam FIRST_LEVELS  = 3;
  localparam STAGE_ROWS    = rows_after(ROWS, FIRST_LEVELS);
  localparam SECOND_LEVELS = levels_to_two(STAGE_ROWS);
  localparam CENTER        = (TAPS - 1) / 2;
  localparam CENTER_ROW    = 4 * TAPS;
  localparam CONSTANT_ROW  = 4 * TAPS + 1;

  // Row offsets of the inverted sign bits, plus the rounding term, modulo 2^27
  localparam integer OFFSETS = 2048 - 33554432 - TAPS * 5570560;
  localparam [WIDTH-1:0] CONSTANT = OFFSETS[WIDTH-1:0];

  wire [ROWS*WIDTH-1:0] rows;

  // BOOTH ROWS
  genvar tap;
  genvar digit;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : product
      wire [15:0] sample = samples[16*tap +: 16];

      for (digit = 0; digit < 4; digit = digit + 1) begin : booth
        wire        one       = digits[12*tap + 3*digit];
        wire        two       = digits[12*tap + 3*digit + 1];
        wire        negative  = digits[12*tap + 3*digit + 2];
        wire [16:0] magnitude = ({17{one}} & {sample[15], sample}) | ({17{two}} & {sample, 1'b0});
        wire [16:0] term      = magnitude ^ {17{negative}};
        wire [WIDTH-1:0] placed = {{(WIDTH-17){1'b0}}, ~term[16], term[15:0]} << (2 * digit);

        // The add-one bit of the digit below sits in the two free bits under this row
        if (digit == 0) begin : low
          assign rows[(4*tap)*WIDTH +: WIDTH] = placed;
        end else begin : carried
          wire [WIDTH-1:0] add_one = {{(WIDTH-1){1'b0}}, digits[12*tap + 3*digit - 1]} << (2 * digit - 2);
          assign rows[(4*tap+digit)*WIDTH +: WIDTH] = placed | add_one;
        end
      end
    end
  endgenerate

  // CENTER ROW
  wire [15:0] center = samples[16*CENTER +: 16];

  assign rows[CENTER_ROW*WIDTH +: WIDTH] = {1'b0, ~center[15], center[14:0], 3'b000, digits[11], 6'b000000};

  // CONSTANT ROW
  reg [1:0] late_add_ones;
  integer other;

  always @(*) begin
    late_add_ones = 2'd0;
    for (other = 1; other < TAPS; other = other + 1) begin
      late_add_ones = late_add_ones + {1'b0, digits[12*other + 11]};
    end
  end

  assign rows[CONSTANT_ROW*WIDTH +: WIDTH] = CONSTANT | ({{(WIDTH-2){1'b0}}, late_add_ones} << 6);

  // MULTIPLY STAGE 1
  wire [STAGE_ROWS*WIDTH-1:0] first_rows;
  reg  [STAGE_ROWS*WIDTH-1:0] multiply1;

  filter_csa_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (ROWS),
    .LEVELS   (FIRST_LEVELS),
    .OUT_ROWS (STAGE_ROWS)
  ) u_first_tree (
    .rows_in  (rows),
    .rows_out (first_rows)
  );

  always @(posedge clk) begin
    multiply1 <= first_rows;
  end

  // MULTIPLY STAGE 2
  wire [2*WIDTH-1:0] second_rows;
  reg  [WIDTH-1:0]   partial_sum;
  reg  [WIDTH-1:0]   partial_carry;

  filter_csa_tree #(
    .WIDTH    (WIDTH),
    .ROWS     (STAGE_ROWS),
    .LEVELS   (SECOND_LEVELS),
    .OUT_ROWS (2)
  ) u_second_tree (
    .rows_in  (multiply1),
    .rows_out (second_rows)
  );

  always @(posedge clk) begin
    partial_sum   <= second_rows[WIDTH-1:0];
    partial_carry <= second_rows[2*WIDTH-1:WIDTH];
  end

  // TAP SUM
  // Only the carry out of the low twelve bits is needed, and it selects one of two high sums.
  wire        low_carry = partial_carry[11:0] > ~partial_sum[11:0];
  wire [14:0] high_sum  = partial_sum[26:12] + partial_carry[26:12];
  wire [14:0] high_next = partial_sum[26:12] + partial_carry[26:12] + 15'd1;
  reg  [14:0] rounded;

  always @(posedge clk) begin
    rounded <= low_carry ? high_next : high_sum;
  end

  // SATURATE
  wire overflow = rounded[14] ^ rounded[13];

  always @(posedge clk) begin
    code <= overflow ? {rounded[14], {13{~rounded[14]}}} : rounded[13:0];
  end

endmodule
