module tb_stream (
  input  wire         clk,
  input  wire         rst_n,
  output reg          tx_valid,
  output reg  [127:0] tx_data,
  input  wire         dac_valid,
  input  wire [111:0] dac_code
);

  localparam integer TAPS        = 3;
  localparam integer TAP_COUNT   = 4 * TAPS;
  localparam integer FIRST_WORD  = 7;       // first accepted word after the core reset
  localparam integer LATENCY     = 7;
  localparam integer RING        = 32768;   // words kept for checks that wait for a swap word
  localparam integer MAX_BANKS   = 64;
  localparam integer FILE_WORDS  = 4096;
  localparam integer NO_HOLD     = 32'h7FFF_FFFF;

  // SOURCES
  localparam integer SOURCE_RANDOM = 0;
  localparam integer SOURCE_TONE   = 1;
  localparam integer SOURCE_FILE   = 2;
  localparam integer SOURCE_QUIET  = 3;

  integer      source;
  reg  [31:0]  seed;
  integer      amplitude;
  integer      gap_period;
  integer      gap_length;
  integer      burst_start;
  integer      burst_end;
  reg  [15:0]  tone [0:511];
  reg  [128:0] file_words [0:FILE_WORDS-1];
  reg  [112:0] file_codes [0:FILE_WORDS-1];
  integer      file_length;
  reg          file_check;

  // WORD COUNT
  // The bench follows the core reset from the pin: an edge clears the domain from the third edge
  // with rst_n low up to the fourth edge with rst_n high.
  integer  low_run;
  integer  high_run;
  integer  last_low_run;
  reg      cleared;          // the last edge cleared the core domain
  reg      started;          // a core reset has been applied since time zero
  integer  wc;               // word count of the current cycle
  longint  tick;             // clk cycles since time zero, never reset
  longint  base;             // tick - wc since the last core reset
  integer  resets;

  // SCOREBOARD
  reg  [127:0] in_ring   [0:RING-1];
  reg          in_valid  [0:RING-1];
  reg  [111:0] out_ring  [0:RING-1];
  reg          out_valid [0:RING-1];
  reg  signed [7:0] bank_taps [0:MAX_BANKS-1][0:TAP_COUNT-1];
  integer      bank_from [0:MAX_BANKS-1];
  integer      bank_count;
  integer      next_check;
  integer      hold_from;
  integer      errors;
  integer      checked;
  integer      file_checked;
  integer      valid_words;
  integer      zero_checks;
  reg          tx_valid_q [0:LATENCY-1];

  // LATENCY MEASURE
  integer  first_tx_tick;
  integer  first_dac_tick;
  integer  latency;

  integer  i;

  initial begin
    source       = SOURCE_QUIET;
    seed         = 32'd1;
    amplitude    = 256;
    gap_period   = 0;
    gap_length   = 0;
    burst_start  = 0;
    burst_end    = 0;
    file_length  = 0;
    file_check   = 1'b0;
    low_run      = 0;
    high_run     = 0;
    last_low_run = 0;
    cleared      = 1'b1;
    started      = 1'b0;
    wc           = 0;
    tick         = 0;
    base         = 0;
    resets       = 0;
    bank_count   = 1;
    bank_from[0] = 0;
    next_check   = 0;
    hold_from    = NO_HOLD;
    errors       = 0;
    checked      = 0;
    file_checked = 0;
    valid_words  = 0;
    zero_checks  = 0;
    first_tx_tick  = -1;
    first_dac_tick = -1;
    latency        = -1;
    tx_valid     = 1'b0;
    tx_data      = 128'd0;
    for (i = 0; i < TAP_COUNT; i = i + 1) begin
      bank_taps[0][i] = 8'sd0;
    end
    for (i = 0; i < 512; i = i + 1) begin
      tone[i] = 16'd0;
    end
    for (i = 0; i < FILE_WORDS; i = i + 1) begin
      file_words[i] = 129'd0;
      file_codes[i] = 113'd0;
    end
    clear_rings();
  end

  // STIMULUS
  function automatic [31:0] mix32(input [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic [15:0] random_sample(input [31:0] n);
    reg signed [15:0] raw;
    reg signed [31:0] scaled;
    raw    = mix32(seed ^ mix32(n)) >> 16;
    scaled = (raw * amplitude) >>> 8;
    return scaled[15:0];
  endfunction

  function automatic bit word_valid(input integer w);
    if (source == SOURCE_FILE) begin
      return (w < file_length) ? file_words[w][128] : 1'b0;
    end
    if (w < FIRST_WORD) begin
      return 1'b0;
    end
    if (gap_period > 0 && (w % gap_period) < gap_length) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic [127:0] word_data(input integer w);
    reg [127:0] data;
    integer lane;
    data = 128'd0;
    if (source == SOURCE_FILE) begin
      return (w < file_length) ? file_words[w][127:0] : 128'd0;
    end
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (source == SOURCE_TONE || (w >= burst_start && w < burst_end)) begin
        data[16*lane +: 16] = tone[(8 * w + lane) % 512];
      end else if (source == SOURCE_RANDOM) begin
        data[16*lane +: 16] = random_sample(8 * w + lane);
      end
    end
    return data;
  endfunction

  // REFERENCE FILTER
  function automatic integer bank_of(input integer w);
    integer b;
    bank_of = 0;
    for (b = 0; b < bank_count; b = b + 1) begin
      if (bank_from[b] <= w) begin
        bank_of = b;
      end
    end
  endfunction

  // Eight codes of a word from its own and its neighbours' input samples, words w-1 to w+1 in
  // bits 127..0 to 383..256
  function automatic [111:0] filter_word(input integer bank, input [383:0] inputs);
    reg [111:0] word;
    integer lane;
    integer tap;
    integer phase;
    reg signed [31:0] total;
    reg signed [31:0] rounded;
    word = 112'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      phase = lane % 4;
      total = 1024 * $signed(inputs[16*(lane + 8) +: 16]);
      for (tap = 0; tap < TAPS; tap = tap + 1) begin
        total = total + bank_taps[bank][phase * TAPS + tap]
                        * $signed(inputs[16*(lane + 8 + tap - (TAPS - 1) / 2) +: 16]);
      end
      rounded = (total + 2048) >>> 12;
      if (rounded > 8191) begin
        rounded = 8191;
      end
      if (rounded < -8192) begin
        rounded = -8192;
      end
      word[14*lane +: 14] = rounded[13:0];
    end
    return word;
  endfunction

  function automatic [127:0] sent_input(input integer w);
    if (w < 0 || !in_valid[w % RING]) begin
      return 128'd0;
    end
    return in_ring[w % RING];
  endfunction

  function automatic [111:0] expected_word(input integer w);
    return filter_word(bank_of(w), {sent_input(w + 1), sent_input(w), sent_input(w - 1)});
  endfunction

  // PLANNED CODES
  // The DAC word that the stimulus and the known banks give for any word count, also for words
  // not yet sent. A word with tx_valid low leaves as zeros.
  function automatic [127:0] planned_input(input integer w);
    if (w < 0 || !word_valid(w)) begin
      return 128'd0;
    end
    return word_data(w);
  endfunction

  function automatic [111:0] planned_word(input integer w);
    if (w < 0 || !word_valid(w)) begin
      return 112'd0;
    end
    return filter_word(bank_of(w), {planned_input(w + 1), planned_input(w), planned_input(w - 1)});
  endfunction

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("BENCH FAIL: %0.1f ns, word %0d: %s", $realtime, wc, what);
    end
  endtask

  task automatic check_word(input integer w);
    reg [111:0] want;
    reg         want_valid;
    want_valid = in_valid[w % RING];
    want       = want_valid ? expected_word(w) : 112'd0;
    if (out_valid[w % RING] !== want_valid || out_ring[w % RING] !== want) begin
      fail($sformatf("DAC word %0d is %b/%h, expected %b/%h", w, out_valid[w % RING],
                     out_ring[w % RING], want_valid, want));
    end
    if (file_check && w < file_length) begin
      if ({out_valid[w % RING], out_ring[w % RING]} !== file_codes[w]) begin
        fail($sformatf("DAC word %0d is %b/%h, the model gives %h", w, out_valid[w % RING],
                       out_ring[w % RING], file_codes[w]));
      end
      file_checked = file_checked + 1;
    end
    checked = checked + 1;
  endtask

  task automatic catch_up(input integer upto);
    while (next_check <= upto && next_check < hold_from) begin
      check_word(next_check);
      next_check = next_check + 1;
    end
  endtask

  task automatic clear_rings();
    integer k;
    for (k = 0; k < RING; k = k + 1) begin
      in_ring[k]   = 128'd0;
      in_valid[k]  = 1'b0;
      out_ring[k]  = 112'd0;
      out_valid[k] = 1'b0;
    end
  endtask

  // Words from w on wait until the bank that they use is known.
  task automatic hold(input integer w);
    if (w < hold_from) begin
      hold_from = w;
    end
  endtask

  task automatic add_bank(input integer from, input reg [8*TAP_COUNT-1:0] taps);
    integer k;
    if (bank_count == MAX_BANKS) begin
      fail("too many tap banks");
      return;
    end
    bank_from[bank_count] = from;
    for (k = 0; k < TAP_COUNT; k = k + 1) begin
      bank_taps[bank_count][k] = taps[8*k +: 8];
    end
    bank_count = bank_count + 1;
  endtask

  task automatic release_hold();
    hold_from = NO_HOLD;
    catch_up(wc - 1);
  endtask

  // CORE CYCLE
  always @(posedge clk) begin
    reg clearing;
    reg next_clearing;
    reg [6:0] carry;

    // Classify this edge
    if (!rst_n) begin
      low_run  = low_run + 1;
      high_run = 0;
    end else begin
      if (high_run == 0) begin
        last_low_run = low_run;
      end
      high_run = high_run + 1;
      low_run  = 0;
    end
    clearing = (!rst_n && low_run >= 3) || (rst_n && high_run <= 4 && last_low_run >= 3);

    // Outputs of the cycle that ends here
    if (!started) begin
    end else if (cleared) begin
      if (dac_valid !== 1'b0 || dac_code !== 112'd0) begin
        fail($sformatf("DAC not cleared in reset: valid %b code %h", dac_valid, dac_code));
      end
      zero_checks = zero_checks + 1;
    end else begin
      out_ring[wc % RING]  = dac_code;
      out_valid[wc % RING] = dac_valid;
      if (dac_valid !== tx_valid_q[LATENCY-1]) begin
        fail("dac_valid is not tx_valid delayed by 7 cycles");
      end
      if (dac_valid === 1'b1) begin
        valid_words = valid_words + 1;
        if (first_dac_tick < 0 && first_tx_tick >= 0) begin
          first_dac_tick = tick;
          latency = first_dac_tick - first_tx_tick;
        end
      end
      catch_up(wc);
    end

    // The next cycle
    tick = tick + 1;
    if (clearing) begin
      if (!cleared) begin
        resets = resets + 1;
        clear_rings();
        bank_count = 1;
        hold_from  = NO_HOLD;
      end
      wc         = 0;
      next_check = 0;
      for (i = 0; i < LATENCY; i = i + 1) begin
        tx_valid_q[i] = 1'b0;
      end
    end else begin
      wc = wc + 1;
      for (i = LATENCY - 1; i > 0; i = i - 1) begin
        tx_valid_q[i] = tx_valid_q[i-1];
      end
      tx_valid_q[0] = tx_valid;
    end
    cleared = clearing;
    base    = tick - wc;
    started = started | clearing;

    // Drive the word that the next edge loads. Words loaded by a clearing edge are junk and must
    // be ignored.
    next_clearing = rst_n ? (high_run + 1 <= 4 && last_low_run >= 3) : (low_run >= 2);
    if (next_clearing || !started) begin
      tx_valid <= mix32(tick[31:0]) >> 31;
      tx_data  <= {4{mix32(tick[31:0] ^ 32'h5A5A_0000)}};
    end else begin
      in_ring[(wc + LATENCY) % RING]  = word_data(wc + LATENCY);
      in_valid[(wc + LATENCY) % RING] = word_valid(wc + LATENCY);
      tx_valid <= in_valid[(wc + LATENCY) % RING];
      tx_data  <= in_ring[(wc + LATENCY) % RING];
      if (first_tx_tick < 0 && in_valid[(wc + LATENCY) % RING]) begin
        first_tx_tick = tick;
      end
    end
  end

endmodule
