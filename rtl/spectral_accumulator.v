// Cross-spectral accumulator over the per-bin spectra and seven bin accumulator slices.
module spectral_accumulator (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // SPECTRA FROM THE FFT ENGINE
  input  wire        spec_we,
  input  wire        spec_sel,     // 0 transmit, 1 loopback
  input  wire [7:0]  spec_addr,    // {bin, phase}
  input  wire [63:0] spec_wdata,   // {26'b0, exp, im, re}

  // CONTROL
  input  wire        acc_start,
  input  wire        acc_first,
  output reg         acc_busy,
  output reg         acc_done,

  // SOLVER READ PORT
  input  wire        rd_en,
  input  wire [5:0]  rd_bin,
  input  wire [4:0]  rd_entry,
  output reg         rd_valid,     // five cycles after rd_en
  output reg  [63:0] rd_data       // {im, re}
);

  localparam SLICES    = 7;
  localparam LAST_SLOT = 25;       // issue slots per bin, less one
  localparam FETCH     = 20;       // slot of the first operand read for the next bin

  // PASS SEQUENCER
  // A pass runs six prologue slots (20 to 25) to fetch the first bin's operands, then
  // 26 issue slots per bin, one per entry.
  reg       running;
  reg       prologue;
  reg       overwrite;
  reg [4:0] slot;
  reg [5:0] bin;

  wire pass_start = acc_start & ~acc_busy;
  wire issue      = running & ~prologue;
  wire slot_end   = slot == LAST_SLOT;

  always @(posedge clk) begin
    if (rst) begin
      running  <= 1'b0;
      prologue <= 1'b0;
      slot     <= 5'd0;
      bin      <= 6'd0;
    end else if (pass_start) begin
      running  <= 1'b1;
      prologue <= 1'b1;
      slot     <= FETCH;
      bin      <= 6'd0;
    end else if (running) begin
      if (slot_end) begin
        slot     <= 5'd0;
        prologue <= 1'b0;
        if (!prologue) begin
          bin <= bin + 6'd1;
        end
        if (!prologue && bin == 6'd63) begin
          running <= 1'b0;
        end
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (pass_start) begin
      overwrite <= acc_first;
    end
  end

  // SPECTRA MEMORIES
  // Operands of the next bin are read in slots 20 to 23, while the current bin still uses
  // the old values, and each register is loaded after its last use.
  wire       fetch       = running & (slot >= FETCH) & (slot < FETCH + 4);
  wire [7:0] fetch_addr  = {bin + {5'd0, ~prologue}, slot[1:0]};
  wire       write_tx    = spec_we & ~spec_sel;
  wire       write_loop  = spec_we & spec_sel;
  wire [63:0] tx_spectrum;
  wire [63:0] loop_spectrum;

  sram_256x64 u_tx_spectra (
    .clk   (clk),
    .ce    (write_tx | fetch),
    .we    (write_tx),
    .addr  (write_tx ? spec_addr : fetch_addr),
    .wdata ({26'd0, spec_wdata[37:0]}),
    .rdata (tx_spectrum)
  );

  sram_256x64 u_loop_spectra (
    .clk   (clk),
    .ce    (write_loop | fetch),
    .we    (write_loop),
    .addr  (write_loop ? spec_addr : fetch_addr),
    .wdata ({26'd0, spec_wdata[37:0]}),
    .rdata (loop_spectrum)
  );

  // Track the memory latency to the operand load
  reg [2:0] fetch_valid;
  reg [1:0] fetch_phase1;
  reg [1:0] fetch_phase2;
  reg [1:0] fetch_phase3;

  always @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 3'd0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], fetch};
    end
  end

  always @(posedge clk) begin
    fetch_phase1 <= slot[1:0];
    fetch_phase2 <= fetch_phase1;
    fetch_phase3 <= fetch_phase2;
  end

  // OPERAND REGISTERS
  // Index 0 to 3 hold X0 to X3, 4 to 7 hold Y0 to Y3, each {exp, im, re}.
  wire [8*38-1:0] operands;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_operand
      localparam PHASE = index % 4;

      wire       operand_clk;
      reg [37:0] operand;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (fetch_valid[2] & (fetch_phase3 == PHASE[1:0])),
        .test_enable (scan_en),
        .gclk        (operand_clk)
      );

      always @(posedge operand_clk) begin
        operand <= (index < 4) ? tx_spectrum[37:0] : loop_spectrum[37:0];
      end

      assign operands[38*index +: 38] = operand;
    end
  endgenerate

  // OPERAND SELECT
  // Entries 0 to 9 take Y_a * conj(Y_b), entries 10 to 25 take X_a * conj(Y_b).
  // The selects are decoded a cycle ahead and registered one-hot, so the operand
  // multiplexers see no decode in front of the pre-adders.
  reg [2:0] left_index;
  reg [1:0] right_phase;

  always @(*) begin
    case (slot)
      5'd0:    {left_index, right_phase} = {3'd4, 2'd0};
      5'd1:    {left_index, right_phase} = {3'd4, 2'd1};
      5'd2:    {left_index, right_phase} = {3'd4, 2'd2};
      5'd3:    {left_index, right_phase} = {3'd4, 2'd3};
      5'd4:    {left_index, right_phase} = {3'd5, 2'd1};
      5'd5:    {left_index, right_phase} = {3'd5, 2'd2};
      5'd6:    {left_index, right_phase} = {3'd5, 2'd3};
      5'd7:    {left_index, right_phase} = {3'd6, 2'd2};
      5'd8:    {left_index, right_phase} = {3'd6, 2'd3};
      5'd9:    {left_index, right_phase} = {3'd7, 2'd3};
      default: {left_index, right_phase} = slot - 5'd10;
    endcase
  end

  reg       issued;
  reg [4:0] issued_entry;
  reg [5:0] issued_bin;
  reg [7:0] left_select;
  reg [3:0] right_select;

  always @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always @(posedge clk) begin
    issued_entry <= slot;
    issued_bin   <= bin;
    left_select  <= 8'd1 << left_index;
    right_select <= 4'd1 << right_phase;
  end

  reg [37:0] left;
  reg [37:0] right;
  integer    n;

  always @(*) begin
    left  = 38'd0;
    right = 38'd0;
    for (n = 0; n < 8; n = n + 1) begin
      left = left | (operands[38*n +: 38] & {38{left_select[n]}});
    end
    for (n = 0; n < 4; n = n + 1) begin
      right = right | (operands[38*(n+4) +: 38] & {38{right_select[n]}});
    end
  end

  // ENTRY TAGS
  // Each issued entry carries its index and bin down the multiply-accumulate pipeline.
  reg [3:0] tag_valid;
  reg [4:0] tag_entry0;
  reg [4:0] tag_entry1;
  reg [4:0] tag_entry2;
  reg [4:0] tag_entry3;
  reg [5:0] tag_bin0;
  reg [5:0] tag_bin1;
  reg [5:0] tag_bin2;
  reg [5:0] tag_bin3;

  always @(posedge clk) begin
    if (rst) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], issued};
    end
  end

  always @(posedge clk) begin
    tag_entry0 <= issued_entry;
    tag_entry1 <= tag_entry0;
    tag_entry2 <= tag_entry1;
    tag_entry3 <= tag_entry2;
    tag_bin0   <= issued_bin;
    tag_bin1   <= tag_bin0;
    tag_bin2   <= tag_bin1;
    tag_bin3   <= tag_bin2;
  end

  // SOLVER REQUESTS
  // A request is ignored while a pass runs, because the read bus belongs to the pass.
  // An accepted request reads its macro in its own cycle, so its entry is on the memory
  // output by the time its select is registered.
  wire      request = rd_en & ~acc_busy;
  reg [3:0] request_valid;
  reg [4:0] request_entry1;
  reg [4:0] request_entry2;

  always @(posedge clk) begin
    if (rst) begin
      request_valid <= 4'd0;
      rd_valid      <= 1'b0;
    end else begin
      request_valid <= {request_valid[2:0], request};
      rd_valid      <= request_valid[3];
    end
  end

  always @(posedge clk) begin
    request_entry1 <= rd_entry;
    request_entry2 <= request_entry1;
  end

  // SLICE CONTROL
  // Slice s is read in the slot of its first entry and its word stays on the memory output
  // for the next 26 slots. Each select is registered three cycles after the read, when the
  // word has arrived, and the slice registers its entry a cycle before rd_data takes it.
  // The address follows running rather than the request, because no request is accepted
  // while a pass runs, so rd_en stays off the address path.
  reg [SLICES*4-1:0] select;
  reg [SLICES*3-1:0] capture;
  reg [SLICES-1:0]   store;
  reg [5:0]          store_bin;
  reg                pass_end;

  wire [SLICES-1:0] read_en;
  wire [5:0]        read_bin = running ? bin : rd_bin;
  wire [63:0]       write_bus;

  wire [SLICES*4-1:0] select_next;
  wire [SLICES*3-1:0] capture_next;
  wire [SLICES-1:0]   store_next;

  genvar s;
  genvar e;
  generate
    for (s = 0; s < SLICES; s = s + 1) begin : g_control
      assign read_en[s]    = (issue & (slot == 4 * s)) | (request & (rd_entry[4:2] == s));
      assign store_next[s] = tag_valid[3] & (tag_entry3 == ((s == SLICES - 1) ? LAST_SLOT : 4 * s + 3));

      for (e = 0; e < 4; e = e + 1) begin : g_select
        assign select_next[4*s+e] = (tag_valid[0] & (tag_entry0 == 4 * s + e)) | (request_valid[1] & (request_entry2 == 4 * s + e));
      end

      for (e = 0; e < 3; e = e + 1) begin : g_capture
        assign capture_next[3*s+e] = tag_valid[3] & (tag_entry3 == 4 * s + e) & (4 * s + e < LAST_SLOT);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      select  <= {(SLICES*4){1'b0}};
      capture <= {(SLICES*3){1'b0}};
      store   <= {SLICES{1'b0}};
    end else begin
      select  <= select_next;
      capture <= capture_next;
      store   <= store_next;
    end
  end

  always @(posedge clk) begin
    store_bin <= tag_bin3;
  end

  // SLICES
  wire [SLICES*64-1:0] slice_bus;

  generate
    for (s = 0; s < SLICES; s = s + 1) begin : g_slice
      accumulator_slice #(
        .ENTRIES ((s == SLICES - 1) ? 2 : 4)
      ) u_slice (
        .clk       (clk),
        .scan_en   (scan_en),
        .read_en   (read_en[s]),
        .read_bin  (read_bin),
        .select    (select[4*s +: 4]),
        .read_bus  (slice_bus[64*s +: 64]),
        .capture   (capture[3*s +: 3]),
        .store     (store[s]),
        .store_bin (store_bin),
        .write_bus (write_bus)
      );
    end
  endgenerate

  // READ BUS
  // The same register holds the old entry for the adder and the solver's read data.
  // Every slice output is a register that is zero unless selected.
  reg [63:0] read_bus;

  always @(*) begin
    read_bus = slice_bus[63:0];
    read_bus = read_bus | slice_bus[127:64];
    read_bus = read_bus | slice_bus[191:128];
    read_bus = read_bus | slice_bus[255:192];
    read_bus = read_bus | slice_bus[319:256];
    read_bus = read_bus | slice_bus[383:320];
    read_bus = read_bus | slice_bus[447:384];
  end

  always @(posedge clk) begin
    rd_data <= read_bus;
  end

  // MULTIPLY-ACCUMULATE
  accumulator_mac u_mac (
    .clk       (clk),
    .left      (left),
    .right     (right),
    .old       (rd_data),
    .overwrite (overwrite),
    .result    (write_bus)
  );

  // COMPLETION
  always @(posedge clk) begin
    if (rst) begin
      pass_end <= 1'b0;
      acc_busy <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      pass_end <= tag_valid[3] & (tag_entry3 == LAST_SLOT) & (tag_bin3 == 6'd63);
      acc_done <= pass_end;
      if (pass_start) begin
        acc_busy <= 1'b1;
      end else if (pass_end) begin
        acc_busy <= 1'b0;
      end
    end
  end

endmodule
