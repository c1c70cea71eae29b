// Replays a stimulus file cycle by cycle into the correction filter and records its outputs.
`timescale 1ns/1ps
module tb_correction_filter;

  parameter TAPS   = 3;
  parameter CYCLES = 1000;

  localparam INDEX_BITS = $clog2(4 * TAPS);

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg tx_valid = 1'b0;
  reg [127:0] tx_data = 128'd0;
  reg tap_we = 1'b0;
  reg [INDEX_BITS-1:0] tap_index = {INDEX_BITS{1'b0}};
  reg [7:0] tap_wdata = 8'd0;
  reg swap_req = 1'b0;

  wire rst;
  wire dac_valid;
  wire [111:0] dac_code;
  wire [127:0] sent_word;
  wire [31:0] word_count;
  wire swap_pending;
  wire [31:0] swap_word;
  wire [32*TAPS-1:0] active_taps;
  wire [32*TAPS-1:0] shadow_taps;

  reg [159:0] stimulus [0:CYCLES-1];
  reg [1023:0] stimulus_file;
  reg [1023:0] trace_file;
  integer trace;
  integer cycle;

  reset_sync u_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  correction_filter #(
    .TAPS (TAPS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .dac_valid    (dac_valid),
    .dac_code     (dac_code),
    .sent_word    (sent_word),
    .word_count   (word_count),
    .tap_we       (tap_we),
    .tap_index    (tap_index),
    .tap_wdata    (tap_wdata),
    .swap_req     (swap_req),
    .swap_pending (swap_pending),
    .swap_word    (swap_word),
    .active_taps  (active_taps),
    .shadow_taps  (shadow_taps)
  );

  always #0.5 clk = ~clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
      $display("FATAL: no +stimulus");
      $finish;
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $display("FATAL: no +trace");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    trace = $fopen(trace_file, "w");

    // Inputs change and outputs are recorded just after each rising edge
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      tx_data   = stimulus[cycle][127:0];
      tx_valid  = stimulus[cycle][128];
      rst_n     = stimulus[cycle][129];
      tap_we    = stimulus[cycle][130];
      swap_req  = stimulus[cycle][131];
      tap_wdata = stimulus[cycle][139:132];
      tap_index = stimulus[cycle][140 +: INDEX_BITS];
      #0.1;
      $fwrite(trace, "%h %h %h %h %h %h %h %h %h\n", rst, dac_valid, dac_code, sent_word,
              word_count, swap_pending, swap_word, active_taps, shadow_taps);
      @(posedge clk);
      #0.1;
    end
    $fclose(trace);
    $finish;
  end

endmodule
