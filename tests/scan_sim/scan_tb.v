`timescale 1ns/1ps
// Shift run through every scan chain of a stitched netlist, from an unknown start.
module scan_tb;

  parameter  CHAINS     = 30;
  localparam WINDOW     = 64;    // bits compared at each scan output
  localparam MAX_CLOCKS = 2048;

  // Tester clock, the same 10 ns on every clock port
  reg clk;
  reg obs_clk;
  reg pclk;
  reg test_mode;
  reg scan_en;
  reg resets_n;
  reg [CHAINS-1:0] scan_in;

  wire               dac_valid;
  wire [111:0]       dac_code;
  wire [31:0]        prdata;
  wire               pready;
  wire               pslverr;
  wire               irq;
  wire [CHAINS-1:0]  scan_out;

  reg [19:0]       chain_table [0:CHAINS-1];  // inversion parity, then length
  reg [CHAINS-1:0] sent [0:MAX_CLOCKS-1];
  reg [8*256-1:0]  table_file;
  integer          length [0:CHAINS-1];
  reg              parity [0:CHAINS-1];
  integer          matched [0:CHAINS-1];
  integer          early [0:CHAINS-1];
  integer          chain;
  integer          clocks;
  integer          total;
  integer          failures;
  integer          seed;
  reg              expected;

  precorrector dut (
    .clk       (clk),
    .rst_n     (resets_n),
    .tx_valid  (1'b0),
    .tx_data   (128'd0),
    .dac_valid (dac_valid),
    .dac_code  (dac_code),
    .obs_clk   (obs_clk),
    .obs_rst_n (resets_n),
    .obs_valid (1'b0),
    .obs_data  (96'd0),
    .pclk      (pclk),
    .presetn   (resets_n),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .pstrb     (4'd0),
    .pprot     (3'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Output after a number of shift clocks. Until the chain is full it holds the unknown start.
  task check_outputs;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (clocks == length[chain] - 1 && scan_out[chain] !== 1'bx) begin
          early[chain] = early[chain] + 1;
        end
        if (clocks >= length[chain] && clocks < length[chain] + WINDOW) begin
          expected = sent[clocks - length[chain]][chain] ^ parity[chain];
          if (scan_out[chain] === expected) begin
            matched[chain] = matched[chain] + 1;
          end
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL scan: no +chains= table given");
      $finish;
    end
    $readmemh(table_file, chain_table);
    total = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_table[chain][15:0];
      parity[chain] = chain_table[chain][16];
      matched[chain] = 0;
      early[chain] = 0;
      if (^chain_table[chain] === 1'bx || length[chain] == 0) begin
        $display("FAIL scan: chain %0d has no length in the table", chain);
        failures = failures + 1;
      end else if (length[chain] + WINDOW > total) begin
        total = length[chain] + WINDOW;
      end
    end
    if (total > MAX_CLOCKS) begin
      $display("FAIL scan: %0d shift clocks needed, the bench holds %0d", total, MAX_CLOCKS);
      $finish;
    end
    seed = 7;
    for (clocks = 0; clocks < total; clocks = clocks + 1) begin
      sent[clocks] = {$random(seed), $random(seed)};
    end

    // SHIFT MODE
    // Every input is driven at time zero, so that the clock gates' latches see an event.
    clk = 1'b0;
    obs_clk = 1'b0;
    pclk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    resets_n = 1'b1;
    clocks = 0;
    scan_in = sent[0];
    #10;

    // SHIFT
    repeat (total) begin
      #5;
      clk = 1'b1;
      obs_clk = 1'b1;
      pclk = 1'b1;
      clocks = clocks + 1;
      #5;
      clk = 1'b0;
      obs_clk = 1'b0;
      pclk = 1'b0;
      check_outputs;
      scan_in = sent[clocks];
    end

    // VERDICT
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (matched[chain] == WINDOW && early[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits out after exactly %0d clocks",
                 chain, length[chain], parity[chain] ? "inverting" : "not inverting", matched[chain], length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits matched%0s",
                 chain, length[chain], matched[chain], WINDOW, early[chain] ? ", output known before the chain was full" : "");
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("PASS scan: %0d chains, %0d shift clocks", CHAINS, total);
    end else begin
      $display("FAIL scan: %0d failures", failures);
    end
    $finish;
  end

endmodule
