`timescale 1ps/1ps

module tb_apb_reset_order;

  localparam CLK_HALF    = 500;
  localparam PCLK_HALF   = 2000;
  localparam PHASES      = 32;
  localparam PHASE_STEP  = 125;
  localparam PHASE_FIRST = 37;     // keeps every pclk edge at least 12 ps from a clk-domain change
  localparam DELAYS      = 6;
  localparam MIN_RESET   = 64;
  localparam LONG_RESET  = 203;
  localparam SETTLE      = 8;      // pclk cycles after rst_n rises

  localparam [11:0] A_IRQ_STATUS = 12'h004;
  localparam [11:0] A_IRQ_ENABLE = 12'h008;

  // CLOCKS AND RESETS
  reg clk     = 1'b0;
  reg pclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // pclk is held low after a falling edge while pclk_realign is set, and starts again pclk_phase
  // plus half a period after the next clk edge. The stretched cycle is only a slower pclk cycle.
  reg     pclk_realign = 1'b0;
  integer pclk_phase   = 0;
  time    align_edge   = 0;

  initial begin
    forever begin
      #(PCLK_HALF) pclk = 1'b1;
      #(PCLK_HALF) pclk = 1'b0;
      if (pclk_realign) begin
        @(posedge clk);
        align_edge = $time;
        #(pclk_phase);
        pclk_realign = 1'b0;
      end
    end
  end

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

  // EVENT SOURCE
  reg evt_done = 1'b0;
  reg evt_fail = 1'b0;

  // UNIT UNDER TEST
  // No access in this bench reaches the bridge, so the core-side register port is left unanswered.
  wire        reg_req;
  wire        reg_write;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  wire [3:0]  reg_strb;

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
    .pprot     (3'd0),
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
    .reg_ack   (1'b0),
    .reg_rdata (32'd0),
    .reg_err   (1'b0),
    .evt_done  (evt_done),
    .evt_fail  (evt_fail)
  );

  // DELAYED BRANCHES
  // Icarus merges an instance's input port with the net that drives it, so a force on the d input
  // of one synchronizer would delay every load of core_rst. The first flop of each of the three
  // synchronizers is therefore forced from a bench flop on pclk that samples a transport-delayed
  // copy of its input. With no delay this is the same flop.
  integer reset_delay  = 0;   // ps, core_rst into u_core_in_reset
  integer toggle_delay = 0;   // ps, done_toggle and fail_toggle into u_done_seen and u_fail_seen

  reg reset_late;
  reg done_late;
  reg fail_late;
  reg reset_first;
  reg done_first;
  reg fail_first;

  always @(core_rst) reset_late <= #(reset_delay) core_rst;
  always @(u_apb.done_toggle) done_late <= #(toggle_delay) u_apb.done_toggle;
  always @(u_apb.fail_toggle) fail_late <= #(toggle_delay) u_apb.fail_toggle;

  always @(posedge pclk) begin
    reset_first <= reset_late;
    done_first  <= done_late;
    fail_first  <= fail_late;
  end

  initial begin
    force u_apb.u_core_in_reset.first = reset_first;
    force u_apb.u_done_seen.first     = done_first;
    force u_apb.u_fail_seen.first     = fail_first;
  end

  // IRQ MONITOR
  reg irq_quiet = 1'b0;
  reg irq_rose  = 1'b0;

  always @(posedge pclk) begin
    if (irq_quiet && irq !== 1'b0) begin
      irq_rose <= 1'b1;
    end
  end

  // APB MASTER
  task apb_transfer(input write, input [11:0] address, input [31:0] data,
                    output [31:0] read_data, output error);
    integer waits;
    begin
      @(posedge pclk);
      psel    <= 1'b1;
      penable <= 1'b0;
      pwrite  <= write;
      paddr   <= address;
      pwdata  <= data;
      pstrb   <= 4'hF;

      @(posedge pclk);
      penable <= 1'b1;

      @(posedge pclk);
      waits = 0;
      while (pready !== 1'b1 && waits < 16) begin
        @(posedge pclk);
        waits = waits + 1;
      end
      read_data = prdata;
      error     = (pready !== 1'b1) || (pslverr !== 1'b0);
      psel    <= 1'b0;
      penable <= 1'b0;
      pwrite  <= 1'b0;
    end
  endtask

  // CASE STATE
  // Bits of problems: 0 precondition, 1 irq rose, 2 IRQ_STATUS in reset, 3 IRQ_STATUS after reset,
  // 4 IRQ_ENABLE after reset, 5 refused access, 6 fresh event missed
  integer    problems;
  reg [31:0] status_bad;
  reg        polling;
  time       rise_time;
  time       pclk_offset;

  task fresh_event(input integer event_index);
    reg [31:0] data;
    reg        error;
    begin
      @(posedge clk);
      if (event_index == 0) begin
        evt_done <= 1'b1;
      end else begin
        evt_fail <= 1'b1;
      end
      @(posedge clk);
      evt_done <= 1'b0;
      evt_fail <= 1'b0;

      repeat (5) @(posedge pclk);
      #1;
      if (irq !== 1'b1) begin
        problems = problems | 64;
      end

      apb_transfer(1'b0, A_IRQ_STATUS, 32'd0, data, error);
      if (error) begin
        problems = problems | 32;
      end
      if (data !== (32'd1 << event_index)) begin
        problems = problems | 64;
      end

      apb_transfer(1'b1, A_IRQ_STATUS, 32'd3, data, error);
      if (error) begin
        problems = problems | 32;
      end
    end
  endtask

  task poll_status;
    reg [31:0] data;
    reg        error;
    begin
      while (polling) begin
        apb_transfer(1'b0, A_IRQ_STATUS, 32'd0, data, error);
        if (error) begin
          problems = problems | 32;
        end
        if (data !== 32'd0) begin
          problems   = problems | 4;
          status_bad = data;
        end
      end
    end
  endtask

  task run_case(input integer event_index, input integer branch, input integer delay,
                input integer phase, input integer length);
    reg [31:0] data;
    reg        error;
    begin
      problems   = 0;
      status_bad = 0;

      // Precondition
      apb_transfer(1'b1, A_IRQ_STATUS, 32'd3, data, error);
      apb_transfer(1'b0, A_IRQ_STATUS, 32'd0, data, error);
      if (error || data !== 32'd0 || irq !== 1'b0) begin
        problems = problems | 1;
      end
      if ((event_index == 0 && u_apb.done_toggle !== 1'b1) ||
          (event_index == 1 && u_apb.fail_toggle !== 1'b1)) begin
        problems = problems | 1;
      end

      // Branch delay and clock phase
      reset_delay  = (branch == 0) ? delay : 0;
      toggle_delay = (branch == 1) ? delay : 0;
      pclk_phase   = phase;
      pclk_realign = 1'b1;
      wait (!pclk_realign);
      irq_rose  = 1'b0;
      irq_quiet = 1'b1;

      // Core reset alone
      polling = 1'b1;
      fork
        poll_status;
        begin
          #(align_edge + 8300 - $time);
          rst_n = 1'b0;
          @(posedge core_rst);
          rise_time = $time;
          @(posedge pclk);
          pclk_offset = $time - rise_time;
        end
        begin
          #(align_edge + 8300 - $time);
          repeat (length) @(posedge clk);
          #300;
          rst_n = 1'b1;
          repeat (SETTLE) @(posedge pclk);
          polling = 1'b0;
        end
      join

      // Registers after the reset
      apb_transfer(1'b0, A_IRQ_STATUS, 32'd0, data, error);
      if (error) begin
        problems = problems | 32;
      end
      if (data !== 32'd0) begin
        problems   = problems | 8;
        status_bad = data;
      end
      apb_transfer(1'b0, A_IRQ_ENABLE, 32'd0, data, error);
      if (error) begin
        problems = problems | 32;
      end
      if (data !== 32'd3) begin
        problems = problems | 16;
      end

      @(posedge pclk);
      #1;
      if (irq_rose) begin
        problems = problems | 2;
      end
      irq_quiet = 1'b0;

      // Fresh event
      fresh_event(event_index);
    end
  endtask

  // REPORT
  integer cases;
  integer failures;

  task report(input integer event_index, input integer branch, input integer delay,
              input integer length);
    begin
      cases = cases + 1;
      if (problems != 0) begin
        failures = failures + 1;
        $write("FAIL %0s event, %0s branch %0.1f ns later, pclk edge %0.3f ns after core_rst rises, reset of %0d cycles:",
               (event_index == 0) ? "done" : "fail", (branch == 0) ? "core_rst" : "toggle",
               delay / 1000.0, pclk_offset / 1000.0, length);
        if (problems & 1) $write(" precondition not met");
        if (problems & 2) $write(" irq rose");
        if (problems & 4) $write(" IRQ_STATUS 0x%0h in reset", status_bad);
        if (problems & 8) $write(" IRQ_STATUS 0x%0h after reset", status_bad);
        if (problems & 16) $write(" IRQ_ENABLE changed");
        if (problems & 32) $write(" access refused");
        if (problems & 64) $write(" fresh event missed");
        $write("\n");
      end
    end
  endtask

  // SEQUENCE
  integer    delay_list [0:DELAYS-1];
  integer    event_index;
  integer    branch;
  integer    delay_index;
  integer    phase_index;
  integer    length_index;
  integer    length;
  reg [31:0] data;
  reg        error;

  initial begin
    delay_list[0] = 0;
    delay_list[1] = 900;
    delay_list[2] = 1200;
    delay_list[3] = 1500;
    delay_list[4] = 2500;
    delay_list[5] = 3500;
    cases    = 0;
    failures = 0;

    // Power-up
    #200000;
    rst_n = 1'b1;
    #50000;
    presetn = 1'b1;
    repeat (SETTLE) @(posedge pclk);

    problems = 0;
    apb_transfer(1'b1, A_IRQ_ENABLE, 32'd3, data, error);
    apb_transfer(1'b0, A_IRQ_ENABLE, 32'd0, data, error);
    if (error || data !== 32'd3) begin
      problems = 1;
    end
    apb_transfer(1'b0, A_IRQ_STATUS, 32'd0, data, error);
    if (error || data !== 32'd0 || irq !== 1'b0) begin
      problems = 1;
    end
    if (problems != 0) begin
      $display("FAIL registers after power-up");
      failures = failures + 1;
    end

    // Every combination
    for (event_index = 0; event_index < 2; event_index = event_index + 1) begin
      problems = 0;
      fresh_event(event_index);
      if (problems != 0) begin
        $display("FAIL %0s event before the first reset", (event_index == 0) ? "done" : "fail");
        failures = failures + 1;
      end

      for (branch = 0; branch < 2; branch = branch + 1) begin
        for (delay_index = 0; delay_index < DELAYS; delay_index = delay_index + 1) begin
          for (phase_index = 0; phase_index < PHASES; phase_index = phase_index + 1) begin
            for (length_index = 0; length_index < 2; length_index = length_index + 1) begin
              length = (length_index == 0) ? MIN_RESET : LONG_RESET;
              run_case(event_index, branch, delay_list[delay_index],
                       PHASE_FIRST + phase_index * PHASE_STEP, length);
              report(event_index, branch, delay_list[delay_index], length);
            end
          end
        end
      end
    end

    if (failures == 0) begin
      $display("PASS %0d combinations", cases);
    end else begin
      $display("FAIL %0d of %0d combinations", failures, cases);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000000;
    $display("FAIL watchdog after %0d of %0d combinations", cases, 2 * 2 * DELAYS * PHASES * 2);
    $finish;
  end

endmodule
