module reset_sync #(
  parameter int LEAD = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_clear,
  output logic reset
);

  logic            sync1;
  logic            sync2;
  logic [LEAD-1:0] lead;

  always_ff @(posedge clk) begin
    sync1 <= rst_n;
    sync2 <= sync1;
    lead[0] <= sync2;
    for (int k = 1; k < LEAD; k++) begin
      lead[k] <= lead[k-1];
    end
  end

  // the port clear takes every lead stage so that a reset pulse shorter
  // than the lead chain still keeps it asserted until the reset ends
  assign port_clear = ~(sync2 & (&lead)) & ~test_mode;
  assign reset = ~lead[LEAD-1] & ~test_mode;

endmodule
