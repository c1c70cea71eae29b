// Carry-save reduction of whole rows by levels of 3:2 adders.
module filter_csa_tree #(
  parameter WIDTH    = 27,
  parameter ROWS     = 14,
  parameter LEVELS   = 3,
  parameter OUT_ROWS = 5
) (
  input  wire [ROWS*WIDTH-1:0]     rows_in,
  output reg  [OUT_ROWS*WIDTH-1:0] rows_out
);

  function integer reduced_rows;
    input integer start;
    input integer levels;
    integer level;
    begin
      reduced_rows = start;
      for (level = 0; level < levels; level = level + 1) begin
        reduced_rows = 2 * (reduced_rows / 3) + reduced_rows % 3;
      end
    end
  endfunction

  reg [ROWS*WIDTH-1:0] current;
  reg [ROWS*WIDTH-1:0] next;
  reg [WIDTH-1:0]      a;
  reg [WIDTH-1:0]      b;
  reg [WIDTH-1:0]      c;
  integer level;
  integer row;

  // Rows left over from a level move down to follow the new sum and carry rows
  always @(*) begin
    current = rows_in;
    for (level = 0; level < LEVELS; level = level + 1) begin
      next = {ROWS*WIDTH{1'b0}};
      for (row = 0; row < reduced_rows(ROWS, level) / 3; row = row + 1) begin
        a = current[3*row*WIDTH +: WIDTH];
        b = current[(3*row+1)*WIDTH +: WIDTH];
        c = current[(3*row+2)*WIDTH +: WIDTH];
        next[2*row*WIDTH +: WIDTH]     = a ^ b ^ c;
        next[(2*row+1)*WIDTH +: WIDTH] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end
      for (row = 3 * (reduced_rows(ROWS, level) / 3); row < reduced_rows(ROWS, level); row = row + 1) begin
        next[(row - reduced_rows(ROWS, level) / 3)*WIDTH +: WIDTH] = current[row*WIDTH +: WIDTH];
      end
      current = next;
    end
    rows_out = current[OUT_ROWS*WIDTH-1:0];
  end

endmodule
