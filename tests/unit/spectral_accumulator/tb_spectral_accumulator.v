`timescale 1ns / 1ps

module tb_spectral_accumulator;

  `include "counts.vh"

  localparam ENTRIES    = 1664;
  localparam PASS_LIMIT = 2110;
  localparam LATENCY    = 5;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         spec_we = 1'b0;
  reg         spec_sel = 1'b0;
  reg  [7:0]  spec_addr = 8'd0;
  reg  [63:0] spec_wdata = 64'd0;
  reg         acc_start = 1'b0;
  reg         acc_first = 1'b0;
  wire        acc_busy;
  wire        acc_done;
  reg         rd_en = 1'b0;
  reg  [5:0]  rd_bin = 6'd0;
  reg  [4:0]  rd_entry = 5'd0;
  wire        rd_valid;
  wire [63:0] rd_data;

  always #0.5 clk = ~clk;

  spectral_accumulator dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .spec_we    (spec_we),
    .spec_sel   (spec_sel),
    .spec_addr  (spec_addr),
    .spec_wdata (spec_wdata),
    .acc_start  (acc_start),
    .acc_first  (acc_first),
    .acc_busy   (acc_busy),
    .acc_done   (acc_done),
    .rd_en      (rd_en),
    .rd_bin     (rd_bin),
    .rd_entry   (rd_entry),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data)
  );

  reg [63:0] spectra  [0:PAIRS*512-1];
  reg [1:0]  control  [0:PAIRS-1];
  reg [63:0] expected [0:CHECKS*ENTRIES-1];

  integer cycle = 0;
  integer errors = 0;
  integer checks_done = 0;
  integer pass_cycles = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESPONSE CHECKER
  // Requests are queued with their issue cycle and matched in order against rd_valid.
  reg [10:0] queue_index [0:4095];
  integer    queue_cycle [0:4095];
  integer    queue_head = 0;
  integer    queue_tail = 0;
  integer    check_base = 0;

  always @(posedge clk) begin
    if (rd_valid) begin
      if (queue_head == queue_tail) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: rd_valid without a request", cycle);
      end else begin
        if (cycle - queue_cycle[queue_head] != LATENCY) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: latency %0d", cycle, cycle - queue_cycle[queue_head]);
        end
        if (rd_data !== expected[check_base + queue_index[queue_head]]) begin
          errors = errors + 1;
          if (errors < 20) begin
            $display("ERROR bin %0d entry %0d: read %h, expected %h", queue_index[queue_head] / 26,
                     queue_index[queue_head] % 26, rd_data, expected[check_base + queue_index[queue_head]]);
          end
        end
        queue_head = queue_head + 1;
      end
    end
  end

  // BUSY CHECKER
  integer busy_from = -1;

  always @(posedge clk) begin
    if (acc_start && !acc_busy) begin
      busy_from = cycle + 1;
    end
    if (acc_done) begin
      if (acc_busy) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: acc_busy high with acc_done", cycle);
      end
    end
    if (!rst && busy_from >= 0 && cycle >= busy_from && !acc_busy && !acc_done) begin
      errors = errors + 1;
      $display("ERROR cycle %0d: acc_busy low before acc_done", cycle);
      busy_from = -1;
    end
    if (acc_done) begin
      busy_from = -1;
    end
  end

  // STIMULUS
  task load_pair(input integer pair);
    integer i;
    begin
      for (i = 0; i < 512; i = i + 1) begin
        @(negedge clk);
        spec_we    = 1'b1;
        spec_sel   = i >= 256;
        spec_addr  = i % 256;
        spec_wdata = spectra[pair*512 + i];
        if (i % 37 == 5) begin
          @(negedge clk);
          spec_we = 1'b0;
          @(negedge clk);
          spec_we    = 1'b1;
        end
      end
      @(negedge clk);
      spec_we = 1'b0;
    end
  endtask

  task run_pass(input first, input disturb);
    integer start;
    begin
      @(negedge clk);
      acc_start = 1'b1;
      acc_first = first;
      start     = cycle;
      if (disturb) begin
        // A request in the acc_start cycle is taken and reads the previous pass
        rd_en    = 1'b1;
        rd_bin   = 6'd37;
        rd_entry = 5'd17;
        queue_index[queue_tail] = 37 * 26 + 17;
        queue_cycle[queue_tail] = cycle;
        queue_tail = queue_tail + 1;
      end
      @(negedge clk);
      acc_start = 1'b0;
      acc_first = ~first;
      rd_en     = 1'b0;
      if (disturb) begin
        // A second start and solver requests while busy must be ignored
        repeat (100) @(negedge clk);
        acc_start = 1'b1;
        rd_en     = 1'b1;
        @(negedge clk);
        acc_start = 1'b0;
        repeat (40) @(negedge clk);
        rd_en = 1'b0;
      end
      while (!acc_done) begin
        @(negedge clk);
      end
      if (pass_cycles < 0) begin
        pass_cycles = cycle - start;
      end else if (cycle - start != pass_cycles) begin
        errors = errors + 1;
        $display("ERROR pass took %0d cycles, earlier %0d", cycle - start, pass_cycles);
      end
      if (cycle - start > PASS_LIMIT) begin
        errors = errors + 1;
        $display("ERROR pass took %0d cycles", cycle - start);
      end
    end
  endtask

  task read_all(input integer check);
    integer i;
    integer index;
    begin
      check_base = check * ENTRIES;
      for (i = 0; i < ENTRIES; i = i + 1) begin
        index = (i * 797 + check * 331) % ENTRIES;
        // The first request falls in the acc_done cycle
        if (i > 0) begin
          @(negedge clk);
        end
        rd_en    = 1'b1;
        rd_bin   = index / 26;
        rd_entry = index % 26;
        queue_index[queue_tail] = index;
        queue_cycle[queue_tail] = cycle;
        queue_tail = queue_tail + 1;
        if (i % 11 == 7) begin
          @(negedge clk);
          rd_en = 1'b0;
        end
      end
      @(negedge clk);
      rd_en = 1'b0;
      repeat (10) @(negedge clk);
      if (queue_head != queue_tail) begin
        errors = errors + 1;
        $display("ERROR %0d requests unanswered", queue_tail - queue_head);
      end
      queue_head = 0;
      queue_tail = 0;
      checks_done = checks_done + 1;
    end
  endtask

  integer pair;
  integer check;

  initial begin
    $readmemh("spectra.hex", spectra);
    $readmemh("control.hex", control);
    $readmemh("expected.hex", expected);
    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    check = 0;
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      load_pair(pair);
      run_pass(control[pair][1], pair == 1);
      if (control[pair][0]) begin
        read_all(check);
        check = check + 1;
      end
    end
    $display("pairs %0d, readbacks %0d, pass %0d cycles from acc_start to acc_done", PAIRS, checks_done, pass_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
