// Unit testbench for the APB port and the adaptation sequencer.
`timescale 1ps/1ps

module tb_apb_control;

  localparam TAPS      = 3;
  localparam TAP_INDEX = $clog2(4 * TAPS);
  localparam CLK_HALF  = 500;
  localparam PCLK_HALF = 2001;    // slightly off 4 ns so that the clock phases drift

  localparam [11:0] A_ID        = 12'h000;
  localparam [11:0] A_IRQ_STAT  = 12'h004;
  localparam [11:0] A_IRQ_EN    = 12'h008;
  localparam [11:0] A_CONTROL   = 12'h010;
  localparam [11:0] A_STATUS    = 12'h014;
  localparam [11:0] A_COUNT     = 12'h018;
  localparam [11:0] A_FLAGLIM   = 12'h01C;
  localparam [11:0] A_EXCITE    = 12'h020;
  localparam [11:0] A_CORR      = 12'h024;
  localparam [11:0] A_ERRORS    = 12'h028;
  localparam [11:0] A_FLAGGED   = 12'h02C;
  localparam [11:0] A_SWAPWORD  = 12'h030;
  localparam [11:0] A_PAIR      = 12'h040;
  localparam [11:0] A_PAIRCAP   = 12'h044;
  localparam [11:0] A_PAIRWIN   = 12'h048;
  localparam [11:0] A_SHADOW    = 12'h100;
  localparam [11:0] A_ACTIVE    = 12'h200;
  localparam [11:0] A_TWIDDLE   = 12'h400;

  // CLOCKS AND RESETS
  reg clk  = 1'b0;
  reg pclk = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  wire core_rst;
  wire apb_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (1'b0),
    .rst       (apb_rst)
  );

  // APB MASTER SIGNALS
  reg         psel    = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite  = 1'b0;
  reg  [11:0] paddr   = 12'd0;
  reg  [31:0] pwdata  = 32'd0;
  reg  [3:0]  pstrb   = 4'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        irq;

  // TESTBENCH CONTROLS
  reg  [7:0]  fail_next     = 8'd0;
  reg         cap_stall     = 1'b0;
  reg  [6:0]  flagged_next  = 7'd0;
  reg         saturate_next = 1'b0;
  reg         fft_hold      = 1'b0;
  reg         swap_hold     = 1'b0;

  // INTERCONNECT
  wire                 reg_req;
  wire                 reg_write;
  wire [11:0]          reg_addr;
  wire [31:0]          reg_wdata;
  wire [3:0]           reg_strb;
  wire                 reg_ack;
  wire [31:0]          reg_rdata;
  wire                 reg_err;
  wire                 evt_done;
  wire                 evt_fail;

  wire                 cap_start;
  wire                 cap_done;
  wire                 cap_ok;
  wire [7:0]           corr_threshold;
  wire                 rec_bank;
  wire [31:0]          rec_capture_word;
  wire [31:0]          rec_window_start;
  wire [15:0]          rec_delay;
  wire [1:0]           rec_offset;
  wire [15:0]          discard_count;
  wire [15:0]          reject_count;
  wire                 frame_start;
  wire                 frame_src;
  wire [1:0]           frame_phase;
  wire                 ctl_fft_start;
  wire                 ctl_fft_inverse;
  wire                 ctl_fft_sel;
  wire [1:0]           ctl_fft_phase;
  wire                 ctl_fft_wrap;
  wire                 refit_fft_start;
  wire                 fft_busy;
  wire                 fft_done;
  wire                 tw_we;
  wire [5:0]           tw_addr;
  wire [27:0]          tw_wdata;
  wire [31:0]          tw_writes;
  wire                 acc_start;
  wire                 acc_first;
  wire                 acc_busy;
  wire                 acc_done;
  wire                 sv_start;
  wire                 sv_busy;
  wire                 sv_done;
  wire [31:0]          excite_threshold;
  wire [6:0]           flagged_count;
  wire                 rf_start;
  wire                 rf_busy;
  wire                 rf_done;
  wire                 rf_saturated;
  wire                 manual_tap_we;
  wire [TAP_INDEX-1:0] manual_tap_index;
  wire [7:0]           manual_tap_wdata;
  wire                 refit_tap_we;
  wire [TAP_INDEX-1:0] refit_tap_index;
  wire [7:0]           refit_tap_wdata;
  wire                 swap_req;
  wire                 swap_pending;
  wire [31:0]          swap_word;
  wire [32*TAPS-1:0]   active_taps;
  wire [32*TAPS-1:0]   shadow_taps;
  wire [31:0]          word_count;

  // UNITS UNDER TEST
  apb_regs u_apb (
    .pclk      (pclk),
    .apb_rst   (apb_rst),
    .scan_en   (1'b0),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (3'b010),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .clk       (clk),
    .core_rst  (core_rst),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_strb  (reg_strb),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_err   (reg_err),
    .evt_done  (evt_done),
    .evt_fail  (evt_fail)
  );

  adapt_control #(
    .TAPS (TAPS)
  ) u_control (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (1'b0),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_strb         (reg_strb),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .evt_done         (evt_done),
    .evt_fail         (evt_fail),
    .cap_start        (cap_start),
    .cap_done         (cap_done),
    .cap_ok           (cap_ok),
    .corr_threshold   (corr_threshold),
    .rec_bank         (rec_bank),
    .rec_capture_word (rec_capture_word),
    .rec_window_start (rec_window_start),
    .rec_delay        (rec_delay),
    .rec_offset       (rec_offset),
    .discard_count    (discard_count),
    .reject_count     (reject_count),
    .frame_start      (frame_start),
    .frame_src        (frame_src),
    .frame_phase      (frame_phase),
    .fft_start        (ctl_fft_start),
    .fft_inverse      (ctl_fft_inverse),
    .fft_sel          (ctl_fft_sel),
    .fft_phase        (ctl_fft_phase),
    .fft_wrap         (ctl_fft_wrap),
    .fft_busy         (fft_busy),
    .fft_done         (fft_done),
    .tw_we            (tw_we),
    .tw_addr          (tw_addr),
    .tw_wdata         (tw_wdata),
    .acc_start        (acc_start),
    .acc_first        (acc_first),
    .acc_busy         (acc_busy),
    .acc_done         (acc_done),
    .sv_start         (sv_start),
    .sv_busy          (sv_busy),
    .sv_done          (sv_done),
    .excite_threshold (excite_threshold),
    .flagged_count    (flagged_count),
    .valid_count      (7'd61),
    .rf_start         (rf_start),
    .rf_busy          (rf_busy),
    .rf_done          (rf_done),
    .rf_saturated     (rf_saturated),
    .tap_we           (manual_tap_we),
    .tap_index        (manual_tap_index),
    .tap_wdata        (manual_tap_wdata),
    .swap_req         (swap_req),
    .swap_pending     (swap_pending),
    .swap_word        (swap_word),
    .active_taps      (active_taps),
    .shadow_taps      (shadow_taps)
  );

  // STAND-INS
  model_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk          (clk),
    .rst          (core_rst),
    .tap_we       (refit_tap_we | manual_tap_we),
    .tap_index    (refit_tap_index | manual_tap_index),
    .tap_wdata    (refit_tap_wdata | manual_tap_wdata),
    .swap_req     (swap_req),
    .swap_hold    (swap_hold),
    .swap_pending (swap_pending),
    .swap_word    (swap_word),
    .active_taps  (active_taps),
    .shadow_taps  (shadow_taps),
    .word_count   (word_count)
  );

  model_capture u_capture (
    .clk              (clk),
    .rst              (core_rst),
    .cap_start        (cap_start),
    .cap_done         (cap_done),
    .cap_ok           (cap_ok),
    .word_count       (word_count),
    .rec_bank         (rec_bank),
    .rec_capture_word (rec_capture_word),
    .rec_window_start (rec_window_start),
    .rec_delay        (rec_delay),
    .rec_offset       (rec_offset),
    .discard_count    (discard_count),
    .reject_count     (reject_count),
    .fail_next        (fail_next),
    .stall            (cap_stall),
    .seed_in          (32'h1234_5679)
  );

  model_fft u_fft (
    .clk       (clk),
    .rst       (core_rst),
    .start     (ctl_fft_start | refit_fft_start),
    .hold      (fft_hold),
    .busy      (fft_busy),
    .done      (fft_done),
    .tw_we     (tw_we),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .tw_writes (tw_writes)
  );

  model_backend #(
    .TAPS (TAPS)
  ) u_backend (
    .clk           (clk),
    .rst           (core_rst),
    .acc_start     (acc_start),
    .acc_busy      (acc_busy),
    .acc_done      (acc_done),
    .sv_start      (sv_start),
    .sv_busy       (sv_busy),
    .sv_done       (sv_done),
    .flagged_count (flagged_count),
    .flagged_next  (flagged_next),
    .rf_start      (rf_start),
    .rf_busy       (rf_busy),
    .rf_done       (rf_done),
    .rf_saturated  (rf_saturated),
    .saturate_next (saturate_next),
    .rf_fft_start  (refit_fft_start),
    .fft_done      (fft_done),
    .tap_we        (refit_tap_we),
    .tap_index     (refit_tap_index),
    .tap_wdata     (refit_tap_wdata)
  );

  // ERROR COUNTING
  integer errors = 0;
  integer checks = 0;

  task fail;
    input [8*96-1:0] text;
    begin
      errors = errors + 1;
      $display("ERROR %0t ps: %0s", $time, text);
    end
  endtask

  task expect_value;
    input [8*64-1:0] what;
    input [31:0]     got;
    input [31:0]     want;
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        $display("ERROR %0t ps: %0s read 0x%08h, expected 0x%08h", $time, what, got, want);
      end
    end
  endtask

  // SEQUENCE CHECKER
  // Follows the sequencer's commands and checks every one against the stand-ins' answers.
  integer frame_number   = 0;
  integer pairs_accepted = 0;
  integer pairs_expected = 0;
  integer adaptations    = 0;
  integer done_events    = 0;
  integer fail_events    = 0;
  integer frames_total   = 0;
  integer retakes        = 0;
  reg     retake_due     = 1'b0;
  reg     refit_running  = 1'b0;
  reg     bench_ready    = 1'b0;    // checks start after the first reset
  reg     adapt_seen     = 1'b0;
  reg [1:0] expected_phase;

  always @(posedge clk) begin
    if (core_rst || !bench_ready) begin
      frame_number   = 0;
      pairs_accepted = 0;
      refit_running  = 1'b0;
      adapt_seen     = 1'b0;
    end else begin
      if (manual_tap_we === 1'b0 && (manual_tap_index !== 0 || manual_tap_wdata !== 8'd0)) begin
        fail("manual tap outputs not zero outside a write");
      end
      if (ctl_fft_inverse !== 1'b0) begin
        fail("sequencer drove an inverse transform");
      end
      if (ctl_fft_start === 1'b1) begin
        frames_total = frames_total + 1;
        expected_phase = frame_number[1:0] + rec_offset;
        if (refit_running) begin
          fail("sequencer started the FFT while the refit runs");
        end
        if (frame_start !== 1'b1) begin
          fail("fft_start without frame_start");
        end
        if (frame_src !== frame_number[2] || ctl_fft_sel !== frame_number[2]) begin
          fail("frame source or FFT select out of order");
        end
        if (frame_phase !== frame_number[1:0]) begin
          fail("window phase out of order");
        end
        if (ctl_fft_phase !== expected_phase || ctl_fft_wrap !== ({1'b0, frame_number[1:0]} + {1'b0, rec_offset} >= 3'd4)) begin
          fail("DAC phase or wrap wrong for the pair's offset");
        end
        if (frame_number >= 8) begin
          fail("more than eight frames in a pair");
        end
        frame_number = frame_number + 1;
      end else if (frame_start === 1'b1) begin
        fail("frame_start without fft_start");
      end
      if (cap_start === 1'b1 && frame_number != 0 && frame_number != 8) begin
        fail("capture started in the middle of a pair");
      end
      if (retake_due && (frame_start === 1'b1 || acc_start === 1'b1 || sv_start === 1'b1)) begin
        fail("no retake after a failed capture");
      end
      if (cap_start === 1'b1) begin
        retake_due = 1'b0;
      end
      if (cap_done === 1'b1 && cap_ok === 1'b1) begin
        frame_number = 0;
      end
      if (cap_done === 1'b1 && cap_ok === 1'b0) begin
        retakes    = retakes + 1;
        retake_due = 1'b1;
      end
      if (acc_start === 1'b1) begin
        if (frame_number != 8) begin
          fail("accumulate before eight frames");
        end
        if (acc_first !== (pairs_accepted == 0)) begin
          fail("acc_first wrong");
        end
      end
      if (acc_done === 1'b1) begin
        pairs_accepted = pairs_accepted + 1;
      end
      if (sv_start === 1'b1) begin
        if (pairs_accepted != pairs_expected) begin
          errors = errors + 1;
          $display("ERROR %0t ps: solve after %0d pairs, expected %0d", $time, pairs_accepted, pairs_expected);
        end
        adaptations = adaptations + 1;
      end
      if (rf_start === 1'b1) begin
        refit_running = 1'b1;
      end
      if (rf_done === 1'b1) begin
        refit_running = 1'b0;
      end
      if (swap_req === 1'b1 && (rf_busy === 1'b1 || swap_pending === 1'b1)) begin
        fail("swap requested while the refit runs or a swap is pending");
      end
      if (evt_done === 1'b1) begin
        if (swap_pending !== 1'b0 || active_taps !== shadow_taps) begin
          fail("done before the swap");
        end
        done_events = done_events + 1;
        pairs_accepted = 0;
      end
      if (evt_fail === 1'b1) begin
        fail_events = fail_events + 1;
        pairs_accepted = 0;
      end
    end
  end

  // pready is low from the first pclk edge at which the logic sees apb_rst
  reg apb_rst_seen = 1'b0;

  always @(posedge pclk) begin
    if (bench_ready && apb_rst === 1'b1 && apb_rst_seen === 1'b1 && pready !== 1'b0) begin
      fail("pready high during the APB reset");
    end
    apb_rst_seen <= apb_rst;
  end

  // irq is exactly the OR of the enabled status bits, in every cycle
  always @(negedge pclk) begin
    if (bench_ready && irq !== |(u_apb.irq_status & u_apb.irq_enable)) begin
      fail("irq differs from status and enable");
    end
  end

  // APB MASTER
  reg  [31:0] last_rdata;
  reg         last_error;
  integer     last_waits;
  integer     max_bridge_waits = 0;
  integer     min_bridge_waits = 1000;
  reg         transfer_abandoned;

  task apb_access;
    input        write;
    input [11:0] addr;
    input [31:0] data;
    input [3:0]  strb;
    begin : transfer
      transfer_abandoned = 1'b0;
      @(posedge pclk);
      #200;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = addr;
      pwdata  = data;
      pstrb   = write ? strb : 4'd0;
      @(posedge pclk);
      #200;
      penable    = 1'b1;
      last_waits = 0;
      @(negedge pclk);
      while (pready !== 1'b1 && last_waits < 200 && presetn === 1'b1) begin
        last_waits = last_waits + 1;
        @(negedge pclk);
      end
      if (presetn !== 1'b1) begin
        // The master abandons a transfer when presetn falls
        transfer_abandoned = 1'b1;
        psel       = 1'b0;
        penable    = 1'b0;
        last_error = 1'b0;
      end else begin
        if (pready !== 1'b1) begin
          fail("transfer hung");
        end
        last_rdata = prdata;
        last_error = pslverr;
        @(posedge pclk);
        #200;
        psel    = 1'b0;
        penable = 1'b0;
      end
      if (addr[11:4] != 8'h00 && !transfer_abandoned && last_waits > max_bridge_waits) begin
        max_bridge_waits = last_waits;
      end
      if (addr[11:4] != 8'h00 && !transfer_abandoned && !last_error && last_waits < min_bridge_waits) begin
        min_bridge_waits = last_waits;
      end
    end
  endtask

  task write_ok;
    input [11:0] addr;
    input [31:0] data;
    input [3:0]  strb;
    begin
      apb_access(1'b1, addr, data, strb);
      checks = checks + 1;
      if (last_error !== 1'b0) begin
        errors = errors + 1;
        $display("ERROR %0t ps: write to 0x%03h refused", $time, addr);
      end
    end
  endtask

  task write_refused;
    input [11:0] addr;
    input [31:0] data;
    begin
      apb_access(1'b1, addr, data, 4'hF);
      checks = checks + 1;
      if (last_error !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR %0t ps: write to 0x%03h not refused", $time, addr);
      end
    end
  endtask

  task read_check;
    input [11:0] addr;
    input [31:0] want;
    begin
      apb_access(1'b0, addr, 32'd0, 4'd0);
      checks = checks + 1;
      if (last_error !== 1'b0) begin
        errors = errors + 1;
        $display("ERROR %0t ps: read of 0x%03h refused", $time, addr);
      end
      expect_value("read", last_rdata, want);
    end
  endtask

  task read_refused;
    input [11:0] addr;
    begin
      apb_access(1'b0, addr, 32'd0, 4'd0);
      checks = checks + 1;
      if (last_error !== 1'b1 || last_rdata !== 32'd0) begin
        errors = errors + 1;
        $display("ERROR %0t ps: read of 0x%03h not refused", $time, addr);
      end
    end
  endtask

  task read_value;
    input [11:0] addr;
    begin
      apb_access(1'b0, addr, 32'd0, 4'd0);
      checks = checks + 1;
      if (last_error !== 1'b0) begin
        errors = errors + 1;
        $display("ERROR %0t ps: read of 0x%03h refused", $time, addr);
      end
    end
  endtask

  task wait_status_idle;
    integer polls;
    begin
      polls = 0;
      read_value(A_STATUS);
      while (last_rdata[0] !== 1'b0 && polls < 5000) begin
        polls = polls + 1;
        read_value(A_STATUS);
      end
      if (last_rdata[0] !== 1'b0) begin
        fail("adaptation did not finish");
      end
    end
  endtask

  // RESET HELPERS
  task core_reset;
    input integer cycles;
    begin
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #(137);
      rst_n = 1'b1;
    end
  endtask

  // presetn rises just before a pclk edge, so the next transfer starts in the first cycle after it
  task apb_reset;
    input integer cycles;
    begin
      presetn = 1'b0;
      repeat (cycles) @(posedge pclk);
      #(2 * PCLK_HALF - 400);
      presetn = 1'b1;
    end
  endtask

  // The APB side sees the end of a core reset through a synchronizer
  task wait_core_visible;
    begin
      while (u_apb.core_in_reset !== 1'b0) begin
        @(posedge pclk);
      end
    end
  endtask

  // TEST SEQUENCE
  integer k;
  integer offset;
  integer writes_before;
  reg [31:0] value;
  reg [7:0]  tap;
  reg [32*TAPS-1:0] taps_before;

  initial begin
    // Both resets at their minimum lengths
    #(3000);
    fork
      core_reset(64);
      apb_reset(16);
    join
    bench_ready = 1'b1;

    // RESET VALUES, accessed in the first pclk cycle after presetn rises
    read_check(A_ID, 32'h5043_0001);
    read_check(A_IRQ_STAT, 32'd0);
    read_check(A_IRQ_EN, 32'd0);
    read_check(A_STATUS, 32'd0);
    read_check(A_COUNT, 32'd8);
    read_check(A_FLAGLIM, 32'd62);
    read_check(A_EXCITE, 32'd0);
    read_check(A_CORR, 32'd0);
    read_check(A_ERRORS, 32'd0);
    read_check(A_FLAGGED, 32'd0);
    read_check(A_SWAPWORD, 32'd0);
    read_check(A_PAIR, 32'd0);
    read_check(A_PAIRCAP, 32'd0);
    read_check(A_PAIRWIN, 32'd0);
    for (k = 0; k < 4 * TAPS; k = k + 1) begin
      read_check(A_SHADOW + 4 * k, 32'd0);
      read_check(A_ACTIVE + 4 * k, 32'd0);
    end
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end

    // ACCESS ERRORS
    write_refused(A_ID, 32'd1);
    read_refused(12'h00C);
    write_refused(12'h00C, 32'd1);
    read_refused(A_CONTROL);
    read_refused(12'h034);
    read_refused(12'h04C);
    read_refused(12'h0FC);
    read_refused(A_SHADOW + 4 * (4 * TAPS));
    read_refused(A_ACTIVE + 4 * (4 * TAPS));
    write_refused(A_SHADOW + 4 * 15, 32'd1);
    read_refused(12'h300);
    read_refused(12'h800);
    read_refused(12'hFFC);
    read_refused(A_TWIDDLE);
    read_refused(A_TWIDDLE + 4 * 63);
    write_refused(A_STATUS, 32'd1);
    write_refused(A_ERRORS, 32'd1);
    write_refused(A_FLAGGED, 32'd1);
    write_refused(A_SWAPWORD, 32'd1);
    write_refused(A_PAIR, 32'd1);
    write_refused(A_PAIRCAP, 32'd1);
    write_refused(A_PAIRWIN, 32'd1);
    write_refused(A_ACTIVE, 32'd1);
    write_refused(A_CONTROL, 32'd3);
    read_check(A_STATUS, 32'd0);
    write_refused(12'h100 + 12'h040, 32'd1);

    // READ-WRITE REGISTERS AND STROBES
    write_ok(A_EXCITE, 32'h1234_5678, 4'hF);
    read_check(A_EXCITE, 32'h1234_5678);
    write_ok(A_EXCITE, 32'hAABB_CCDD, 4'b0101);
    read_check(A_EXCITE, 32'h12BB_56DD);
    write_ok(A_EXCITE, 32'hAABB_CCDD, 4'b0000);
    read_check(A_EXCITE, 32'h12BB_56DD);
    if (excite_threshold !== 32'h12BB_56DD) begin
      fail("excite_threshold output differs from the register");
    end
    write_ok(A_CORR, 32'hFFFF_FF5A, 4'hF);
    read_check(A_CORR, 32'h0000_005A);
    write_ok(A_CORR, 32'h0000_0011, 4'b1110);
    read_check(A_CORR, 32'h0000_005A);
    if (corr_threshold !== 8'h5A) begin
      fail("corr_threshold output differs from the register");
    end
    write_ok(A_FLAGLIM, 32'h0000_0085, 4'hF);
    read_check(A_FLAGLIM, 32'h0000_0005);
    write_ok(A_FLAGLIM, 32'h0000_0040, 4'hF);
    read_check(A_FLAGLIM, 32'h0000_0040);
    write_refused(A_COUNT, 32'd7);
    write_refused(A_COUNT, 32'd65);
    write_refused(A_COUNT, 32'd0);
    write_refused(A_COUNT, 32'h0000_0110);
    read_check(A_COUNT, 32'd8);
    write_ok(A_COUNT, 32'h0000_0110, 4'b0001);
    read_check(A_COUNT, 32'd16);
    write_ok(A_COUNT, 32'd64, 4'hF);
    read_check(A_COUNT, 32'd64);
    write_ok(A_COUNT, 32'd7, 4'b0000);
    read_check(A_COUNT, 32'd64);
    write_ok(A_COUNT, 32'd8, 4'hF);
    read_check(A_COUNT, 32'd8);
    write_ok(A_IRQ_EN, 32'hFFFF_FFFF, 4'hF);
    read_check(A_IRQ_EN, 32'd3);
    write_ok(A_IRQ_EN, 32'd0, 4'b1110);
    read_check(A_IRQ_EN, 32'd3);
    write_ok(A_IRQ_EN, 32'd0, 4'hF);
    read_check(A_IRQ_EN, 32'd0);
    write_ok(A_CONTROL, 32'd0, 4'hF);

    // TWIDDLES
    writes_before = tw_writes;
    for (k = 0; k < 64; k = k + 1) begin
      write_ok(A_TWIDDLE + 4 * k, {4'hF, 14'd0, 14'd0} | (k * 32'h0001_4003), 4'hF);
    end
    for (k = 0; k < 64; k = k + 1) begin
      expect_value("twiddle", {4'd0, u_fft.twiddle[k]}, (k * 32'h0001_4003) & 32'h0FFF_FFFF);
    end
    expect_value("twiddle writes", tw_writes - writes_before, 32'd64);
    fft_hold = 1'b1;
    write_refused(A_TWIDDLE + 4 * 5, 32'h0ABC_DEF0);
    fft_hold = 1'b0;
    expect_value("refused twiddle", {4'd0, u_fft.twiddle[5]}, 32'h0006_400F);
    expect_value("twiddle writes", tw_writes - writes_before, 32'd64);

    // MANUAL TAPS AND SWAP
    for (k = 0; k < 4 * TAPS; k = k + 1) begin
      tap = 8'h80 + 8'd37 * k;
      write_ok(A_SHADOW + 4 * k, {24'hABCDEF, tap}, 4'hF);
    end
    write_ok(A_SHADOW + 4 * 3, 32'h0000_0055, 4'b1110);
    for (k = 0; k < 4 * TAPS; k = k + 1) begin
      tap = 8'h80 + 8'd37 * k;
      read_check(A_SHADOW + 4 * k, {{24{tap[7]}}, tap});
      read_check(A_ACTIVE + 4 * k, 32'd0);
    end
    swap_hold = 1'b1;
    write_ok(A_CONTROL, 32'd2, 4'hF);
    read_check(A_STATUS, 32'h0000_0004);
    write_refused(A_SHADOW, 32'd1);
    write_refused(A_CONTROL, 32'd2);
    read_check(A_SHADOW, 32'hFFFF_FF80);
    swap_hold = 1'b0;
    wait (swap_pending === 1'b0);
    read_check(A_STATUS, 32'h0000_0000);
    for (k = 0; k < 4 * TAPS; k = k + 1) begin
      tap = 8'h80 + 8'd37 * k;
      read_check(A_ACTIVE + 4 * k, {{24{tap[7]}}, tap});
    end
    read_value(A_SWAPWORD);
    checks = checks + 1;
    if (last_rdata[5:0] !== 6'd0 || last_rdata == 32'd0) begin
      fail("swap word not on a block boundary");
    end

    // ADAPTATION THAT SWAPS
    write_ok(A_IRQ_EN, 32'd1, 4'hF);
    write_ok(A_FLAGLIM, 32'd8, 4'hF);
    fail_next      = 8'd2;
    pairs_expected = 8;
    write_ok(A_CONTROL, 32'd1, 4'hF);
    read_value(A_STATUS);
    expect_value("status while adapting", last_rdata & 32'h0000_0F03, 32'h0000_0003);
    write_refused(A_CONTROL, 32'd1);
    write_refused(A_CONTROL, 32'd2);
    write_refused(A_SHADOW + 4, 32'd1);
    write_refused(A_TWIDDLE, 32'd1);
    write_ok(A_COUNT, 32'd12, 4'hF);
    read_check(A_COUNT, 32'd12);
    wait (cap_done === 1'b1);
    @(posedge clk);
    fail_next = 8'd0;
    wait (acc_done === 1'b1);
    cap_stall = 1'b1;
    read_value(A_PAIR);
    expect_value("pair index", last_rdata[6:0], 32'd0);
    expect_value("pair accepted", last_rdata[7], 32'd1);
    expect_value("pair offset", last_rdata[13:12], {30'd0, rec_offset});
    expect_value("pair bank", last_rdata[8], {31'd0, rec_bank});
    expect_value("pair delay", last_rdata[31:16], {16'd0, rec_delay});
    read_check(A_PAIRCAP, rec_capture_word);
    read_check(A_PAIRWIN, rec_window_start);
    cap_stall = 1'b0;
    wait (cap_done === 1'b1 && cap_ok === 1'b1);
    read_check(A_ERRORS, {reject_count, discard_count});
    expect_value("discards and rejects", discard_count + reject_count, retakes);
    wait (sv_start === 1'b1);
    read_value(A_PAIR);
    expect_value("last pair index", last_rdata[6:0], 32'd7);
    taps_before = shadow_taps;
    swap_hold   = 1'b1;
    wait (swap_pending === 1'b1);
    read_check(A_STATUS, 32'h0000_0065);
    write_refused(A_SHADOW, 32'd1);
    write_refused(A_CONTROL, 32'd2);
    swap_hold = 1'b0;
    wait_status_idle;
    expect_value("done events", done_events, 32'd1);
    read_check(A_STATUS, 32'h0000_0100);
    read_check(A_IRQ_STAT, 32'd1);
    if (irq !== 1'b1) begin
      fail("irq not raised on done");
    end
    if (active_taps !== shadow_taps || shadow_taps === taps_before) begin
      fail("refit taps not swapped in");
    end
    read_check(A_FLAGGED, 32'd0);
    write_ok(A_IRQ_STAT, 32'd1, 4'b1110);
    read_check(A_IRQ_STAT, 32'd1);
    write_ok(A_IRQ_STAT, 32'd1, 4'hF);
    read_check(A_IRQ_STAT, 32'd0);
    if (irq !== 1'b0) begin
      fail("irq still high after clear");
    end

    // ADAPTATION THAT FAILS ON FLAGGED BINS, M SAMPLED AT ITS START
    write_ok(A_IRQ_EN, 32'd2, 4'hF);
    flagged_next   = 7'd9;
    pairs_expected = 12;
    taps_before    = active_taps;
    write_ok(A_CONTROL, 32'd1, 4'hF);
    write_ok(A_COUNT, 32'd64, 4'hF);
    wait_status_idle;
    expect_value("fail events", fail_events, 32'd1);
    read_check(A_STATUS, 32'h0000_0200);
    read_check(A_FLAGGED, 32'd9);
    read_check(A_IRQ_STAT, 32'd2);
    if (irq !== 1'b1 || active_taps !== taps_before) begin
      fail("failed adaptation changed the taps or gave no irq");
    end

    // ADAPTATION THAT FAILS ON SATURATION AND ON BOTH
    write_ok(A_COUNT, 32'd8, 4'hF);
    pairs_expected = 8;
    flagged_next   = 7'd8;
    saturate_next  = 1'b1;
    write_ok(A_CONTROL, 32'd1, 4'hF);
    wait_status_idle;
    read_check(A_STATUS, 32'h0000_0400);
    flagged_next = 7'd9;
    write_ok(A_CONTROL, 32'd1, 4'hF);
    wait_status_idle;
    read_check(A_STATUS, 32'h0000_0600);
    expect_value("fail events", fail_events, 32'd3);
    write_ok(A_IRQ_STAT, 32'd3, 4'hF);
    saturate_next = 1'b0;
    flagged_next  = 7'd0;

    // LONGEST ADAPTATION
    write_ok(A_COUNT, 32'd64, 4'hF);
    pairs_expected = 64;
    write_ok(A_CONTROL, 32'd1, 4'hF);
    wait_status_idle;
    read_check(A_STATUS, 32'h0000_0100);
    read_check(A_IRQ_STAT, 32'd1);
    write_ok(A_IRQ_STAT, 32'd3, 4'hF);

    // EVENT AND CLEAR IN THE SAME PCLK CYCLE
    // The event is forced onto the synchronizer output in the cycle that the write is decoded.
    write_ok(A_COUNT, 32'd8, 4'hF);
    pairs_expected = 8;
    write_ok(A_CONTROL, 32'd1, 4'hF);
    wait_status_idle;
    expect_value("done events", done_events, 32'd3);
    read_check(A_IRQ_STAT, 32'd1);
    fork
      apb_access(1'b1, A_IRQ_STAT, 32'd1, 4'hF);
      begin
        wait (psel === 1'b1 && penable === 1'b1);
        @(negedge pclk);
        if (u_apb.done_seen === 1'b1) begin
          force u_apb.done_seen = 1'b0;
        end else begin
          force u_apb.done_seen = 1'b1;
        end
        @(negedge pclk);
        expect_value("status after a set and a clear together", {30'd0, u_apb.irq_status}, 32'd1);
        release u_apb.done_seen;
      end
    join
    repeat (4) @(posedge pclk);
    write_ok(A_IRQ_STAT, 32'd3, 4'hF);
    read_check(A_IRQ_STAT, 32'd0);

    // CORE RESET ALONE, IN AN ADAPTATION
    // The event toggles are both set here, so their clearing must not raise irq status.
    write_ok(A_IRQ_EN, 32'd3, 4'hF);
    write_ok(A_COUNT, 32'd8, 4'hF);
    pairs_expected = 8;
    write_ok(A_CONTROL, 32'd1, 4'hF);
    wait (acc_done === 1'b1);
    fork
      core_reset(64);
      begin
        repeat (6) @(posedge pclk);
        read_refused(A_STATUS);
        read_check(A_ID, 32'h5043_0001);
        read_check(A_IRQ_EN, 32'd3);
      end
    join
    wait_core_visible;
    read_check(A_STATUS, 32'd0);
    read_check(A_COUNT, 32'd8);
    read_check(A_IRQ_STAT, 32'd0);
    if (irq !== 1'b0) begin
      fail("core reset raised irq");
    end

    // CORE RESET IN EVERY CYCLE OF A BRIDGED READ
    for (offset = 0; offset < 48000; offset = offset + 997) begin
      write_ok(A_EXCITE, 32'hA5A5_5A5A, 4'hF);
      fork
        apb_access(1'b0, A_EXCITE, 32'd0, 4'd0);
        begin
          @(posedge pclk);
          #(200 + offset);
          core_reset(64);
        end
      join
      checks = checks + 1;
      if (!(last_error === 1'b1 && last_rdata === 32'd0) && !(last_error === 1'b0 && last_rdata === 32'hA5A5_5A5A)) begin
        errors = errors + 1;
        $display("ERROR %0t ps: read cut by a core reset at %0d ps gave 0x%08h error %b", $time, offset, last_rdata, last_error);
      end
      wait_core_visible;
      read_check(A_EXCITE, 32'd0);
      read_check(A_IRQ_STAT, 32'd0);
    end

    // APB RESET IN EVERY CYCLE OF A BRIDGED WRITE
    // An extra read in every other pass makes the cut request toggle both ways.
    for (offset = 0; offset < 48000; offset = offset + 997) begin
      if ((offset / 997) % 2 == 1) begin
        read_check(A_EXCITE, 32'd0);
      end
      writes_before = tw_writes;
      fork
        apb_access(1'b1, A_TWIDDLE + 4 * 9, 32'h0123_4567, 4'hF);
        begin
          @(posedge pclk);
          #(200 + offset);
          presetn = 1'b0;
          repeat (16) @(posedge pclk);
          #(2 * PCLK_HALF - 400);
          presetn = 1'b1;
        end
      join
      read_check(A_EXCITE, 32'd0);
      checks = checks + 1;
      if (tw_writes - writes_before > 1) begin
        errors = errors + 1;
        $display("ERROR %0t ps: write cut by an APB reset at %0d ps took effect %0d times", $time, offset, tw_writes - writes_before);
      end
    end

    // APB RESET ALONE, WRITE IN THE FIRST CYCLE AFTER IT
    apb_reset(16);
    write_ok(A_EXCITE, 32'h0BAD_F00D, 4'hF);
    read_check(A_EXCITE, 32'h0BAD_F00D);
    apb_reset(16);
    read_check(A_EXCITE, 32'h0BAD_F00D);
    read_check(A_IRQ_EN, 32'd0);

    // BOTH RESETS TOGETHER, IN AN ADAPTATION
    write_ok(A_CONTROL, 32'd1, 4'hF);
    wait (cap_done === 1'b1);
    fork
      core_reset(64);
      apb_reset(24);
    join
    read_check(A_STATUS, 32'd0);
    read_check(A_EXCITE, 32'd0);
    write_ok(A_CONTROL, 32'd1, 4'hF);
    wait_status_idle;
    read_check(A_STATUS, 32'h0000_0100);

    $display("bridged access phase: %0d to %0d wait cycles", min_bridge_waits, max_bridge_waits);
    $display("adaptations %0d, frames %0d, done events %0d, fail events %0d", adaptations, frames_total, done_events, fail_events);
    if (errors == 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200000000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
