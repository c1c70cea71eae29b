`timescale 1ns/1ps

module throughput_tb #(
  parameter TAPS = 3
);

  localparam [11:0] REG_CONTROL       = 12'h010;
  localparam [11:0] REG_STATUS        = 12'h014;
  localparam [11:0] REG_CAPTURE_COUNT = 12'h018;
  localparam [11:0] REG_TWIDDLE       = 12'h400;

  localparam integer STATE_SOLVE   = 4;
  localparam integer STATE_REFIT   = 5;
  localparam integer CYCLE_LIMIT   = 20000;
  localparam integer PAIR_LIMIT    = 10000;
  localparam integer LOOP_DELAY    = 733;     // samples
  localparam integer GAIN_1_02     = 4178;    // 1.02 in units of 1/4096
  localparam real    WATCHDOG_NS   = 4.0e5;

  // CLOCKS
  // obs_clk and pclk start 0.37 and 0.21 of a period after clk, as in the top-level testbench.
  reg clk     = 1'b0;
  reg obs_clk = 1'b0;
  reg pclk    = 1'b0;

  initial begin
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  initial begin
    #0.87;
    forever begin
      obs_clk = ~obs_clk;
      #0.5;
    end
  end

  initial begin
    #0.71;
    forever begin
      pclk = ~pclk;
      #2.0;
    end
  end

  // DESIGN
  reg          rst_n     = 1'b0;
  reg          obs_rst_n = 1'b0;
  reg          presetn   = 1'b0;
  wire         tx_valid;
  wire [127:0] tx_data;
  wire         dac_valid;
  wire [111:0] dac_code;
  wire         obs_valid;
  wire [95:0]  obs_data;
  wire         psel;
  wire         penable;
  wire         pwrite;
  wire [11:0]  paddr;
  wire [31:0]  pwdata;
  wire [3:0]   pstrb;
  wire [2:0]   pprot;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;

  precorrector #(
    .TAPS (TAPS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .dac_valid (dac_valid),
    .dac_code  (dac_code),
    .obs_clk   (obs_clk),
    .obs_rst_n (obs_rst_n),
    .obs_valid (obs_valid),
    .obs_data  (obs_data),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  tb_stream stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .dac_valid (dac_valid),
    .dac_code  (dac_code)
  );

  tb_loopback loop (
    .obs_clk   (obs_clk),
    .dac_code  (dac_code),
    .tick      (stream.tick),
    .obs_valid (obs_valid),
    .obs_data  (obs_data)
  );

  tb_apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pstrb   (pstrb),
    .pprot   (pprot),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // INTERNAL PROBES
  // The solve starts with sv_start, in the cycle that the sequencer enters SOLVE, and the refit
  // ends with rf_done, in the cycle of its last tap write. The swap's wait for the block boundary
  // comes after it. DAC words are checked only up to the solve, because tb_stream models the
  // filter at TAPS = 3 and the swapped taps are not given to it.
  longint cycle       = 0;
  longint solve_start = -1;
  longint solve_done  = -1;
  longint refit_done  = -1;
  integer solve_starts = 0;

  // A pair counts from cap_start to acc_done. Pairs whose capture was retaken or discarded are
  // left out, since the limit does not count the retake.
  longint pair_start    = -1;
  longint pair_worst    = -1;
  integer pair_captures = 0;
  integer pairs_timed   = 0;
  logic [15:0] pair_discards;

  always @(posedge clk) begin
    if (dut.cap_start === 1'b1) begin
      if (pair_captures == 0) begin
        pair_start    = cycle;
        pair_discards = dut.discard_count;
      end
      pair_captures = pair_captures + 1;
    end
    if (dut.acc_done === 1'b1 && pair_start >= 0) begin
      if (pair_captures == 1 && dut.discard_count == pair_discards) begin
        pairs_timed = pairs_timed + 1;
        if (cycle - pair_start > pair_worst) begin
          pair_worst = cycle - pair_start;
        end
      end
      pair_start    = -1;
      pair_captures = 0;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (dut.sv_start === 1'b1) begin
      solve_starts = solve_starts + 1;
      if (solve_start < 0) begin
        solve_start = cycle;
        stream.hold(stream.wc);
      end
    end
    if (dut.sv_done === 1'b1 && solve_start >= 0 && solve_done < 0) begin
      solve_done = cycle;
    end
    if (dut.rf_done === 1'b1 && solve_done >= 0 && refit_done < 0) begin
      refit_done = cycle;
    end
  end

  // RESULT
  integer errors = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $display("FAIL taps %0d: %s", TAPS, what);
  endtask

  task automatic finish();
    if (errors == 0) begin
      $display("PASS taps %0d", TAPS);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("timed out after %0.0f ns in sequencer state %0d", WATCHDOG_NS, dut.u_control.state));
    finish();
  end

  // REGISTER ACCESS
  task automatic reg_write(input [11:0] addr, input [31:0] data);
    bit error;
    apb.write(addr, data, error);
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%03h refused", data, addr));
    end
  endtask

  task automatic load_twiddles();
    reg [27:0] table_words [0:63];
    integer k;
    for (k = 0; k < 64; k = k + 1) begin
      table_words[k] = 28'hFFF_FFFF;
    end
    $readmemh("tests/cases/twiddles.hex", table_words);
    if (table_words[0] == 28'hFFF_FFFF || table_words[63] == 28'hFFF_FFFF) begin
      fail("tests/cases/twiddles.hex is missing or short");
    end
    for (k = 0; k < 64; k = k + 1) begin
      reg_write(REG_TWIDDLE + 4 * k, {4'd0, table_words[k]});
    end
  endtask

  // ADAPTATION
  initial begin
    bit [31:0] status;
    bit        error;
    integer    state;
    integer    polls;
    integer    gap;
    integer    widest_gap;
    longint    last_poll;
    longint    port_solve;
    longint    port_end;
    longint    probe_cycles;
    longint    port_cycles;
    longint    difference;

    // Traffic and loop
    stream.seed      = 32'h0007_A915;
    stream.amplitude = 160;
    stream.source    = stream.SOURCE_RANDOM;
    loop.set_kernel(1, 0, GAIN_1_02);
    loop.delay  = LOOP_DELAY;
    loop.enable = 1'b1;

    // Resets, held past every minimum length
    #70.3;
    rst_n     = 1'b1;
    obs_rst_n = 1'b1;
    presetn   = 1'b1;
    repeat (8) @(posedge clk);

    load_twiddles();
    reg_write(REG_CAPTURE_COUNT, 32'd8);
    reg_write(REG_CONTROL, 32'd1);

    // Poll until the adaptation ends
    port_solve = -1;
    port_end   = -1;
    widest_gap = 0;
    last_poll  = cycle;
    polls      = 0;
    status     = 32'd1;
    while (status[0] && errors == 0) begin
      apb.read(REG_STATUS, status, error);
      if (error) begin
        fail("STATUS read refused");
      end
      polls = polls + 1;
      gap = cycle - last_poll;
      last_poll = cycle;
      state = status[6:4];
      if (state == STATE_SOLVE && port_solve < 0) begin
        port_solve = cycle;
      end
      if (port_solve >= 0 && port_end < 0) begin
        if (gap > widest_gap) begin
          widest_gap = gap;
        end
        if (state != STATE_SOLVE && state != STATE_REFIT) begin
          port_end = cycle;
        end
      end
    end

    // Figures
    if (errors == 0) begin
      if (solve_start < 0 || port_solve < 0) begin
        fail($sformatf("the adaptation never reached SOLVE (sv_start seen %0d times, STATUS state 4 %s)",
                       solve_starts, port_solve < 0 ? "never read" : "read"));
      end else if (solve_done < 0 || refit_done < 0) begin
        fail("the solver's or the refit's done was not seen");
      end else if (port_end < 0) begin
        fail("no STATUS read showed the end of the refit");
      end else if (solve_starts != 1) begin
        fail($sformatf("sv_start pulsed %0d times in one adaptation", solve_starts));
      end
    end
    if (errors == 0) begin
      probe_cycles = refit_done - solve_start;
      port_cycles  = port_end - port_solve;
      difference   = port_cycles - probe_cycles;
      $display("taps %0d: solve and refit %0d cycles (solver %0d, refit %0d), STATUS %0d cycles in polls up to %0d apart, status 0x%03h",
               TAPS, probe_cycles, solve_done - solve_start, refit_done - solve_done, port_cycles,
               widest_gap, status[10:0]);
      if (difference > widest_gap || difference < -widest_gap) begin
        fail($sformatf("STATUS gives %0d cycles, the probes %0d, more than a poll interval apart",
                       port_cycles, probe_cycles));
      end
      $display("taps %0d: worst capture pair %0d cycles over %0d pairs taken once", TAPS, pair_worst,
               pairs_timed);
      if (pairs_timed == 0) begin
        fail("no capture pair was taken once, so none was timed");
      end else if (pair_worst > PAIR_LIMIT) begin
        fail($sformatf("a capture pair takes %0d cycles, over the limit of %0d", pair_worst, PAIR_LIMIT));
      end
      if (probe_cycles > CYCLE_LIMIT) begin
        fail($sformatf("solve and refit take %0d cycles, over the limit of %0d", probe_cycles,
                       CYCLE_LIMIT));
      end
    end
    if (stream.errors != 0 || stream.checked == 0) begin
      fail($sformatf("%0d DAC words checked before the solve, %0d wrong", stream.checked, stream.errors));
    end
    finish();
  end

endmodule
