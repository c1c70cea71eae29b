// Accumulator read port with a fixed latency, holding the entries of every solve of the run.
module accumulator_standin #(
  parameter LATENCY = 4,
  parameter SOLVES  = 4
) (
  input  wire        clk,
  input  wire [2:0]  solve,
  input  wire        rd_en,
  input  wire [5:0]  rd_bin,
  input  wire [4:0]  rd_entry,
  output wire        rd_valid,
  output wire [63:0] rd_data
);

  reg [63:0] entries [0:SOLVES*64*26-1];
  reg [63:0] data  [0:LATENCY-1];
  reg        valid [0:LATENCY-1];
  integer    stage;

  initial begin
    $readmemh("entries.hex", entries);
    for (stage = 0; stage < LATENCY; stage = stage + 1) begin
      valid[stage] = 1'b0;
    end
  end

  always @(posedge clk) begin
    valid[0] <= rd_en;
    data[0]  <= rd_en ? entries[(solve * 64 + rd_bin) * 26 + rd_entry] : 64'hx;
    for (stage = 1; stage < LATENCY; stage = stage + 1) begin
      valid[stage] <= valid[stage-1];
      data[stage]  <= data[stage-1];
    end
  end

  assign rd_valid = valid[LATENCY-1];
  assign rd_data  = valid[LATENCY-1] ? data[LATENCY-1] : 64'hx;

endmodule
