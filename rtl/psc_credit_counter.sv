// Unit credit counter
module psc_credit_counter (
  input  logic       clk,
  input  logic       rst,
  input  logic       send,
  input  logic       credit,
  input  logic [3:0] limit,
  output logic       allow,
  output logic       busy
);

  logic [3:0] outstanding;

  // Count writes sent and credits returned
  always_ff @(posedge clk) begin
    if (rst)
      outstanding <= 4'd0;
    else if (send && !credit)
      outstanding <= outstanding + 4'd1;
    else if (credit && !send)
      outstanding <= outstanding - 4'd1;
  end

  assign allow = outstanding < limit;
  assign busy = outstanding != 4'd0;

endmodule
