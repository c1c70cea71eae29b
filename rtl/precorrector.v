// Interleaved-DAC mismatch precorrector with frequency-domain adaptation.
module precorrector #(
  parameter TAPS        = 3,
  parameter SCAN_CHAINS = 30
) (
  // CORE
  input  wire                   clk,
  input  wire                   rst_n,

  // TRANSMIT
  input  wire                   tx_valid,
  input  wire [127:0]           tx_data,

  // DAC
  output wire                   dac_valid,
  output wire [111:0]           dac_code,

  // LOOPBACK
  input  wire                   obs_clk,
  input  wire                   obs_rst_n,
  input  wire                   obs_valid,
  input  wire [95:0]            obs_data,

  // APB4
  input  wire                   pclk,
  input  wire                   presetn,
  input  wire                   psel,
  input  wire                   penable,
  input  wire                   pwrite,
  input  wire [11:0]            paddr,
  input  wire [31:0]            pwdata,
  input  wire [3:0]             pstrb,
  input  wire [2:0]             pprot,
  output wire [31:0]            prdata,
  output wire                   pready,
  output wire                   pslverr,

  // INTERRUPT
  output wire                   irq,

  // TEST
  input  wire                   test_mode,
  input  wire                   scan_en,
  input  wire [SCAN_CHAINS-1:0] scan_in,
  output wire [SCAN_CHAINS-1:0] scan_out
);

  localparam TAP_BITS  = 4 * TAPS * 8;
  localparam TAP_INDEX = $clog2(4 * TAPS);

  // RESETS
  wire core_rst;
  wire obs_rst;
  wire apb_rst;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync u_obs_reset (
    .clk       (obs_clk),
    .arst_n    (obs_rst_n),
    .test_mode (test_mode),
    .rst       (obs_rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // Scan chains are stitched in layout
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // INTERCONNECT
  wire [127:0]          sent_word;
  wire [31:0]           word_count;

  wire                  refit_tap_we;
  wire [TAP_INDEX-1:0]  refit_tap_index;
  wire [7:0]            refit_tap_wdata;
  wire                  manual_tap_we;
  wire [TAP_INDEX-1:0]  manual_tap_index;
  wire [7:0]            manual_tap_wdata;
  wire                  swap_req;
  wire                  swap_pending;
  wire [31:0]           swap_word;
  wire [TAP_BITS-1:0]   active_taps;
  wire [TAP_BITS-1:0]   shadow_taps;

  wire                  cap_start;
  wire                  cap_done;
  wire                  cap_ok;
  wire [7:0]            corr_threshold;
  wire                  rec_bank;
  wire [31:0]           rec_capture_word;
  wire [31:0]           rec_window_start;
  wire [15:0]           rec_delay;
  wire [1:0]            rec_offset;
  wire [15:0]           discard_count;
  wire [15:0]           reject_count;
  wire                  frame_start;
  wire                  frame_src;
  wire [1:0]            frame_phase;
  wire                  cap_ld_valid;
  wire [63:0]           cap_ld_data;

  wire                  ctl_fft_start;
  wire                  ctl_fft_inverse;
  wire                  ctl_fft_sel;
  wire [1:0]            ctl_fft_phase;
  wire                  ctl_fft_wrap;
  wire                  refit_fft_start;
  wire                  fft_busy;
  wire                  fft_done;
  wire                  refit_ld_valid;
  wire [63:0]           refit_ld_data;
  wire                  tw_we;
  wire [5:0]            tw_addr;
  wire [27:0]           tw_wdata;
  wire                  spec_we;
  wire                  spec_sel;
  wire [7:0]            spec_addr;
  wire [63:0]           spec_wdata;
  wire                  inv_valid;
  wire [1:0]            inv_index;
  wire [31:0]           inv_data;
  wire [5:0]            inv_exp;

  wire                  acc_start;
  wire                  acc_first;
  wire                  acc_busy;
  wire                  acc_done;
  wire                  acc_rd_en;
  wire [5:0]            acc_rd_bin;
  wire [4:0]            acc_rd_entry;
  wire                  acc_rd_valid;
  wire [63:0]           acc_rd_data;

  wire                  sv_start;
  wire                  sv_busy;
  wire                  sv_done;
  wire [31:0]           excite_threshold;
  wire [6:0]            flagged_count;
  wire [6:0]            valid_count;
  wire                  sol_re;
  wire [7:0]            sol_raddr;
  wire [63:0]           sol_rdata;

  wire                  rf_start;
  wire                  rf_busy;
  wire                  rf_done;
  wire                  rf_saturated;

  wire                  reg_req;
  wire                  reg_write;
  wire [11:0]           reg_addr;
  wire [31:0]           reg_wdata;
  wire [3:0]            reg_strb;
  wire                  reg_ack;
  wire [31:0]           reg_rdata;
  wire                  reg_err;
  wire                  evt_done;
  wire                  evt_fail;

  // CORRECTION FILTER
  correction_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en     (scan_en),
    .tx_valid     (tx_valid),
    .tx_data      (tx_data),
    .dac_valid    (dac_valid),
    .dac_code     (dac_code),
    .sent_word    (sent_word),
    .word_count   (word_count),
    .tap_we       (refit_tap_we | manual_tap_we),
    .tap_index    (refit_tap_index | manual_tap_index),
    .tap_wdata    (refit_tap_wdata | manual_tap_wdata),
    .swap_req     (swap_req),
    .swap_pending (swap_pending),
    .swap_word    (swap_word),
    .active_taps  (active_taps),
    .shadow_taps  (shadow_taps)
  );

  // CAPTURE AND ALIGNMENT
  capture_align u_capture (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en     (scan_en),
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
    .ld_valid         (cap_ld_valid),
    .ld_data          (cap_ld_data)
  );

  // FFT ENGINE
  // The sequencer and the refit never drive the engine at the same time, so their commands are merged.
  fft_engine u_fft (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en     (scan_en),
    .start      (ctl_fft_start | refit_fft_start),
    .inverse    (ctl_fft_inverse | refit_fft_start),
    .sel        (ctl_fft_sel),
    .phase      (ctl_fft_phase),
    .wrap       (ctl_fft_wrap),
    .busy       (fft_busy),
    .done       (fft_done),
    .ld_valid   (cap_ld_valid | refit_ld_valid),
    .ld_data    (cap_ld_data | refit_ld_data),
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

  // CROSS-SPECTRAL ACCUMULATOR
  spectral_accumulator u_accumulator (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en     (scan_en),
    .spec_we    (spec_we),
    .spec_sel   (spec_sel),
    .spec_addr  (spec_addr),
    .spec_wdata (spec_wdata),
    .acc_start  (acc_start),
    .acc_first  (acc_first),
    .acc_busy   (acc_busy),
    .acc_done   (acc_done),
    .rd_en      (acc_rd_en),
    .rd_bin     (acc_rd_bin),
    .rd_entry   (acc_rd_entry),
    .rd_valid   (acc_rd_valid),
    .rd_data    (acc_rd_data)
  );

  // SOLVER
  bin_solver #(
    .TAPS (TAPS)
  ) u_solver (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en     (scan_en),
    .start            (sv_start),
    .busy             (sv_busy),
    .done             (sv_done),
    .excite_threshold (excite_threshold),
    .flagged_count    (flagged_count),
    .valid_count      (valid_count),
    .rd_en            (acc_rd_en),
    .rd_bin           (acc_rd_bin),
    .rd_entry         (acc_rd_entry),
    .rd_valid         (acc_rd_valid),
    .rd_data          (acc_rd_data),
    .sol_re           (sol_re),
    .sol_raddr        (sol_raddr),
    .sol_rdata        (sol_rdata)
  );

  // REFIT
  tap_refit #(
    .TAPS (TAPS)
  ) u_refit (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en     (scan_en),
    .start     (rf_start),
    .busy      (rf_busy),
    .done      (rf_done),
    .saturated (rf_saturated),
    .sol_re    (sol_re),
    .sol_raddr (sol_raddr),
    .sol_rdata (sol_rdata),
    .valid_count (valid_count),
    .fft_start (refit_fft_start),
    .fft_done  (fft_done),
    .ld_valid  (refit_ld_valid),
    .ld_data   (refit_ld_data),
    .inv_valid (inv_valid),
    .inv_index (inv_index),
    .inv_data  (inv_data),
    .inv_exp   (inv_exp),
    .tap_we    (refit_tap_we),
    .tap_index (refit_tap_index),
    .tap_wdata (refit_tap_wdata)
  );

  // SEQUENCING AND CORE REGISTERS
  adapt_control #(
    .TAPS (TAPS)
  ) u_control (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en     (scan_en),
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
    .valid_count      (valid_count),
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

  // APB4 PORT
  apb_regs u_apb (
    .pclk      (pclk),
    .apb_rst   (apb_rst),
    .scan_en   (scan_en),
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

endmodule
