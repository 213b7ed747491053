module tb_sdfec_chain;

  logic       clk;
  logic       rst_n;
  logic       test_mode;
  logic       core_port_clear;
  logic       core_reset;
  logic       core_clear;
  logic       chain_w_valid;
  logic [7:0] chain_w_estimate;
  logic [3:0] chain_w_depth;
  logic [7:0] chain_w_iterations;
  logic       chain_e_valid;
  logic [7:0] chain_e_estimate;
  logic [3:0] chain_e_depth;
  logic [7:0] chain_e_iterations;
  logic       own_update;
  logic [3:0] own_depth_in;
  logic [3:0] own_iterations_in;
  logic [7:0] estimate;

  // model state
  logic       entry_valid;
  logic [7:0] entry_estimate;
  logic [3:0] entry_depth;
  logic [7:0] entry_iterations;
  logic [3:0] own_depth;
  logic [3:0] own_iterations;
  logic       expect_valid;
  logic [7:0] expect_estimate;
  logic [3:0] expect_depth;
  logic [7:0] expect_iterations;
  logic [7:0] expect_held;
  int         edges;
  int         errors;
  int         saturated;
  int         reset_transfers;
  int         checks;

  reset_sync #(.LEAD(2)) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_clear (core_port_clear),
    .reset      (core_reset)
  );

  assign core_clear = core_port_clear | core_reset;

  sdfec_chain u_dut (
    .clk                (clk),
    .core_clear         (core_clear),
    .core_reset         (core_reset),
    .chain_w_valid      (chain_w_valid),
    .chain_w_estimate   (chain_w_estimate),
    .chain_w_depth      (chain_w_depth),
    .chain_w_iterations (chain_w_iterations),
    .chain_e_valid      (chain_e_valid),
    .chain_e_estimate   (chain_e_estimate),
    .chain_e_depth      (chain_e_depth),
    .chain_e_iterations (chain_e_iterations),
    .own_update         (own_update),
    .own_depth_in       (own_depth_in),
    .own_iterations_in  (own_iterations_in),
    .estimate           (estimate)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // outputs after the previous edge, then the model takes this edge
  always @(posedge clk) begin
    if (edges >= 3) begin
      checks++;
      if ({chain_e_valid, chain_e_estimate, chain_e_depth, chain_e_iterations} !== {expect_valid, expect_estimate, expect_depth, expect_iterations}) begin
        $display("ERROR edge %0d: chain out %b %0d %0d %0d, expected %b %0d %0d %0d", edges, chain_e_valid, chain_e_estimate, chain_e_depth, chain_e_iterations, expect_valid, expect_estimate, expect_depth, expect_iterations);
        errors++;
      end
    end
    if (edges >= 12 && estimate !== expect_held) begin
      $display("ERROR edge %0d: held estimate %0d, expected %0d", edges, estimate, expect_held);
      errors++;
    end
    if (expect_valid && expect_iterations == 8'd255) begin
      saturated++;
    end
    if (expect_valid && core_clear) begin
      reset_transfers++;
    end

    expect_valid = entry_valid;
    expect_estimate = entry_estimate;
    expect_depth = entry_depth;
    expect_iterations = entry_iterations;
    if (!core_clear) begin
      if (own_depth > expect_depth) begin
        expect_depth = own_depth;
      end
      expect_iterations = (int'(entry_iterations) + int'(own_iterations) > 255) ? 8'd255 : entry_iterations + 8'(own_iterations);
    end
    if (core_reset) begin
      expect_held = 8'd0;
    end else if (entry_valid) begin
      expect_held = entry_estimate;
    end
    if (core_reset) begin
      own_depth = 4'd0;
      own_iterations = 4'd0;
    end else if (own_update) begin
      own_depth = own_depth_in;
      own_iterations = own_iterations_in;
    end
    entry_valid = chain_w_valid;
    entry_estimate = chain_w_estimate;
    entry_depth = chain_w_depth;
    entry_iterations = chain_w_iterations;
    edges++;
  end

  // chain traffic and status beats from random draws
  always @(posedge clk) begin
    chain_w_valid <= ($urandom_range(0, 2) != 0);
    chain_w_estimate <= 8'($urandom);
    chain_w_depth <= 4'($urandom);
    chain_w_iterations <= ($urandom_range(0, 3) == 0) ? 8'($urandom_range(236, 255)) : 8'($urandom);
    own_update <= ($urandom_range(0, 7) == 0);
    own_depth_in <= 4'($urandom);
    own_iterations_in <= 4'($urandom);
  end

  initial begin
    errors = 0;
    edges = 0;
    checks = 0;
    saturated = 0;
    reset_transfers = 0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    // core resets of several lengths in the middle of traffic
    for (int n = 0; n < 40; n++) begin
      repeat ($urandom_range(20, 200)) @(negedge clk);
      rst_n = 1'b0;
      repeat ($urandom_range(1, 12)) @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (50) @(negedge clk);

    if (saturated == 0 || reset_transfers == 0) begin
      $display("ERROR no saturated sum (%0d) or no transfer during reset (%0d)", saturated, reset_transfers);
      errors++;
    end
    $display("%0d cycles checked, %0d saturated sums, %0d transfers in reset", checks, saturated, reset_transfers);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
