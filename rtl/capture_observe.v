// Observation-side writer that fills one capture bank on obs_clk.
module capture_observe (
  input  wire       obs_clk,
  input  wire       obs_rst,
  input  wire       obs_valid,
  input  wire       req,          // clk domain level
  input  wire       req_bank,     // stable while req is high
  output reg        done,
  output reg        complete,     // stable while done is high
  output reg        reset_flag,
  output wire       write_bank0,
  output wire       write_bank1,
  output wire [5:0] write_addr
);

  wire      req_sync;
  reg       armed;
  reg       capturing;
  reg       bank;
  reg [5:0] addr;
  wire      idle;
  wire      write;

  sync_bit u_req_sync (
    .clk (obs_clk),
    .d   (req),
    .q   (req_sync)
  );

  // IN-RESET FLAG
  always @(posedge obs_clk) begin
    reset_flag <= obs_rst;
  end

  // CAPTURE STATE
  assign idle  = ~armed & ~capturing & ~done;
  assign write = req_sync & obs_valid & (armed | capturing);

  always @(posedge obs_clk) begin
    // complete keeps its value through the reset, because the core side may still be reading it
    // through the synchronizer of done; a capture finished before the reset stays good.
    if (obs_rst) begin
      armed     <= 1'b0;
      capturing <= 1'b0;
      done      <= 1'b0;
      bank      <= 1'b0;
      addr      <= 6'd0;
    end else if (!req_sync) begin
      armed     <= 1'b0;
      capturing <= 1'b0;
      done      <= 1'b0;
    end else if (idle) begin
      armed <= 1'b1;
      bank  <= req_bank;
      addr  <= 6'd0;
    end else if (armed) begin
      if (obs_valid) begin
        armed     <= 1'b0;
        capturing <= 1'b1;
        addr      <= 6'd1;
      end
    end else if (capturing) begin
      addr <= addr + 6'd1;
      if (!obs_valid || addr == 6'd63) begin
        capturing <= 1'b0;
        done      <= 1'b1;
        complete  <= obs_valid;
      end
    end
  end

  // BANK WRITE
  assign write_bank0 = write & ~bank;
  assign write_bank1 = write & bank;
  assign write_addr  = addr;

endmodule
