`timescale 1ns/1ps
// Four-state reset run of a gate-level netlist: every flop and memory word starts unknown.
module reset_tb;

  parameter  CHAINS       = 30;
  localparam CORE_LENGTH  = 64;   // clk cycles
  localparam OBS_LENGTH   = 64;   // obs_clk cycles
  localparam APB_LENGTH   = 16;   // pclk cycles
  localparam CORE_CHECKED = 256;  // clk cycles checked after the core reset
  localparam APB_CHECKED  = 64;   // pclk cycles checked after the APB reset

  reg clk       = 1'b0;
  reg obs_clk   = 1'b0;
  reg pclk      = 1'b0;
  reg rst_n     = 1'b1;
  reg obs_rst_n = 1'b1;
  reg presetn   = 1'b1;
  reg tx_valid  = 1'b1;
  reg [127:0] tx_data = 128'h7ff0_0123_8001_4567_1fff_89ab_e000_cdef;

  wire               dac_valid;
  wire [111:0]       dac_code;
  wire [31:0]        prdata;
  wire               pready;
  wire               pslverr;
  wire               irq;
  wire [CHAINS-1:0]  scan_out;

  integer failures    = 0;
  integer core_checks = 0;
  integer apb_checks  = 0;
  reg     core_done   = 1'b0;
  reg     apb_done    = 1'b0;
  reg     obs_done    = 1'b0;

  initial $timeformat(-9, 1, " ns", 0);

  // CLOCKS
  // obs_clk runs at a slightly different period so that its edges drift against clk.
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #0.503 obs_clk = ~obs_clk;
  end
  always #2.0 pclk = ~pclk;

  precorrector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tx_valid  (tx_valid),
    .tx_data   (tx_data),
    .dac_valid (dac_valid),
    .dac_code  (dac_code),
    .obs_clk   (obs_clk),
    .obs_rst_n (obs_rst_n),
    .obs_valid (1'b0),
    .obs_data  (96'd0),
    .pclk      (pclk),
    .presetn   (presetn),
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
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   ({CHAINS{1'b0}}),
    .scan_out  (scan_out)
  );

  // CORE RESET
  // Valid words are in flight when the reset falls, so that the clear shows at the DAC pins. The
  // transmit inputs are idle from then on. Each pin changes a quarter period after an edge, so the
  // edge counts of the reset table hold.
  initial begin
    repeat (12) @(posedge clk);
    #0.25;
    $display("INFO reset: core reset falls with dac_valid %b", dac_valid);
    rst_n = 1'b0;
    tx_valid = 1'b0;
    tx_data = 128'd0;
    repeat (3) @(posedge clk);
    repeat (CORE_LENGTH - 3) begin
      @(negedge clk);
      if (dac_valid !== 1'b0 || dac_code !== 112'd0) begin
        $display("FAIL reset: core in reset at %0t: dac_valid %b dac_code %h", $time, dac_valid, dac_code);
        failures = failures + 1;
      end
    end
    @(posedge clk);
    #0.25 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    repeat (CORE_CHECKED) begin
      @(negedge clk);
      core_checks = core_checks + 1;
      if (dac_valid !== 1'b0 || dac_code !== 112'd0) begin
        $display("FAIL reset: core %0d cycles after reset, dac_valid %b dac_code %h", core_checks, dac_valid, dac_code);
        failures = failures + 1;
      end
    end
    core_done = 1'b1;
  end

  // OBSERVATION RESET
  initial begin
    repeat (4) @(posedge obs_clk);
    #0.25 obs_rst_n = 1'b0;
    repeat (OBS_LENGTH) @(posedge obs_clk);
    #0.25 obs_rst_n = 1'b1;
    obs_done = 1'b1;
  end

  // APB RESET
  initial begin
    repeat (4) @(posedge pclk);
    #1.0 presetn = 1'b0;
    repeat (3) @(posedge pclk);
    repeat (APB_LENGTH - 3) begin
      @(negedge pclk);
      if (pready !== 1'b0) begin
        $display("FAIL reset: APB in reset at %0t: pready %b", $time, pready);
        failures = failures + 1;
      end
    end
    @(posedge pclk);
    #1.0 presetn = 1'b1;
    repeat (4) @(posedge pclk);
    repeat (APB_CHECKED) begin
      @(negedge pclk);
      apb_checks = apb_checks + 1;
      if (^{pready, pslverr, irq, prdata} === 1'bx) begin
        $display("FAIL reset: APB %0d cycles after reset, pready %b pslverr %b irq %b prdata %h",
                 apb_checks, pready, pslverr, irq, prdata);
        failures = failures + 1;
      end
    end
    apb_done = 1'b1;
  end

  // VERDICT
  initial begin
    wait (core_done && apb_done && obs_done);
    if (failures == 0 && core_checks == CORE_CHECKED && apb_checks == APB_CHECKED) begin
      $display("PASS reset: dac_valid and dac_code[111:0] low and known for %0d clk cycles, pready, pslverr, irq and prdata[31:0] known for %0d pclk cycles after reset",
               core_checks, apb_checks);
    end else begin
      $display("FAIL reset: %0d failures, %0d clk and %0d pclk cycles checked", failures, core_checks, apb_checks);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $display("FAIL reset: watchdog at %0t", $time);
    $finish;
  end

endmodule
