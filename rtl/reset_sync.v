// Reset synchronizer with asynchronous assertion and a two-stage reset pipeline.
module reset_sync (
  input  wire clk,
  input  wire arst_n,     // raw reset pin, active low
  input  wire test_mode,  // holds the synchronized reset inactive
  output wire rst         // synchronous reset, active high
);

  wire sync_first_qn;
  wire sync_second_qn;
  reg  [1:0] pipe;

  // SYNCHRONIZER
  // The two flops are kit cells with an asynchronous reset. They stay off the scan chains.
  DFFASRHQNx1_ASAP7_75t_L u_sync_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (sync_first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_sync_second (
    .CLK    (clk),
    .D      (~sync_first_qn),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (sync_second_qn)
  );

  // RESET PIPELINE
  // The synchronizer output asserts asynchronously, so two plain flops resolve it before any
  // synchronous clear sees it. Every register of the domain then clears on the same edge.
  always @(posedge clk) begin
    pipe[0] <= sync_second_qn;
    pipe[1] <= pipe[0];
  end

  assign rst = pipe[1] & ~test_mode;

endmodule
