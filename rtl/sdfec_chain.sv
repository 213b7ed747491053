module sdfec_chain (
  input  logic       clk,
  input  logic       core_clear,
  input  logic       core_reset,
  input  logic       chain_w_valid,
  input  logic [7:0] chain_w_estimate,
  input  logic [3:0] chain_w_depth,
  input  logic [7:0] chain_w_iterations,
  output logic       chain_e_valid,
  output logic [7:0] chain_e_estimate,
  output logic [3:0] chain_e_depth,
  output logic [7:0] chain_e_iterations,
  input  logic       own_update,
  input  logic [3:0] own_depth_in,
  input  logic [3:0] own_iterations_in,
  output logic [7:0] estimate
);

  logic       entry_valid;
  logic [7:0] entry_estimate;
  logic [3:0] entry_depth;
  logic [7:0] entry_iterations;
  logic       exit_valid;
  logic [7:0] exit_estimate;
  logic [3:0] exit_depth;
  logic [7:0] exit_iterations;
  logic [3:0] own_depth;
  logic [3:0] own_iterations;
  logic [3:0] used_depth;
  logic [3:0] used_iterations;
  logic [3:0] next_depth;
  logic [8:0] iteration_sum;
  logic [7:0] next_iterations;

  // entry and exit registers pass the chain through a reset
  always_ff @(posedge clk) begin
    entry_valid <= chain_w_valid;
    entry_estimate <= chain_w_estimate;
    entry_depth <= chain_w_depth;
    entry_iterations <= chain_w_iterations;
  end

  always_ff @(posedge clk) begin
    exit_valid <= entry_valid;
    exit_estimate <= entry_estimate;
    exit_depth <= next_depth;
    exit_iterations <= next_iterations;
  end

  assign chain_e_valid = exit_valid;
  assign chain_e_estimate = exit_estimate;
  assign chain_e_depth = exit_depth;
  assign chain_e_iterations = exit_iterations;

  // own contribution
  always_ff @(posedge clk) begin
    if (core_reset) begin
      own_depth <= 4'd0;
      own_iterations <= 4'd0;
    end else if (own_update) begin
      own_depth <= own_depth_in;
      own_iterations <= own_iterations_in;
    end
  end

  assign used_depth = core_clear ? 4'd0 : own_depth;
  assign used_iterations = core_clear ? 4'd0 : own_iterations;

  // maximum and saturating sum
  assign next_depth = (entry_depth > used_depth) ? entry_depth : used_depth;
  assign iteration_sum = {1'b0, entry_iterations} + {5'd0, used_iterations};
  assign next_iterations = iteration_sum[8] ? 8'd255 : iteration_sum[7:0];

  // held estimate
  always_ff @(posedge clk) begin
    if (core_reset) begin
      estimate <= 8'd0;
    end else if (entry_valid) begin
      estimate <= entry_estimate;
    end
  end

endmodule
