`timescale 1ns/1ps
// Unit testbench of the bin solver and the tap refit against the bit-exact model.
module tb_bin_solver;

  parameter LATENCY = 4;
  parameter TAPS    = 3;
  parameter SOLVES  = 5;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg         rst = 1'b1;
  reg         solver_start = 1'b0;
  reg         refit_start = 1'b0;
  reg  [31:0] threshold = 32'd0;
  reg  [2:0]  solve_number = 3'd0;
  reg         check_re = 1'b0;
  reg  [7:0]  check_addr = 8'd0;

  wire        solver_busy;
  wire        solver_done;
  wire [6:0]  flagged_count;
  wire [6:0]  valid_count;
  wire        rd_en;
  wire [5:0]  rd_bin;
  wire [4:0]  rd_entry;
  wire        rd_valid;
  wire [63:0] rd_data;
  wire        sol_re;
  wire [7:0]  sol_raddr;
  wire [63:0] sol_rdata;
  wire        refit_busy;
  wire        refit_done;
  wire        saturated;
  wire        fft_start;
  wire        fft_done;
  wire        ld_valid;
  wire [63:0] ld_data;
  wire        inv_valid;
  wire [1:0]  inv_index;
  wire [31:0] inv_data;
  wire [5:0]  inv_exp;
  wire        tap_we;
  wire [3:0]  tap_index;
  wire [7:0]  tap_wdata;

  accumulator_standin #(
    .LATENCY (LATENCY),
    .SOLVES  (SOLVES)
  ) u_accumulator (
    .clk      (clk),
    .solve    (solve_number),
    .rd_en    (rd_en),
    .rd_bin   (rd_bin),
    .rd_entry (rd_entry),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  bin_solver #(
    .TAPS (TAPS)
  ) u_solver (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .start            (solver_start),
    .busy             (solver_busy),
    .done             (solver_done),
    .excite_threshold (threshold),
    .flagged_count    (flagged_count),
    .valid_count      (valid_count),
    .rd_en            (rd_en),
    .rd_bin           (rd_bin),
    .rd_entry         (rd_entry),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .sol_re           (sol_re | check_re),
    .sol_raddr        (sol_raddr | check_addr),
    .sol_rdata        (sol_rdata)
  );

  tap_refit #(
    .TAPS (TAPS)
  ) u_refit (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .start     (refit_start),
    .busy      (refit_busy),
    .done      (refit_done),
    .saturated (saturated),
    .sol_re    (sol_re),
    .sol_raddr (sol_raddr),
    .sol_rdata (sol_rdata),
    .valid_count (valid_count),
    .fft_start (fft_start),
    .fft_done  (fft_done),
    .ld_valid  (ld_valid),
    .ld_data   (ld_data),
    .inv_valid (inv_valid),
    .inv_index (inv_index),
    .inv_data  (inv_data),
    .inv_exp   (inv_exp),
    .tap_we    (tap_we),
    .tap_index (tap_index),
    .tap_wdata (tap_wdata)
  );

  engine_standin u_engine (
    .clk       (clk),
    .start     (fft_start),
    .inverse   (fft_start),
    .ld_valid  (ld_valid),
    .ld_data   (ld_data),
    .inv_valid (inv_valid),
    .inv_index (inv_index),
    .inv_data  (inv_data),
    .inv_exp   (inv_exp),
    .done      (fft_done)
  );

  // EXPECTED RESULTS
  reg [31:0] control  [0:4*SOLVES-1];
  reg [63:0] memory   [0:256*SOLVES-1];
  reg [7:0]  expected [0:12*SOLVES-1];
  reg [7:0]  written  [0:11];

  initial begin
    $readmemh("solves.hex", control);
    $readmemh("memory.hex", memory);
    $readmemh("taps.hex", expected);
  end

  integer errors = 0;
  integer cycle = 0;
  integer solve_cycles;
  integer refit_cycles;
  integer worst_solve = 0;
  integer worst_refit = 0;
  integer done_pulses = 0;
  integer index;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!ld_valid && ld_data !== 64'd0) begin
      $display("FAIL cycle %0d: load data not zero while idle", cycle);
      errors = errors + 1;
    end
    if (!tap_we && (tap_index !== 4'd0 || tap_wdata !== 8'd0)) begin
      $display("FAIL cycle %0d: tap bus not zero while idle", cycle);
      errors = errors + 1;
    end
    if (rd_en && !solver_busy) begin
      $display("FAIL cycle %0d: accumulator read while solver idle", cycle);
      errors = errors + 1;
    end
    if (tap_we) begin
      written[tap_index] <= tap_wdata;
    end
    if (solver_done) begin
      done_pulses = done_pulses + 1;
    end
  end

  task run_solve;
    input integer number;
    input integer expect;
    integer start_cycle;
    begin
      solve_number = number;
      threshold = control[4*number];
      solver_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      solver_start = 1'b0;
      if (!solver_busy) begin
        $display("FAIL solve %0d: busy not asserted", number);
        errors = errors + 1;
      end
      while (!solver_done) begin
        @(negedge clk);
      end
      solve_cycles = cycle - start_cycle;
      if (solve_cycles > worst_solve) begin
        worst_solve = solve_cycles;
      end
      @(negedge clk);
      if (solver_busy) begin
        $display("FAIL solve %0d: busy after done", number);
        errors = errors + 1;
      end
      if (flagged_count !== control[4*number+1][6:0]) begin
        $display("FAIL solve %0d: flagged_count %0d, expected %0d", number, flagged_count, control[4*number+1]);
        errors = errors + 1;
      end
      if (valid_count !== control[4*number+3][6:0]) begin
        $display("FAIL solve %0d: valid_count %0d, expected %0d", number, valid_count, control[4*number+3]);
        errors = errors + 1;
      end
      for (index = 0; index < 256; index = index + 1) begin
        check_re = 1'b1;
        check_addr = index;
        @(negedge clk);
        check_re = 1'b0;
        check_addr = 8'd0;
        @(negedge clk);
        @(negedge clk);
        if (sol_rdata !== memory[256*expect+index]) begin
          $display("FAIL solve %0d: word bin %0d phase %0d is %h, expected %h", number, index / 4, index % 4,
                   sol_rdata, memory[256*expect+index]);
          errors = errors + 1;
        end
      end
    end
  endtask

  task run_refit;
    input integer number;
    integer start_cycle;
    begin
      for (index = 0; index < 12; index = index + 1) begin
        written[index] = 8'hxx;
      end
      @(negedge clk);
      refit_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      refit_start = 1'b0;
      while (!refit_done) begin
        @(negedge clk);
      end
      refit_cycles = cycle - start_cycle;
      if (refit_cycles > worst_refit) begin
        worst_refit = refit_cycles;
      end
      @(negedge clk);
      for (index = 0; index < 4 * TAPS; index = index + 1) begin
        if (written[index] !== expected[12*number+index]) begin
          $display("FAIL refit %0d: tap %0d is %h, expected %h", number, index, written[index], expected[12*number+index]);
          errors = errors + 1;
        end
      end
      if (saturated !== control[4*number+2][0]) begin
        $display("FAIL refit %0d: saturated %b, expected %b", number, saturated, control[4*number+2][0]);
        errors = errors + 1;
      end
    end
  endtask

  integer number;

  initial begin
    repeat (70) @(negedge clk);
    rst = 1'b0;
    solve_number = 0;

    // first solve starts in the first cycle after reset
    for (number = 0; number < SOLVES; number = number + 1) begin
      run_solve(number, number);
      $display("solve %0d: %0d cycles, flagged %0d", number, solve_cycles, flagged_count);
      run_refit(number);
      $display("refit %0d: %0d cycles, saturated %b", number, refit_cycles, saturated);
    end

    // reset in the middle of a solve, then a first solve again
    solve_number = 1;
    threshold = control[4];
    @(negedge clk);
    solver_start = 1'b1;
    @(negedge clk);
    solver_start = 1'b0;
    repeat (3000) @(negedge clk);
    rst = 1'b1;
    repeat (64) @(negedge clk);
    rst = 1'b0;
    run_solve(0, 0);
    $display("solve after reset: %0d cycles, flagged %0d", solve_cycles, flagged_count);
    run_refit(0);

    if (done_pulses != SOLVES + 1) begin
      $display("FAIL done pulsed %0d times", done_pulses);
      errors = errors + 1;
    end
    $display("worst solve %0d cycles, worst refit %0d cycles, sum %0d", worst_solve, worst_refit, worst_solve + worst_refit);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
