// One bin accumulator macro with its working register and read register.
module accumulator_slice #(
  parameter ENTRIES = 4
) (
  input  wire        clk,
  input  wire        scan_en,

  // READ
  input  wire        read_en,
  input  wire [5:0]  read_bin,
  input  wire [3:0]  select,     // one-hot entry into the read register
  output reg  [63:0] read_bus,   // zero unless an entry was selected the cycle before

  // WRITE
  input  wire [2:0]  capture,    // working entry that takes the write bus
  input  wire        store,      // write the word, with the write bus as its last entry
  input  wire [5:0]  store_bin,
  input  wire [63:0] write_bus
);

  localparam HELD = ENTRIES - 1;

  wire [255:0] word;
  wire [255:0] stored;

  // WORKING REGISTER
  // The last entry of a word goes straight from the write bus into the macro, so only
  // the earlier ones are held.
  genvar slot;
  generate
    for (slot = 0; slot < HELD; slot = slot + 1) begin : g_held
      wire       held_clk;
      reg [63:0] held;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (capture[slot]),
        .test_enable (scan_en),
        .gclk        (held_clk)
      );

      always @(posedge held_clk) begin
        held <= write_bus;
      end

      assign word[64*slot +: 64] = held;
    end
  endgenerate

  assign word[64*HELD +: 64] = write_bus;

  generate
    if (ENTRIES < 4) begin : g_unused
      assign word[255:64*ENTRIES] = {(256-64*ENTRIES){1'b0}};
    end
  endgenerate

  // MACRO
  sram_64x256 u_memory (
    .clk   (clk),
    .ce    (read_en | store),
    .we    (store),
    .addr  (store ? store_bin : read_bin),
    .wdata (word),
    .rdata (stored)
  );

  // READ REGISTER
  // The entry is registered next to the macro, so the OR of the seven slices is all that
  // lies between this register and rd_data.
  wire [64*ENTRIES-1:0] tapped;

  genvar entry;
  generate
    for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_tap
      if (entry == 0) begin : g_first
        assign tapped[63:0] = stored[63:0] & {64{select[0]}};
      end else begin : g_next
        assign tapped[64*entry +: 64] = tapped[64*(entry-1) +: 64] | (stored[64*entry +: 64] & {64{select[entry]}});
      end
    end
  endgenerate

  always @(posedge clk) begin
    read_bus <= tapped[64*ENTRIES-1 -: 64];
  end

endmodule
