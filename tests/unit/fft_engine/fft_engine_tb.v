`timescale 1ns/1ps

module fft_engine_tb;

  localparam CASES_MAX = 128;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg         rst;
  reg         start;
  reg         inverse;
  reg         sel;
  reg  [1:0]  phase;
  reg         wrap;
  reg         ld_valid;
  reg  [63:0] ld_data;
  reg         tw_we;
  reg  [5:0]  tw_addr;
  reg  [27:0] tw_wdata;

  wire        busy;
  wire        done;
  wire        spec_we;
  wire        spec_sel;
  wire [7:0]  spec_addr;
  wire [63:0] spec_wdata;
  wire        inv_valid;
  wire [1:0]  inv_index;
  wire [31:0] inv_data;
  wire [5:0]  inv_exp;

  fft_engine dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .inverse    (inverse),
    .sel        (sel),
    .phase      (phase),
    .wrap       (wrap),
    .busy       (busy),
    .done       (done),
    .ld_valid   (ld_valid),
    .ld_data    (ld_data),
    .spec_we    (spec_we),
    .spec_sel   (spec_sel),
    .spec_addr  (spec_addr),
    .spec_wdata (spec_wdata),
    .inv_valid  (inv_valid),
    .inv_index  (inv_index),
    .inv_data   (inv_data),
    .inv_exp    (inv_exp),
    .tw_we      (tw_we),
    .tw_addr    (tw_addr),
    .tw_wdata   (tw_wdata)
  );

  // CASE DATA
  reg [11:0] commands [0:CASES_MAX-1];
  reg [63:0] load_words [0:CASES_MAX*64-1];
  reg [27:0] twiddle_words [0:CASES_MAX*64-1];
  reg [63:0] expect_words [0:CASES_MAX*64-1];

  integer case_count;
  integer errors;
  integer seed;

  // EXPECTED TRANSFORM
  integer current;
  reg     active;
  reg     exp_inverse;
  reg     exp_sel;
  reg [1:0] exp_phase;
  integer outputs_seen;
  integer dones_seen;
  integer cycles;
  integer cycles_forward_best;
  integer cycles_forward_worst;
  integer cycles_inverse_best;

  task fail;
    input [8*64-1:0] what;
    begin
      errors = errors + 1;
      if (errors < 20) begin
        $display("FAIL case %0d cycle %0d: %0s", current, cycles, what);
      end
    end
  endtask

  // OUTPUT CHECKER
  always @(posedge clk) begin
    cycles <= cycles + 1;

    if (!rst && spec_we) begin
      if (!active || exp_inverse) begin
        fail("spectra write outside a forward transform");
      end else begin
        if (spec_sel !== exp_sel) begin
          fail("spec_sel");
        end
        if (spec_addr !== {outputs_seen[5:0], exp_phase}) begin
          fail("spec_addr");
        end
        if (spec_wdata !== expect_words[current * 64 + outputs_seen]) begin
          fail("spectra word");
          if (errors < 20) begin
            $display("  bin %0d got %h expected %h", outputs_seen, spec_wdata,
                     expect_words[current * 64 + outputs_seen]);
          end
        end
      end
      outputs_seen <= outputs_seen + 1;
    end

    if (!rst && inv_valid) begin
      if (!active || !exp_inverse) begin
        fail("inverse point outside an inverse transform");
      end else begin
        if (inv_index !== outputs_seen[1:0]) begin
          fail("inv_index");
        end
        if ({26'd0, inv_exp, inv_data} !== expect_words[current * 64 + outputs_seen]) begin
          fail("inverse point");
          if (errors < 20) begin
            $display("  index %0d got %h %h expected %h", outputs_seen, inv_exp, inv_data,
                     expect_words[current * 64 + outputs_seen]);
          end
        end
      end
      outputs_seen <= outputs_seen + 1;
    end

    if (!rst && done) begin
      dones_seen <= dones_seen + 1;
      if (busy) begin
        fail("busy high with done");
      end
    end
  end

  // STIMULUS
  task idle_inputs;
    begin
      start    = 1'b0;
      inverse  = 1'b0;
      sel      = 1'b0;
      phase    = 2'd0;
      wrap     = 1'b0;
      ld_valid = 1'b0;
      ld_data  = 64'd0;
      tw_we    = 1'b0;
      tw_addr  = 6'd0;
      tw_wdata = 28'd0;
    end
  endtask

  task write_twiddles;
    input integer n;
    integer k;
    begin
      for (k = 0; k < 64; k = k + 1) begin
        @(negedge clk);
        tw_we    = 1'b1;
        tw_addr  = k;
        tw_wdata = twiddle_words[n * 64 + k];
      end
      @(negedge clk);
      tw_we = 1'b0;
    end
  endtask

  // Stray load words and twiddle writes while idle must not disturb the next transform
  task idle_noise;
    integer k;
    begin
      for (k = 0; k < 4; k = k + 1) begin
        @(negedge clk);
        ld_valid = 1'b1;
        ld_data  = {$random(seed), $random(seed)};
      end
      @(negedge clk);
      ld_valid = 1'b0;
    end
  endtask

  // Runs case n. With abort_at > 0, rst is asserted that many cycles after start instead.
  task run_case;
    input integer n;
    input integer abort_at;
    integer word;
    integer gaps;
    integer noise;
    integer start_cycle;
    integer elapsed;
    reg     aborting;
    begin
      current      = n;
      gaps         = commands[n][7:6];
      noise        = commands[n][8];
      exp_inverse  = commands[n][5];
      exp_sel      = commands[n][3];
      exp_phase    = commands[n][2:1];
      outputs_seen = 0;
      dones_seen   = 0;
      aborting     = 1'b0;

      write_twiddles(n);
      if (noise) begin
        idle_noise;
      end

      // START AND LOAD
      @(negedge clk);
      start       = 1'b1;
      inverse     = commands[n][5];
      wrap        = commands[n][4];
      sel         = commands[n][3];
      phase       = commands[n][2:1];
      active      = 1'b1;
      start_cycle = cycles;
      word        = 0;
      if (gaps == 0) begin
        ld_valid = 1'b1;
        ld_data  = load_words[n * 64];
        word     = 1;
      end
      @(negedge clk);
      start   = 1'b0;
      inverse = $random(seed);
      wrap    = $random(seed);
      sel     = $random(seed);
      phase   = $random(seed);
      if (!busy) begin
        fail("busy low after start");
      end

      while (word < 64 && !aborting) begin
        if ((gaps == 2 && ($random(seed) & 3) == 0) || (gaps == 3 && ($random(seed) & 3) != 0)) begin
          ld_valid = 1'b0;
          ld_data  = {$random(seed), $random(seed)};
        end else begin
          ld_valid = 1'b1;
          ld_data  = load_words[n * 64 + word];
          word     = word + 1;
        end
        @(negedge clk);
        aborting = abort_at > 0 && cycles - start_cycle >= abort_at;
      end
      ld_valid = 1'b0;

      // RUN
      while (!done && !aborting && cycles - start_cycle < 3000) begin
        if (!busy) begin
          fail("busy low before done");
        end
        if (noise && (cycles % 97) == 13) begin
          start    = 1'b1;
          inverse  = ~commands[n][5];
          tw_we    = 1'b1;
          tw_addr  = $random(seed);
          tw_wdata = $random(seed);
          ld_valid = 1'b1;
          ld_data  = {$random(seed), $random(seed)};
        end else begin
          start    = 1'b0;
          tw_we    = 1'b0;
          ld_valid = 1'b0;
        end
        @(negedge clk);
        aborting = abort_at > 0 && cycles - start_cycle >= abort_at;
      end
      idle_inputs;
      elapsed = cycles - start_cycle;

      if (aborting) begin
        rst = 1'b1;
        @(negedge clk);
        if (busy || done || spec_we || inv_valid) begin
          fail("outputs active after reset");
        end
        repeat (3) @(negedge clk);
        rst    = 1'b0;
        active = 1'b0;
      end else begin
        if (!done) begin
          fail("no done");
        end
        @(negedge clk);
        active = 1'b0;
        if (outputs_seen != (exp_inverse ? 3 : 64)) begin
          fail("wrong number of outputs");
        end
        if (dones_seen != 1) begin
          fail("done count");
        end
        if (busy) begin
          fail("busy after done");
        end
        if (gaps == 0 && exp_inverse) begin
          cycles_inverse_best = elapsed;
        end
        if (gaps == 0 && !exp_inverse) begin
          cycles_forward_best = elapsed;
        end
        if (!exp_inverse && elapsed > cycles_forward_worst) begin
          cycles_forward_worst = elapsed;
        end
      end
    end
  endtask

  integer n;
  integer idle_cycles;

  initial begin
    errors               = 0;
    cycles               = 0;
    active               = 1'b0;
    current              = 0;
    cycles_forward_best  = 0;
    cycles_forward_worst = 0;
    cycles_inverse_best  = 0;
    seed                 = 7;
    if (!$value$plusargs("cases=%d", case_count)) begin
      case_count = 0;
    end
    $readmemh("commands.hex", commands);
    $readmemh("load.hex", load_words);
    $readmemh("twiddles.hex", twiddle_words);
    $readmemh("expect.hex", expect_words);

    idle_inputs;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    if (busy || done || spec_we || inv_valid) begin
      fail("outputs active after reset");
    end

    // REFERENCE CASES
    for (n = 0; n < case_count; n = n + 1) begin
      run_case(n, 0);
    end

    // RESET IN EACH PHASE OF A TRANSFORM
    // Aborted in the load, a middle stage and the unload, each followed by a clean run that
    // starts in the first cycle after the reset.
    run_case(1, 30);
    run_case(1, 0);
    run_case(2, 300);
    run_case(2, 0);
    run_case(4, 600);
    run_case(4, 0);

    // Nothing may come out while idle
    idle_cycles = 0;
    while (idle_cycles < 50) begin
      @(negedge clk);
      if (busy || done || spec_we || inv_valid) begin
        fail("activity while idle");
      end
      idle_cycles = idle_cycles + 1;
    end

    $display("forward transform %0d cycles from start to done without load gaps, %0d worst with gaps",
             cycles_forward_best, cycles_forward_worst);
    $display("inverse transform %0d cycles from start to done without load gaps", cycles_inverse_best);
    if (errors == 0 && case_count > 0) begin
      $display("PASS %0d cases", case_count);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
