module tb_loopback (
  input  wire         obs_clk,
  input  wire [111:0] dac_code,
  input  longint      tick,        // clk cycle of the word now on the DAC pins
  output reg          obs_valid,
  output reg  [95:0]  obs_data
);

  localparam integer CODE_RING   = 1024;   // DAC words, more than the longest loop delay
  localparam integer SENT_RING   = 8192;   // observation words sent, by DAC word
  localparam integer SAMPLE_RING = 65536;  // observation samples, by stream sample
  localparam integer MAX_GAPS    = 16;

  // DAC MODEL
  reg  signed [15:0] kernel [0:3][0:2];    // sub-DAC p, offset 0 to 2, 4096 = 1.0
  integer delay;                           // loop delay in samples

  // VALID CONTROL
  reg      enable;                         // obs_valid high unless held or in a gap
  reg      hold_low;
  longint  gap_tick [0:MAX_GAPS-1];        // DAC word at which a one-word gap is sent
  integer  gap_count;

  // RECORDS
  reg  [111:0] code_ring   [0:CODE_RING-1];
  longint      code_tick   [0:CODE_RING-1];
  reg          sent_valid  [0:SENT_RING-1];
  integer      sent_delay  [0:SENT_RING-1];
  longint      sent_tick   [0:SENT_RING-1];
  reg  signed [11:0] sample_ring [0:SAMPLE_RING-1];
  longint      obs_words;
  longint      last_tick;
  integer      gaps_sent;
  integer      repeats;

  integer i;
  integer k;

  initial begin
    delay     = 0;
    enable    = 1'b0;
    hold_low  = 1'b0;
    gap_count = 0;
    obs_words = 0;
    last_tick = -1;
    gaps_sent = 0;
    repeats   = 0;
    obs_valid = 1'b0;
    obs_data  = 96'd0;
    for (i = 0; i < 4; i = i + 1) begin
      for (k = 0; k < 3; k = k + 1) begin
        kernel[i][k] = (k == 0) ? 16'sd4096 : 16'sd0;
      end
    end
    for (i = 0; i < MAX_GAPS; i = i + 1) begin
      gap_tick[i] = -1;
    end
    for (i = 0; i < CODE_RING; i = i + 1) begin
      code_ring[i] = 112'd0;
      code_tick[i] = -1;
    end
    for (i = 0; i < SENT_RING; i = i + 1) begin
      sent_valid[i] = 1'b0;
      sent_delay[i] = -1;
      sent_tick[i]  = -1;
    end
    for (i = 0; i < SAMPLE_RING; i = i + 1) begin
      sample_ring[i] = 12'sd0;
    end
  end

  task automatic set_kernel(input integer phase, input integer offset, input integer value);
    kernel[phase][offset] = value;
  endtask

  task automatic add_gap(input longint at);
    if (gap_count < MAX_GAPS) begin
      gap_tick[gap_count] = at;
      gap_count = gap_count + 1;
    end
  endtask

  function automatic signed [13:0] code_at(input longint n);
    longint w;
    w = n >>> 3;
    if (n < 0 || code_tick[w % CODE_RING] != w) begin
      return 14'sd0;
    end
    return code_ring[w % CODE_RING][14*(n % 8) +: 14];
  endfunction

  // Observed sample m from the codes of samples m, m-1 and m-2
  function automatic signed [11:0] response(input longint m, input signed [13:0] code0,
                                            input signed [13:0] code1, input signed [13:0] code2);
    longint total;
    total = kernel[m & 3][0] * code0 + kernel[(m - 1) & 3][1] * code1 + kernel[(m - 2) & 3][2] * code2;
    total = (total + 8192) >>> 14;
    if (total > 2047) begin
      total = 2047;
    end
    if (total < -2048) begin
      total = -2048;
    end
    return total[11:0];
  endfunction

  function automatic signed [11:0] observe(input longint m);
    return response(m, code_at(m), code_at(m - 1), code_at(m - 2));
  endfunction

  // OBSERVATION WORD
  // Each obs_clk edge sends the responses to the samples of the DAC word now on the pins, delayed
  // by the loop delay.
  always @(posedge obs_clk) begin
    reg [95:0]   word;
    reg          valid;
    reg          gap;
    longint      t;
    longint      first;
    reg signed [11:0] sample;
    integer lane;
    integer g;

    t = tick;
    if (t == last_tick) begin
      repeats = repeats + 1;
    end
    last_tick = t;
    code_ring[t % CODE_RING] = dac_code;
    code_tick[t % CODE_RING] = t;

    first = 8 * t - delay;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      sample = observe(first + lane);
      word[12*lane +: 12] = sample;
      if (first + lane >= 0) begin
        sample_ring[(first + lane) % SAMPLE_RING] = sample;
      end
    end

    gap = 1'b0;
    for (g = 0; g < gap_count; g = g + 1) begin
      if (gap_tick[g] == t) begin
        gap = 1'b1;
      end
    end
    if (gap) begin
      gaps_sent = gaps_sent + 1;
    end
    valid = enable & ~hold_low & ~gap;

    sent_valid[t % SENT_RING] = valid;
    sent_delay[t % SENT_RING] = delay;
    sent_tick[t % SENT_RING]  = t;
    obs_words = obs_words + 1;

    obs_valid <= valid;
    obs_data  <= word;
  end

  // Whether the 64 words from first were all sent valid with one loop delay
  function automatic bit words_valid(input longint first, input integer loop_delay);
    longint w;
    for (w = first; w < first + 64; w = w + 1) begin
      if (sent_tick[w % SENT_RING] != w || !sent_valid[w % SENT_RING]
          || sent_delay[w % SENT_RING] != loop_delay) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic signed [11:0] sample_at(input longint n);
    return sample_ring[n % SAMPLE_RING];
  endfunction

endmodule
