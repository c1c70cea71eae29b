// Per-bin least-squares inverse of the DAC polyphase response, written to the solution memory.
module bin_solver #(
  parameter TAPS = 3
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        start,
  output reg         busy,
  output reg         done,
  input  wire [31:0] excite_threshold,
  output reg  [6:0]  flagged_count,
  output reg  [6:0]  valid_count,
  output wire        rd_en,
  output wire [5:0]  rd_bin,
  output wire [4:0]  rd_entry,
  input  wire        rd_valid,
  input  wire [63:0] rd_data,
  input  wire        sol_re,
  input  wire [7:0]  sol_raddr,
  output wire [63:0] sol_rdata
);

  localparam WORD_BITS = 64 / (2 * TAPS);
  localparam LENGTH    = 8'd136 + 8'd16 * TAPS;
  localparam FIRST_BIN = 6'd2;

  // instruction fields
  localparam PART     = 31;  // 0 head of the period's bin, 1 tail of the bin before
  localparam KIND     = 29;  // two bits: 0 multiply-accumulate, 1 reciprocal, 2 output
  localparam DEST     = 23;
  localparam A_SOURCE = 17;
  localparam B_SOURCE = 12;
  localparam C_MODE   = 10;
  localparam C_SOURCE = 4;
  localparam CONJ_A   = 3;
  localparam CONJ_B   = 2;
  localparam SUBTRACT = 1;
  localparam REMAP    = 0;

  localparam [4:0] B_RECIP   = 5'd18;
  localparam [4:0] B_ONE     = 5'd26;
  localparam [4:0] B_QUARTER = 5'd27;

  // CONTROL
  wire        loader_flag;
  wire [15:0] loader_order;
  wire [1:0]  loader_flagged;
  wire        a_take;
  wire        x_take;
  wire        loader_write;
  wire [5:0]  loader_addr;
  wire [19:0] loader_re;
  wire [19:0] loader_im;

  reg         running;
  reg [6:0]   period;      // head bin of the period, 2 to 64; the tail bin is one less
  reg [7:0]   pc;
  reg         at_end;      // pc has reached the end of the table
  reg [31:0]  instr;
  reg [7:0]   tail_order;
  reg         tail_flagged;
  reg         head_floored;  // a pivot of the head's bin fell to the floor
  reg         tail_floored;
  reg         a_release;
  reg         a_empty;
  reg [1:0]   x_empty;

  reg [63:0]  ready_file;
  reg [7:0]   ready_recip;
  reg [3:0]   divider_wait;
  reg [63:0]  valid;

  wire [5:0]  head_bin    = period[5:0];
  wire [5:0]  tail_bin    = period[5:0] - 6'd1;
  wire        head_active = ~period[6];
  wire        tail_active = (period != {1'b0, FIRST_BIN});

  // The table is read two ahead, so that only a registered word is placed in the issue cycle.
  reg  [31:0] upcoming;     // table word at pc + 1
  wire [31:0] ahead;
  wire [31:0] first;
  wire [31:0] second;

  solver_program #(
    .TAPS (TAPS)
  ) u_program (
    .address     (pc + 8'd2),
    .instruction (ahead)
  );

  solver_program #(
    .TAPS (TAPS)
  ) u_program_first (
    .address     (8'd0),
    .instruction (first)
  );

  solver_program #(
    .TAPS (TAPS)
  ) u_program_second (
    .address     (8'd1),
    .instruction (second)
  );

  // The program names the X bank as registers 10 to 25. Odd bins use the second bank (48 to 63),
  // and the tail names C[p][q] by its logical column, which the pivot order places. An output
  // carries the bin of its tail in the destination field.
  function [5:0] banked;
    input [5:0] address;
    input       bank;
    begin
      banked = ((address >= 6'd10) & (address < 6'd26) & bank) ? address + 6'd38 : address;
    end
  endfunction

  function [31:0] placed;
    input [31:0] word;
    input [6:0]  period_bin;
    input [7:0]  order;
    reg          bank;
    reg   [3:0]  offset;
    reg   [5:0]  a_source;
    begin
      placed = word;
      bank = period_bin[0] ^ word[PART];
      a_source = word[A_SOURCE +: 6];
      if (word[REMAP]) begin
        offset = a_source[3:0] - 4'd10;
        a_source = {2'b00, offset[3:2], order[2*offset[1:0] +: 2]} + 6'd10;
      end
      placed[A_SOURCE +: 6] = banked(a_source, bank);
      placed[DEST +: 6]     = (word[KIND +: 2] == 2'd2) ? period_bin[5:0] - 6'd1 : banked(word[DEST +: 6], bank);
      placed[C_SOURCE +: 6] = banked(word[C_SOURCE +: 6], bank);
    end
  endfunction

  // ISSUE CHECK
  function operands_ready;
    input [31:0] word;
    input [63:0] file;
    input [7:0]  recips;
    input        divider_free;
    reg   [4:0]  b_source;
    reg          b_ok;
    reg          c_ok;
    reg          dest_ok;
    begin
      b_source = word[B_SOURCE +: 5];
      if (b_source < B_RECIP) begin
        b_ok = file[6'd26 + {1'b0, b_source}];
      end else if (b_source < B_ONE) begin
        b_ok = recips[b_source - B_RECIP];
      end else begin
        b_ok = 1'b1;
      end
      c_ok = (word[C_MODE +: 2] != 2'd0) | file[word[C_SOURCE +: 6]];
      if (word[KIND +: 2] == 2'd1) begin
        dest_ok = recips[word[DEST +: 3]] & divider_free;
      end else if (word[KIND +: 2] == 2'd2) begin
        dest_ok = 1'b1;
      end else begin
        dest_ok = file[word[DEST +: 6]];
      end
      operands_ready = file[word[A_SOURCE +: 6]] & b_ok & c_ok & dest_ok;
    end
  endfunction

  wire divider_free = (divider_wait == 4'd0);
  wire pending      = running & ~at_end;
  wire part_active  = instr[PART] ? tail_active : head_active;
  wire skip         = pending & ~part_active;
  wire issue        = pending & part_active & operands_ready(instr, ready_file, ready_recip, divider_free);
  wire boundary     = running & at_end;
  wire last_period  = period[6];
  wire [6:0] next_period = period + 7'd1;
  wire [7:0] next_order  = loader_order[8*head_bin[0] +: 8];

  // CMAC RESULTS
  wire               cmac_ready_valid;
  wire [5:0]         cmac_ready_dest;
  wire               product_valid;
  wire [2:0]         product_dest;
  wire               product_quarter;
  wire signed [40:0] product;
  wire               result_valid;
  wire               result_emit;
  wire [5:0]         result_dest;
  wire signed [19:0] result_re;
  wire signed [19:0] result_im;
  wire               recip_done;
  wire [2:0]         recip_dest;
  wire               recip_floored;
  wire [17:0]        recip_quotient;
  wire [4:0]         recip_shift;

  reg  mem_write;
  wire last_word;

  // SEQUENCER
  // A period ends once its last operation has issued. The bin that leaves the tail hands its X bank
  // back, and the head's bin enters the tail with its pivot order and rotation constants.
  always @(posedge clk) begin
    if (rst) begin
      busy    <= 1'b0;
      done    <= 1'b0;
      running <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start & ~busy) begin
        busy    <= 1'b1;
        running <= 1'b1;
      end
      if (boundary & last_period) begin
        running <= 1'b0;
      end
      if (last_word) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (start & ~busy) begin
      period   <= {1'b0, FIRST_BIN};
      pc       <= 8'd0;
      at_end   <= 1'b0;
      instr    <= placed(first, {1'b0, FIRST_BIN}, 8'd0);
      upcoming <= second;
    end else if (boundary) begin
      period       <= next_period;
      pc           <= 8'd0;
      at_end       <= 1'b0;
      instr        <= placed(first, next_period, next_order);
      upcoming     <= second;
      tail_order   <= next_order;
      tail_flagged <= loader_flagged[head_bin[0]];
      tail_floored <= head_floored;
    end else if (issue | skip) begin
      pc       <= pc + 8'd1;
      at_end   <= (pc == LENGTH - 8'd1);
      instr    <= placed(upcoming, period, tail_order);
      upcoming <= ahead;
    end
  end

  // SCOREBOARD
  // The A bank goes back to the loader once the last pivot is taken and no write to it is in flight.
  // The X bank of the tail goes back at the end of its period, since no operation writes it there.
  wire a_free = a_release & (&ready_file[9:0]);
  wire x_free = boundary & tail_active;

  always @(posedge clk) begin
    if (rst) begin
      ready_file   <= {64{1'b1}};
      ready_recip  <= 8'hff;
      divider_wait <= 4'd0;
      a_release    <= 1'b0;
      a_empty      <= 1'b0;
      x_empty      <= 2'b00;
    end else begin
      if (start & ~busy) begin
        ready_file[25:0]  <= 26'd0;
        ready_file[63:48] <= 16'd0;
        a_empty           <= 1'b1;
        x_empty           <= 2'b11;
      end
      if (divider_wait != 4'd0) begin
        divider_wait <= divider_wait - 4'd1;
      end
      if (issue) begin
        if (instr[KIND +: 2] == 2'd1) begin
          ready_recip[instr[DEST +: 3]] <= 1'b0;
          divider_wait                  <= 4'd10;
        end else if (instr[KIND +: 2] == 2'd0) begin
          ready_file[instr[DEST +: 6]]  <= 1'b0;
        end
      end
      if (cmac_ready_valid) begin
        ready_file[cmac_ready_dest] <= 1'b1;
      end
      if (loader_write) begin
        ready_file[loader_addr] <= 1'b1;
      end
      if (recip_done) begin
        ready_recip[recip_dest] <= 1'b1;
      end

      if (issue & ~instr[PART] & (instr[KIND +: 2] == 2'd1) & (instr[DEST +: 3] == 3'd3)) begin
        a_release <= 1'b1;
      end
      if (a_free) begin
        a_release       <= 1'b0;
        a_empty         <= 1'b1;
        ready_file[9:0] <= 10'd0;
      end
      if (a_take) begin
        a_empty <= 1'b0;
      end

      if (x_free) begin
        x_empty[tail_bin[0]] <= 1'b1;
        if (tail_bin[0]) begin
          ready_file[63:48] <= 16'd0;
        end else begin
          ready_file[25:10] <= 16'd0;
        end
      end
      if (x_take) begin
        x_empty[rd_bin[0]] <= 1'b0;
      end
    end
  end

  // BIN CONSTANTS
  // The rotation constants of the bin that enters the tail are written at the period boundary.
  // They are registered ahead, since the head bin is steady through the period.
  wire [71:0] constants;
  reg  [71:0] bin_constants;

  solver_twiddle u_twiddle (
    .bin       (head_bin),
    .constants (constants)
  );

  always @(posedge clk) begin
    bin_constants <= constants;
  end

  // REGISTER FILE
  // Pivot entries are real and hold no imaginary part, whatever the updates compute for it.
  function diagonal;
    input integer index;
    begin
      diagonal = (index == 0) | (index == 4) | (index == 7) | (index == 9);
    end
  endfunction

  reg signed [19:0] file_re [0:63];
  reg signed [19:0] file_im [0:63];
  integer           entry;

  always @(posedge clk) begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      if (boundary & (entry == 32)) begin
        file_re[entry] <= {{2{bin_constants[17]}}, bin_constants[17:0]};
        file_im[entry] <= {{2{bin_constants[35]}}, bin_constants[35:18]};
      end else if (boundary & (entry == 36)) begin
        file_re[entry] <= {{2{bin_constants[53]}}, bin_constants[53:36]};
        file_im[entry] <= {{2{bin_constants[71]}}, bin_constants[71:54]};
      end else if (result_valid & ~result_emit & (result_dest == entry)) begin
        file_re[entry] <= result_re;
        file_im[entry] <= diagonal(entry) ? 20'sd0 : result_im;
      end else if (loader_write & (loader_addr == entry)) begin
        file_re[entry] <= loader_re;
        file_im[entry] <= loader_im;
      end
    end
  end

  // RECIPROCAL BANK
  reg [17:0] recip_value [0:7];
  reg [4:0]  recip_amount [0:7];

  always @(posedge clk) begin
    if (recip_done) begin
      recip_value[recip_dest]  <= recip_quotient;
      recip_amount[recip_dest] <= recip_shift;
    end
  end

  // OPERAND READ
  reg        read_valid;
  reg [31:0] read_instr;

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
    read_instr <= instr;
  end

  wire [4:0] read_b = read_instr[B_SOURCE +: 5];
  wire [5:0] read_a = read_instr[A_SOURCE +: 6];
  reg  signed [19:0] b_re;
  reg  signed [19:0] b_im;
  reg  [4:0]         b_shift;

  always @* begin
    b_re    = 20'sd0;
    b_im    = 20'sd0;
    b_shift = 5'd16;
    if (read_b < B_RECIP) begin
      b_re = file_re[6'd26 + {1'b0, read_b}];
      b_im = file_im[6'd26 + {1'b0, read_b}];
    end else if (read_b < B_ONE) begin
      b_re    = {2'b00, recip_value[read_b - B_RECIP]};
      b_shift = recip_amount[read_b - B_RECIP];
    end else if (read_b == B_ONE) begin
      b_re = 20'sd65536;
    end else if (read_b == B_QUARTER) begin
      b_re = 20'sd16384;
    end else begin
      b_im = 20'sd65536;
    end
  end

  wire [5:0] c_addr;

  solver_cmac u_cmac (
    .clk             (clk),
    .rst             (rst),
    .valid           (read_valid),
    .recip           (read_instr[KIND +: 2] == 2'd1),
    .emit            (read_instr[KIND +: 2] == 2'd2),
    .dest            (read_instr[DEST +: 6]),
    .a_re            (file_re[read_a]),
    .a_im            (file_im[read_a]),
    .b_re            (b_re),
    .b_im            (b_im),
    .conj_a          (read_instr[CONJ_A]),
    .conj_b          (read_instr[CONJ_B]),
    .subtract        (read_instr[SUBTRACT]),
    .shift           (b_shift),
    .c_mode          (read_instr[C_MODE +: 2]),
    .c_source        (read_instr[C_SOURCE +: 6]),
    .c_addr          (c_addr),
    .c_re            (file_re[c_addr]),
    .c_im            (file_im[c_addr]),
    .ready_valid     (cmac_ready_valid),
    .ready_dest      (cmac_ready_dest),
    .product_valid   (product_valid),
    .product_dest    (product_dest),
    .product_quarter (product_quarter),
    .product         (product),
    .result_valid    (result_valid),
    .result_emit     (result_emit),
    .result_dest     (result_dest),
    .result_re       (result_re),
    .result_im       (result_im)
  );

  solver_reciprocal u_reciprocal (
    .clk          (clk),
    .rst          (rst),
    .start        (product_valid),
    .dest         (product_dest),
    .quarter      (product_quarter),
    .product      (product),
    .done         (recip_done),
    .done_dest    (recip_dest),
    .done_floored (recip_floored),
    .quotient     (recip_quotient),
    .shift        (recip_shift)
  );

  solver_loader u_loader (
    .clk         (clk),
    .rst         (rst),
    .start       (start & ~busy),
    .threshold   (excite_threshold),
    .a_empty     (a_empty),
    .x_empty     (x_empty),
    .a_take      (a_take),
    .x_take      (x_take),
    .rd_en       (rd_en),
    .rd_bin      (rd_bin),
    .rd_entry    (rd_entry),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .write_en    (loader_write),
    .write_addr  (loader_addr),
    .write_re    (loader_re),
    .write_im    (loader_im),
    .flag        (loader_flag),
    .tag_order   (loader_order),
    .tag_flagged (loader_flagged)
  );

  // FLAGGED BINS
  // A pivot at the floor means the entries are not positive definite, so the bin is flagged once it
  // leaves the tail. Every head pivot has returned before the last operation of its period issues.
  wire floor_flag = x_free & ~tail_flagged & tail_floored;

  always @(posedge clk) begin
    if (start & ~busy | boundary) begin
      head_floored <= 1'b0;
    end else if (recip_done & recip_floored & ~recip_dest[2]) begin
      head_floored <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst | (start & ~busy)) begin
      flagged_count <= 7'd0;
    end else if (loader_flag | floor_flag) begin
      flagged_count <= flagged_count + {6'd0, loader_flag} + {6'd0, floor_flag};
    end
  end

  // SOLUTION WORDS
  function signed [WORD_BITS-1:0] quantise;
    input signed [19:0] value;
    reg signed   [20:0] rounded;
    begin
      if (WORD_BITS >= 15) begin
        rounded = $signed({value, 1'b0}) >>> (16 - WORD_BITS);
      end else begin
        rounded = ($signed({value[19], value}) + (21'sd1 <<< (14 - WORD_BITS))) >>> (15 - WORD_BITS);
      end
      if (rounded > (2 ** (WORD_BITS - 1)) - 1) begin
        quantise = (2 ** (WORD_BITS - 1)) - 1;
      end else if (rounded < -(2 ** (WORD_BITS - 1))) begin
        quantise = -(2 ** (WORD_BITS - 1));
      end else begin
        quantise = rounded[WORD_BITS-1:0];
      end
    end
  endfunction

  reg               emit_valid;
  reg [5:0]         emit_bin;
  reg signed [19:0] emit_re;
  reg signed [19:0] emit_im;
  reg [1:0]         pack_phase;
  reg [1:0]         pack_index;
  reg [63:0]        pack_word;
  reg [7:0]         mem_addr;
  reg [63:0]        mem_data;

  always @(posedge clk) begin
    if (rst) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= result_valid & result_emit;
    end
    emit_bin <= result_dest;
    emit_re  <= result_re;
    emit_im  <= result_im;
  end

  // Flagged bins are written too; their valid bit keeps them out of the refit.
  wire        pack_last = emit_valid & (pack_index == TAPS - 1);
  wire [63:0] word_next = pack_word | ({{(64 - 2 * WORD_BITS){1'b0}}, quantise(emit_im), quantise(emit_re)} << (2 * WORD_BITS * pack_index));

  assign last_word = mem_write & (mem_addr == 8'hff);

  always @(posedge clk) begin
    if (rst) begin
      mem_write <= 1'b0;
    end else begin
      mem_write <= pack_last;
    end
    if (start & ~busy) begin
      pack_phase <= 2'd0;
      pack_index <= 2'd0;
      pack_word  <= 64'd0;
    end else if (emit_valid) begin
      pack_index <= pack_last ? 2'd0 : pack_index + 2'd1;
      pack_phase <= pack_last ? pack_phase + 2'd1 : pack_phase;
      pack_word  <= pack_last ? 64'd0 : word_next;
    end
    mem_addr <= {emit_bin, pack_phase};
    mem_data <= word_next;
  end

  // VALID BITS
  always @(posedge clk) begin
    if (rst | (start & ~busy)) begin
      valid       <= 64'd0;
      valid_count <= 7'd0;
    end else if (x_free & ~tail_flagged & ~tail_floored) begin
      valid[tail_bin] <= 1'b1;
      valid_count     <= valid_count + 7'd1;
    end
  end

  // SOLUTION MEMORY
  // A bin that is not valid reads as zero. The gate follows the wrapper's read data register.
  wire [63:0] memory_rdata;
  reg  [1:0]  read_pending;
  reg  [1:0]  read_valid_bin;
  reg         read_gate;

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], sol_re & ~mem_write};
    end
    read_valid_bin <= {read_valid_bin[0], valid[sol_raddr[7:2]]};
    if (rst) begin
      read_gate <= 1'b0;
    end else if (read_pending[1]) begin
      read_gate <= read_valid_bin[1];
    end
  end

  assign sol_rdata = read_gate ? memory_rdata : 64'd0;

  sram_256x64 u_memory (
    .clk   (clk),
    .ce    (mem_write | sol_re),
    .we    (mem_write),
    .addr  (mem_write ? mem_addr : sol_raddr),
    .wdata (mem_data),
    .rdata (memory_rdata)
  );

endmodule
