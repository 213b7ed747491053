module tb_reset_sync;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic port_clear_axi;
  logic reset_axi;
  logic port_clear_core;
  logic reset_core;
  logic sampled [$];
  logic clear_after [2][$];
  logic reset_after [2][$];
  int   edges;
  int   normal_edges;
  int   errors;
  int   first_low;
  int   first_high;

  reset_sync #(.LEAD(1)) u_axi_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_clear (port_clear_axi),
    .reset      (reset_axi)
  );

  reset_sync #(.LEAD(2)) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_clear (port_clear_core),
    .reset      (reset_core)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #1 clk = ~clk;
    end
  end

  // expected outputs after edge p from the levels sampled at edges 1 to p
  function automatic logic expected_clear(int p, int lead);
    logic all_high;
    all_high = 1'b1;
    for (int j = p - 1 - lead; j <= p - 1; j++) begin
      all_high = all_high & sampled[j];
    end
    return ~all_high & ~test_mode;
  endfunction

  function automatic logic expected_reset(int p, int lead);
    return ~sampled[p - 1 - lead] & ~test_mode;
  endfunction

  // outputs seen at edge n are those after edge n - 1
  always @(posedge clk) begin
    if (edges >= 5) begin
      if (port_clear_axi !== expected_clear(edges - 1, 1) || reset_axi !== expected_reset(edges - 1, 1)) begin
        $display("ERROR after edge %0d: lead 1 gives port_clear %b reset %b", edges - 1, port_clear_axi, reset_axi);
        errors++;
      end
      if (port_clear_core !== expected_clear(edges - 1, 2) || reset_core !== expected_reset(edges - 1, 2)) begin
        $display("ERROR after edge %0d: lead 2 gives port_clear %b reset %b", edges - 1, port_clear_core, reset_core);
        errors++;
      end
      // the port clear leads the domain reset by the lead stages without a gap,
      // except just after test mode, which is static in use
      if (normal_edges >= 3 && reset_axi && !(clear_after[0][edges - 1] && port_clear_axi)) begin
        $display("ERROR after edge %0d: lead 1 reset without a leading port clear", edges - 1);
        errors++;
      end
      if (normal_edges >= 3 && reset_core && !(clear_after[1][edges - 2] && clear_after[1][edges - 1] && port_clear_core)) begin
        $display("ERROR after edge %0d: lead 2 reset without a leading port clear", edges - 1);
        errors++;
      end
    end
    clear_after[0].push_back(port_clear_axi);
    reset_after[0].push_back(reset_axi);
    clear_after[1].push_back(port_clear_core);
    reset_after[1].push_back(reset_core);
    edges++;
    normal_edges = test_mode ? 0 : normal_edges + 1;
    sampled.push_back(rst_n);
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // a pulse first sampled low at edge k, against values after edges k to k + 10
  task automatic check_pulse(int low_cycles, int lead, logic expect_clear [11], logic expect_reset [11]);
    int k;
    @(negedge clk);
    rst_n = 1'b0;
    k = edges;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    idle(14);
    for (int n = 0; n < 11; n++) begin
      if (clear_after[lead - 1][k + n + 1] !== expect_clear[n] || reset_after[lead - 1][k + n + 1] !== expect_reset[n]) begin
        $display("ERROR lead %0d after edge k + %0d: port_clear %b reset %b, expected %b %b", lead, n, clear_after[lead - 1][k + n + 1], reset_after[lead - 1][k + n + 1], expect_clear[n], expect_reset[n]);
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    edges = 1;
    normal_edges = 0;
    sampled.push_back(1'b1);
    for (int i = 0; i < 2; i++) begin
      clear_after[i].push_back(1'b0);
      reset_after[i].push_back(1'b0);
    end
    test_mode = 1'b0;
    rst_n = 1'b0;
    idle(8);
    rst_n = 1'b1;
    idle(8);

    // low for edges k to k + 4, so m = k + 5
    check_pulse(5, 1, '{0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0}, '{0, 0, 1, 1, 1, 1, 1, 0, 0, 0, 0});
    check_pulse(5, 2, '{0, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0}, '{0, 0, 0, 1, 1, 1, 1, 1, 0, 0, 0});

    // short pulses keep the port clear over the whole reset
    for (int width = 1; width <= 3; width++) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (width) @(negedge clk);
      rst_n = 1'b1;
      idle(8);
    end

    // random levels, changed away from the clock edge
    for (int n = 0; n < 2000; n++) begin
      @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        rst_n = ~rst_n;
      end
    end

    // test mode holds both outputs low
    rst_n = 1'b0;
    test_mode = 1'b1;
    idle(10);
    if (port_clear_axi || reset_axi || port_clear_core || reset_core) begin
      $display("ERROR test mode leaves a reset asserted");
      errors++;
    end
    test_mode = 1'b0;
    idle(10);
    rst_n = 1'b1;
    idle(10);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
