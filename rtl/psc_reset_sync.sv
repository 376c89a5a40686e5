// Reset synchronizer
module psc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Assertion and release are both clocked, so every output that the reset gates changes on a clock edge
  always_ff @(posedge clk) begin
    stage1_q <= reset_n_in;
    stage2_q <= stage1_q;
  end

  assign reset = ~stage2_q;

endmodule
