`timescale 1ps/1ps

module tb_capture_align;

  localparam NORMAL = 0;
  localparam NOISE  = 1;
  localparam FLAT   = 2;

  // CLOCKS
  reg     clk;
  reg     obs_clk;
  integer obs_phase;

  initial begin
    clk     = 1'b0;
    obs_clk = 1'b0;
    if (!$value$plusargs("obs_phase=%d", obs_phase)) begin
      obs_phase = 370;
    end
    fork
      forever #500 clk = ~clk;
      begin
        #(obs_phase);
        forever #500 obs_clk = ~obs_clk;
      end
    join
  end

  // DUT
  reg          rst;
  reg          obs_rst;
  reg          obs_valid;
  reg  [95:0]  obs_data;
  reg  [127:0] sent_word;
  reg  [31:0]  word_count;
  reg          cap_start;
  reg  [7:0]   corr_threshold;
  reg          frame_start;
  reg          frame_src;
  reg  [1:0]   frame_phase;
  wire         cap_done;
  wire         cap_ok;
  wire         rec_bank;
  wire [31:0]  rec_capture_word;
  wire [31:0]  rec_window_start;
  wire [15:0]  rec_delay;
  wire [1:0]   rec_offset;
  wire [15:0]  discard_count;
  wire [15:0]  reject_count;
  wire         ld_valid;
  wire [63:0]  ld_data;

  capture_align dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .obs_clk          (obs_clk),
    .obs_rst          (obs_rst),
    .obs_valid        (obs_valid),
    .obs_data         (obs_data),
    .sent_word        (sent_word),
    .word_count       (word_count),
    .cap_start        (cap_start),
    .corr_threshold   (corr_threshold),
    .cap_done         (cap_done),
    .cap_ok           (cap_ok),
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
    .ld_valid         (ld_valid),
    .ld_data          (ld_data)
  );

  // STREAM
  integer errors;
  integer log_file;
  integer loop_delay;
  integer loop_mode;
  integer cycle;

  function [13:0] code_of;
    input [31:0] n;
    reg   [31:0] x;
    begin
      x       = n * 32'h9E3779B1;
      x       = x ^ (x >> 15);
      x       = x * 32'h2C1B3C6D;
      x       = x ^ (x >> 12);
      code_of = x[13:0];
    end
  endfunction

  // Stream 1 is a constant and stream 2 repeats every 24 samples. Both make the peak a tie.
  // Stream 3 against a flat capture ties lags 4 and 6 of a search group.
  integer stream_mode;
  reg [23:0] tie_pattern;

  function [13:0] stream_code;
    input [31:0] n;
    begin
      if (stream_mode == 1) begin
        stream_code = 14'd291;
      end else if (stream_mode == 2) begin
        stream_code = code_of(n % 24);
      end else if (stream_mode == 3) begin
        tie_pattern = 24'hCBD3F5;
        stream_code = tie_pattern[n % 24] ? -14'sd291 : 14'sd291;
      end else begin
        stream_code = code_of(n);
      end
    end
  endfunction

  function [15:0] sent_sample;
    input [31:0] n;
    reg   [13:0] code;
    begin
      code        = stream_code(n);
      sent_sample = {{2{code[13]}}, code};
    end
  endfunction

  function [11:0] loop_sample;
    input [31:0] n;
    input integer mode;
    reg   [13:0] code;
    begin
      if (mode == NOISE) begin
        code = code_of(n ^ 32'h6A09E667);
      end else begin
        code = stream_code(n);
      end
      loop_sample = (mode == FLAT) ? 12'd0 : code[13:2];
    end
  endfunction

  reg [31:0] count_start;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      always @(*) begin
        sent_word[16 * lane +: 16] = sent_sample({word_count[28:0], 3'd0} + lane);
      end
    end
  endgenerate

  always @(posedge clk) begin
    cycle <= cycle + 1;
    #50;
    if (rst) begin
      word_count <= count_start;
    end else begin
      word_count <= word_count + 32'd1;
    end
  end

  // LOOPBACK
  // The obs word presented after an obs_clk edge holds the responses to stream samples
  // 8*word_count - D to 8*word_count - D + 7.
  reg     [31:0] obs_base;
  integer        obs_lane;
  reg            gap_armed;
  reg            idle_armed;
  integer        idle_words;

  always @(posedge obs_clk) begin
    #50;
    obs_base = {word_count[28:0], 3'd0} - loop_delay;
    for (obs_lane = 0; obs_lane < 8; obs_lane = obs_lane + 1) begin
      obs_data[12 * obs_lane +: 12] = loop_sample(obs_base + obs_lane, loop_mode);
    end
    obs_valid = 1'b1;
    if (gap_armed && dut.u_observe.capturing && dut.u_observe.addr >= 6'd20) begin
      obs_valid = 1'b0;
      gap_armed = 1'b0;
    end
    if (idle_armed && idle_words > 0) begin
      obs_valid  = 1'b0;
      idle_words = idle_words - 1;
    end
  end

  // Base of the obs word written at address 0 of the last capture
  reg [31:0] captured_base;

  always @(posedge obs_clk) begin
    if (dut.u_observe.write && dut.u_observe.write_addr == 6'd0) begin
      captured_base = obs_base;
    end
  end

  // MONITORS
  always @(posedge clk) begin
    if (!ld_valid && ld_data != 64'd0) begin
      $display("ERROR: ld_data %h without ld_valid at cycle %0d", ld_data, cycle);
      errors = errors + 1;
    end
    if (ld_valid && (ld_data[31:16] != 16'd0 || ld_data[63:48] != 16'd0)) begin
      $display("ERROR: nonzero imaginary part %h", ld_data);
      errors = errors + 1;
    end
  end

  // COMMON STEPS
  task wait_cycles;
    input integer count;
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(posedge clk);
      end
      #100;
    end
  endtask

  task pulse_cap_start;
    input [7:0] threshold;
    begin
      cap_start      = 1'b1;
      corr_threshold = threshold;
      @(posedge clk);
      #100;
      cap_start      = 1'b0;
      corr_threshold = 8'hxx;
    end
  endtask

  integer request_cycle;
  integer freeze_cycle;
  integer done_cycle;

  task wait_cap_done;
    integer limit;
    begin
      limit = 0;
      freeze_cycle = -1;
      while (!cap_done && limit < 30000) begin
        @(posedge clk);
        #100;
        if (dut.state == 3'd3) begin
          freeze_cycle = cycle;
        end
        if (dut.req && !dut.done_seen && request_cycle < 0) begin
          request_cycle = cycle;
        end
        limit = limit + 1;
      end
      done_cycle = cycle;
      if (!cap_done) begin
        $display("ERROR: no cap_done");
        errors = errors + 1;
      end
    end
  endtask

  integer expected_discards;
  integer expected_rejects;

  task check_counts;
    begin
      if (discard_count != expected_discards || reject_count != expected_rejects) begin
        $display("ERROR: counts discard %0d reject %0d, expected %0d %0d",
                 discard_count, reject_count, expected_discards, expected_rejects);
        errors = errors + 1;
      end
    end
  endtask

  // FRAMES
  // Coefficients come from the formula in real arithmetic, not from the RTL table. The exact
  // values at m = 128 and 384 are halves that double precision can put just below, so a
  // guard is added before the floor.
  function integer taper_coefficient;
    input integer m;
    real s;
    begin
      s = $sin(3.141592653589793 * m / 512.0);
      taper_coefficient = $rtoi($floor(32767.0 * s * s + 0.5 + 1.0e-6));
    end
  endfunction

  function [15:0] tapered;
    input [15:0]  sample;
    input integer m;
    reg signed [31:0] product;
    begin
      product = $signed(sample) * taper_coefficient(m) + 16384;
      tapered = product[30:15];
    end
  endfunction

  integer frame_cycles;
  reg [1:0] frame_reported;

  task stream_frame;
    input        src;
    input [1:0]  q;
    input [31:0] s0;
    integer words;
    integer waited;
    integer first;
    integer m;
    reg [63:0] expected;
    reg [11:0] loop_low;
    reg [11:0] loop_high;
    reg [15:0] low_sample;
    reg [15:0] high_sample;
    begin
      frame_start = 1'b1;
      frame_src   = src;
      frame_phase = q;
      @(posedge clk);
      #100;
      frame_start = 1'b0;
      frame_src   = 1'bx;
      frame_phase = 2'bxx;
      words  = 0;
      waited = 1;
      first  = -1;
      while (words < 64 && waited < 200) begin
        if (ld_valid) begin
          if (first < 0) begin
            first = waited;
            if (first != (src ? 8 : 9)) begin
              $display("ERROR: frame src %0d q %0d first word %0d cycles after frame_start", src, q, first);
              errors = errors + 1;
            end
          end
          if (waited != first + words) begin
            $display("ERROR: frame gap at word %0d", words);
            errors = errors + 1;
          end
          m = 8 * words + q;
          if (src) begin
            loop_low    = loop_sample(captured_base + m, loop_mode);
            loop_high   = loop_sample(captured_base + m + 4, loop_mode);
            low_sample  = {{4{loop_low[11]}}, loop_low};
            high_sample = {{4{loop_high[11]}}, loop_high};
          end else begin
            low_sample  = sent_sample(s0 + m);
            high_sample = sent_sample(s0 + m + 4);
          end
          expected[15:0]  = tapered(low_sample, m);
          expected[31:16] = 16'd0;
          expected[47:32] = tapered(high_sample, m + 4);
          expected[63:48] = 16'd0;
          if (ld_data !== expected) begin
            $display("ERROR: frame src %0d q %0d word %0d is %h, expected %h", src, q, words, ld_data, expected);
            errors = errors + 1;
          end
          $fdisplay(log_file, "FRAME %0d %0d %0d %h", src, q, words, ld_data);
          words = words + 1;
        end
        @(posedge clk);
        #100;
        waited = waited + 1;
      end
      if (words != 64) begin
        $display("ERROR: frame src %0d q %0d gave %0d words", src, q, words);
        errors = errors + 1;
      end
      frame_cycles = first + 63;
      if (!frame_reported[src]) begin
        $display("frame src %0d: first word %0d cycles after frame_start", src, first);
        frame_reported[src] = 1'b1;
      end
    end
  endtask

  // Phase 0 then phase 1 with frame_start held high, so the second frame starts in the
  // first cycle that accepts it
  task stream_back_to_back;
    input src;
    integer accepted;
    integer period;
    integer words;
    integer waited;
    begin
      frame_start = 1'b1;
      frame_src   = src;
      frame_phase = 2'd0;
      accepted    = 0;
      period      = 0;
      words       = 0;
      waited      = 0;
      while (words < 128 && waited < 300) begin
        // Let accept settle after the request changes
        #1;
        if (dut.u_stream.accept) begin
          accepted = accepted + 1;
          period   = waited - period;
        end
        if (ld_valid) begin
          $fdisplay(log_file, "FRAME %0d %0d %0d %h", src, words / 64, words % 64, ld_data);
          words = words + 1;
        end
        @(posedge clk);
        #100;
        waited = waited + 1;
        if (accepted == 1) begin
          frame_phase = 2'd1;
        end else if (accepted == 2) begin
          frame_start = 1'b0;
          frame_src   = 1'bx;
          frame_phase = 2'bxx;
        end
      end
      if (accepted != 2 || words != 128 || period != (src ? 69 : 70)) begin
        $display("ERROR: back-to-back frames src %0d: %0d accepted %0d cycles apart, %0d words",
                 src, accepted, period, words);
        errors = errors + 1;
      end
      $display("back-to-back frames src %0d: accepted %0d cycles apart", src, period);
    end
  endtask

  task stream_all_frames;
    integer q;
    begin
      for (q = 0; q < 4; q = q + 1) begin
        stream_frame(1'b0, q, rec_window_start);
      end
      for (q = 0; q < 4; q = q + 1) begin
        stream_frame(1'b1, q, rec_window_start);
      end
    end
  endtask

  // PAIR CHECK
  // Every correlated pair goes to the log for the model. A pair from the true loop must also
  // find the captured window and give rec_delay = D + 8F.
  integer extra;

  task check_pair;
    input integer mode;
    input integer threshold;
    input integer expect_ok;
    reg [31:0] lag_from_fields;
    begin
      lag_from_fields = {rec_capture_word[28:0], 3'd0} - 32'd512 - rec_window_start;
      if (lag_from_fields != {16'd0, rec_delay} || rec_delay > 16'd1535) begin
        $display("ERROR: rec_delay %0d does not match word %h and start %h", rec_delay, rec_capture_word, rec_window_start);
        errors = errors + 1;
      end
      if (rec_offset != rec_window_start[1:0]) begin
        $display("ERROR: rec_offset %0d for start %h", rec_offset, rec_window_start);
        errors = errors + 1;
      end
      if (expect_ok >= 0 && cap_ok !== expect_ok[0]) begin
        $display("ERROR: cap_ok %0d, expected %0d (D %0d, lag %0d)", cap_ok, expect_ok, loop_delay, rec_delay);
        errors = errors + 1;
      end
      if (mode == NORMAL && stream_mode == 0) begin
        extra = rec_delay - loop_delay;
        if (rec_window_start != captured_base) begin
          $display("ERROR: window start %h, captured stream sample %h", rec_window_start, captured_base);
          errors = errors + 1;
        end
        if (extra != 24 && extra != 32) begin
          $display("ERROR: rec_delay %0d for D %0d", rec_delay, loop_delay);
          errors = errors + 1;
        end
      end
      $fdisplay(log_file, "PAIR %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", rec_capture_word, rec_window_start,
                rec_delay, rec_offset, cap_ok, captured_base, mode, threshold, loop_delay, stream_mode);
      $display("pair D %0d mode %0d: lag %0d ok %0d start %h bank %0d, request %0d freeze %0d done %0d",
               loop_delay, mode, rec_delay, cap_ok, rec_window_start, rec_bank,
               request_cycle, freeze_cycle, done_cycle);
    end
  endtask

  task run_pair;
    input integer delay;
    input integer mode;
    input integer threshold;
    input integer expect_ok;
    input integer frames;
    begin
      loop_delay    = delay;
      loop_mode     = mode;
      request_cycle = -1;
      pulse_cap_start(threshold);
      wait_cap_done;
      // An outcome left open by the test (expect_ok < 0) is checked by the model
      if (expect_ok == 0 || (expect_ok < 0 && !cap_ok)) begin
        expected_rejects = expected_rejects + 1;
      end
      check_pair(mode, threshold, expect_ok);
      check_counts;
      @(posedge clk);
      #100;
      if (frames) begin
        stream_all_frames;
      end
    end
  endtask

  // RESETS
  task core_reset;
    begin
      rst = 1'b1;
      wait_cycles(1);
      if (ld_valid || cap_done) begin
        $display("ERROR: outputs active in core reset");
        errors = errors + 1;
      end
      wait_cycles(63);
      if (dut.u_observe.armed || dut.u_observe.capturing || dut.u_observe.done) begin
        $display("ERROR: observation side still busy after the core reset");
        errors = errors + 1;
      end
      if (cap_ok || rec_bank || rec_capture_word || rec_window_start || rec_delay || rec_offset
          || discard_count || reject_count) begin
        $display("ERROR: outputs not cleared by the core reset");
        errors = errors + 1;
      end
      rst = 1'b0;
      expected_discards = 0;
      expected_rejects  = 0;
    end
  endtask

  task obs_reset;
    integer i;
    begin
      @(posedge obs_clk);
      #100;
      obs_rst = 1'b1;
      for (i = 0; i < 64; i = i + 1) begin
        @(posedge obs_clk);
      end
      #100;
      obs_rst = 1'b0;
    end
  endtask

  task wait_capturing;
    begin
      while (!(dut.u_observe.capturing && dut.u_observe.addr >= 6'd30)) begin
        @(posedge clk);
      end
      #100;
    end
  endtask

  task no_cap_done;
    input integer count;
    integer i;
    begin
      for (i = 0; i < count; i = i + 1) begin
        @(posedge clk);
        #100;
        if (cap_done) begin
          $display("ERROR: cap_done after an abandoned pair");
          errors = errors + 1;
        end
      end
    end
  endtask

  // SEQUENCE
  integer k;
  integer saved_start;

  initial begin
    errors            = 0;
    cycle             = 0;
    expected_discards = 0;
    expected_rejects  = 0;
    rst               = 1'b1;
    obs_rst           = 1'b1;
    obs_valid         = 1'b0;
    obs_data          = 96'd0;
    cap_start         = 1'b0;
    corr_threshold    = 8'd0;
    frame_start       = 1'b0;
    frame_src         = 1'b0;
    frame_phase       = 2'd0;
    loop_delay        = 0;
    loop_mode         = NORMAL;
    stream_mode       = 0;
    frame_reported    = 2'b00;
    gap_armed         = 1'b0;
    idle_armed        = 1'b0;
    idle_words        = 0;
    log_file          = $fopen("capture.log", "w");
    // The history crosses the 32-bit wrap of the word counter in the first pairs
    count_start       = 32'hFFFFFE80;
    wait_cycles(70);
    rst         = 1'b0;
    obs_rst     = 1'b0;
    count_start = 32'd0;
    wait_cycles(4);

    $display("-- smallest and largest loop delays");
    for (k = 0; k < 4; k = k + 1) begin
      run_pair(k, NORMAL, 64, 1, 1);
    end
    for (k = 1447; k <= 1450; k = k + 1) begin
      run_pair(k, NORMAL, 64, 1, 1);
    end
    run_pair(613, NORMAL, 200, 1, 1);
    stream_back_to_back(1'b0);
    stream_back_to_back(1'b1);

    $display("-- back to back at the largest delay");
    run_pair(1450, NORMAL, 64, 1, 0);
    run_pair(1450, NORMAL, 64, 1, 0);
    run_pair(1450, NORMAL, 64, 1, 1);
    // cap_start during a transmit frame, then the loopback frames of the old pair meet the capture
    saved_start = rec_window_start;
    fork
      stream_frame(1'b0, 2'd3, saved_start);
      begin
        wait_cycles(20);
        run_pair(1450, NORMAL, 64, 1, 0);
      end
    join

    $display("-- obs_valid gap inside a capture");
    gap_armed = 1'b1;
    expected_discards = expected_discards + 1;
    run_pair(777, NORMAL, 64, 1, 1);
    if (gap_armed) begin
      $display("ERROR: gap was not placed");
      errors = errors + 1;
    end
    $display("-- idle loopback before the capture");
    idle_armed = 1'b1;
    idle_words = 500;
    run_pair(778, NORMAL, 64, 1, 0);
    idle_armed = 1'b0;

    $display("-- rejected peaks");
    run_pair(1500, NORMAL, 64, 0, 1);
    run_pair(1503, NORMAL, 64, 0, 0);
    run_pair(1487, NORMAL, 64, -1, 0);
    run_pair(100, NOISE, 255, 0, 0);
    run_pair(100, NOISE, 0, -1, 0);
    run_pair(100, FLAT, 0, -1, 0);
    run_pair(100, NORMAL, 255, 1, 1);

    $display("-- tied peaks");
    stream_mode = 1;
    run_pair(300, NORMAL, 64, 1, 1);
    stream_mode = 2;
    run_pair(301, NORMAL, 64, 1, 1);
    run_pair(1430, NORMAL, 64, 1, 0);
    stream_mode = 3;
    run_pair(302, FLAT, 0, 0, 0);
    stream_mode = 0;

    $display("-- core reset in mid capture");
    loop_delay = 900;
    pulse_cap_start(8'd64);
    wait_capturing;
    core_reset;
    no_cap_done(400);
    run_pair(900, NORMAL, 64, 1, 1);

    $display("-- core reset in the correlation");
    pulse_cap_start(8'd64);
    while (dut.state != 3'd4) begin
      @(posedge clk);
    end
    wait_cycles(700);
    core_reset;
    // Request in the first cycle after the reset
    run_pair(5, NORMAL, 64, 1, 0);

    $display("-- core reset in a frame");
    frame_start = 1'b1;
    frame_src   = 1'b0;
    frame_phase = 2'd1;
    wait_cycles(1);
    frame_start = 1'b0;
    wait_cycles(30);
    if (!ld_valid) begin
      $display("ERROR: frame not running before the reset");
      errors = errors + 1;
    end
    core_reset;
    no_cap_done(100);
    run_pair(1450, NORMAL, 64, 1, 1);

    $display("-- observation reset in mid capture");
    pulse_cap_start(8'd64);
    wait_capturing;
    saved_start = rec_window_start;
    fork
      obs_reset;
      begin
        wait_cap_done;
        if (cap_ok || rec_window_start != saved_start) begin
          $display("ERROR: abandoned pair changed the record");
          errors = errors + 1;
        end
      end
    join
    check_counts;
    // The in-reset flag trails obs_rst by one obs_clk and two clk edges
    wait_cycles(4);
    run_pair(1449, NORMAL, 64, 1, 1);

    $display("-- observation reset while the history refills");
    fork
      obs_reset;
      begin
        wait_cycles(20);
        pulse_cap_start(8'd64);
        wait_cap_done;
        if (cap_ok) begin
          $display("ERROR: pair not abandoned");
          errors = errors + 1;
        end
      end
    join
    wait_cycles(4);
    run_pair(2, NORMAL, 64, 1, 0);

    $display("-- observation reset in the correlation");
    fork
      run_pair(3, NORMAL, 64, 1, 1);
      begin
        while (dut.state != 3'd4) begin
          @(posedge clk);
        end
        obs_reset;
      end
    join

    $display("-- both resets in mid capture");
    pulse_cap_start(8'd64);
    wait_capturing;
    fork
      obs_reset;
      core_reset;
    join
    no_cap_done(400);
    run_pair(1448, NORMAL, 64, 1, 1);

    $display("cycles: correlation %0d, last frame %0d", done_cycle - freeze_cycle, frame_cycles);
    $fclose(log_file);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
