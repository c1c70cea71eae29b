// APB4 register port with the interrupt registers and the bridge to the core-domain registers.
module apb_regs (
  // APB DOMAIN
  input  wire        pclk,
  input  wire        apb_rst,
  input  wire        scan_en,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  input  wire [3:0]  pstrb,
  input  wire [2:0]  pprot,      // accepted and ignored
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  output reg         irq,

  // CORE DOMAIN
  input  wire        clk,
  input  wire        core_rst,
  output reg         reg_req,
  output reg         reg_write,
  output reg  [11:0] reg_addr,
  output reg  [31:0] reg_wdata,
  output reg  [3:0]  reg_strb,
  input  wire        reg_ack,
  input  wire [31:0] reg_rdata,
  input  wire        reg_err,
  input  wire        evt_done,
  input  wire        evt_fail
);

  localparam [31:0] ID_VALUE = 32'h5043_0001;

  // SYNCHRONIZERS
  wire core_in_reset;   // pclk domain
  wire ack_seen;        // pclk domain
  wire done_seen;       // pclk domain
  wire fail_seen;       // pclk domain
  wire apb_in_reset;    // clk domain
  wire req_seen;        // clk domain

  reg  req_toggle;      // pclk domain
  reg  ack_toggle;      // clk domain
  reg  abort;           // clk domain, answered by the bridge without an access
  reg  done_toggle;     // clk domain
  reg  fail_toggle;     // clk domain

  sync_bit u_core_in_reset (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  sync_bit u_ack_seen (
    .clk (pclk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  sync_bit u_done_seen (
    .clk (pclk),
    .d   (done_toggle),
    .q   (done_seen)
  );

  sync_bit u_fail_seen (
    .clk (pclk),
    .d   (fail_toggle),
    .q   (fail_seen)
  );

  sync_bit u_apb_in_reset (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_in_reset)
  );

  sync_bit u_req_seen (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_seen)
  );

  // APB ACCESS DECODE
  wire       access       = psel & penable & ~pready;
  wire       local_access = (paddr[11:4] == 8'h00);
  wire [1:0] local_word   = paddr[3:2];

  reg        bridge_busy;
  reg  [1:0] irq_status;
  reg  [1:0] irq_enable;
  reg        done_last;
  reg        fail_last;

  // A request is issued only once the previous one has been answered
  wire       issue = access & ~local_access & ~bridge_busy & ~core_in_reset & (ack_seen == req_toggle);

  // EVENT CAPTURE
  // Edges of the event toggles seen while the synchronized in-reset flag is high are dropped. A core
  // reset clears the toggles RESET_HOLD clk cycles after core_rst rises (see EVENT TOGGLES).
  wire       done_event = (done_seen != done_last) & ~core_in_reset;
  wire       fail_event = (fail_seen != fail_last) & ~core_in_reset;

  wire       status_write = access & local_access & (local_word == 2'd1) & pwrite & pstrb[0];
  wire       enable_write = access & local_access & (local_word == 2'd2) & pwrite & pstrb[0];

  wire [1:0] status_clear = status_write ? pwdata[1:0] : 2'b00;
  wire [1:0] status_set   = {fail_event, done_event};
  wire [1:0] status_next  = (irq_status & ~status_clear) | status_set;
  wire [1:0] enable_next  = enable_write ? pwdata[1:0] : irq_enable;

  always @(posedge pclk) begin
    if (apb_rst) begin
      done_last  <= done_seen;
      fail_last  <= fail_seen;
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      done_last  <= done_seen;
      fail_last  <= fail_seen;
      irq_status <= status_next;
      irq_enable <= enable_next;
      irq        <= |(status_next & enable_next);
    end
  end

  // APB RESPONSE
  reg [31:0] local_rdata;
  reg        local_error;

  always @(*) begin
    local_rdata = 32'd0;
    local_error = 1'b0;
    case (local_word)
      2'd0: begin
        local_rdata = ID_VALUE;
        local_error = pwrite;
      end
      2'd1: local_rdata = {30'd0, irq_status};
      2'd2: local_rdata = {30'd0, irq_enable};
      default: local_error = 1'b1;
    endcase
    if (pwrite) begin
      local_rdata = 32'd0;
    end
  end

  // Request fields have no reset. They must stay stable for a request that the core side can
  // still serve while the APB domain is being reset.
  always @(posedge pclk) begin
    if (issue & ~apb_rst) begin
      reg_write <= pwrite;
      reg_addr  <= paddr;
      reg_wdata <= pwdata;
      reg_strb  <= pstrb;
    end
  end

  always @(posedge pclk) begin
    if (apb_rst) begin
      req_toggle  <= 1'b0;
      bridge_busy <= 1'b0;
      pready      <= 1'b0;
      pslverr     <= 1'b0;
      prdata      <= 32'd0;
    end else begin
      pready <= 1'b0;

      if (bridge_busy) begin
        if (ack_seen == req_toggle) begin
          bridge_busy <= 1'b0;
          pready      <= 1'b1;
          pslverr     <= abort | reg_err;
          prdata      <= (abort | reg_write) ? 32'd0 : reg_rdata;
        end
      end else if (access) begin
        if (local_access) begin
          pready  <= 1'b1;
          pslverr <= local_error;
          prdata  <= local_rdata;
        end else if (core_in_reset) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
        end else if (issue) begin
          req_toggle  <= ~req_toggle;
          bridge_busy <= 1'b1;
        end
      end
    end
  end

  // CORE SIDE OF THE BRIDGE
  wire request_pending = (req_seen != ack_toggle);
  reg  serving;

  always @(posedge clk) begin
    reg_req <= 1'b0;

    if (reg_ack) begin
      ack_toggle <= ~ack_toggle;
      abort      <= 1'b0;
      serving    <= 1'b0;
    end else if (core_rst) begin
      // Answer with an error rather than clearing the toggle, so that no change of the acknowledge
      // reaches the APB side without a request behind it.
      serving    <= 1'b0;
      ack_toggle <= req_seen;
      if (request_pending) begin
        abort <= 1'b1;
      end
    end else if (apb_in_reset & ~serving) begin
      ack_toggle <= req_seen;
      if (request_pending) begin
        abort <= 1'b1;
      end
    end else if (request_pending & ~serving) begin
      reg_req <= 1'b1;
      serving <= 1'b1;
    end
  end

  // EVENT TOGGLES
  // The toggles are cleared only once core_rst has been high for RESET_HOLD clk cycles in a row, so
  // that the in-reset flag is high on the APB side before any cleared toggle can arrive there: 16 ns
  // is four pclk periods at 4 ns, against at most one pclk period of wire on each of the two
  // crossings. The minimum core reset of 64 clk cycles leaves 48 cycles for the cleared toggles to
  // settle before the flag falls. A shorter reset leaves the toggles as they are, which raises no
  // event either. The age line has no reset of its own: it fills with ones during the reset.
  localparam RESET_HOLD = 16;

  reg  [RESET_HOLD-1:0] reset_age;   // clk domain
  wire                  clear_events = core_rst & (&reset_age);

  always @(posedge clk) begin
    reset_age <= {reset_age[RESET_HOLD-2:0], core_rst};
  end

  always @(posedge clk) begin
    if (clear_events) begin
      done_toggle <= 1'b0;
      fail_toggle <= 1'b0;
    end else if (core_rst) begin
      done_toggle <= done_toggle;
      fail_toggle <= fail_toggle;
    end else begin
      done_toggle <= done_toggle ^ evt_done;
      fail_toggle <= fail_toggle ^ evt_fail;
    end
  end

endmodule
