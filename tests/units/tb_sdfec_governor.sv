module tb_sdfec_governor;

  logic         clk;
  logic         reset;
  logic         start;
  logic [255:0] flags;
  logic [7:0]   estimate;
  logic [62:0]  weight_thresholds;
  logic [55:0]  estimate_thresholds;
  logic [511:0] table_entries;
  logic         lookup_done;
  logic [3:0]   cap;
  logic [3:0]   depth;
  logic [8:0]   weight;
  logic [2:0]   weight_bin;
  logic [2:0]   estimate_bin;
  logic [7:0]   estimate_used;

  // model state
  int   edges;
  int   errors;
  int   lookups;
  int   start_edge;
  int   sampled_weight_level;
  int   sampled_estimate_level;
  logic [7:0] sampled_estimate;
  int   counted_weight;
  logic expect_done;
  logic results_valid;
  logic [3:0] expect_cap;
  logic [3:0] expect_depth;
  logic [8:0] expect_weight;
  logic [2:0] expect_weight_bin;
  logic [2:0] expect_estimate_bin;
  logic [7:0] expect_estimate;
  int   bin_seen [8][8];
  int   zero_caps;
  int   extreme_weights;

  sdfec_governor u_dut (
    .clk                 (clk),
    .reset               (reset),
    .start               (start),
    .flags               (flags),
    .estimate            (estimate),
    .weight_thresholds   (weight_thresholds),
    .estimate_thresholds (estimate_thresholds),
    .table_entries       (table_entries),
    .lookup_done         (lookup_done),
    .cap                 (cap),
    .depth               (depth),
    .weight              (weight),
    .weight_bin          (weight_bin),
    .estimate_bin        (estimate_bin),
    .estimate_used       (estimate_used)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #2 clk = ~clk;
    end
  end

  function automatic int ones(logic [255:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 256; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  // outputs after the previous edge, then the model takes this edge
  always @(posedge clk) begin
    int weight_level;
    int estimate_level;
    logic [7:0] entry;

    if (edges >= 2) begin
      if (lookup_done !== expect_done) begin
        $display("ERROR edge %0d: lookup_done %b, expected %b", edges, lookup_done, expect_done);
        errors++;
      end
      // results hold from the lookup until the next start
      if (results_valid && {cap, depth, weight_bin, estimate_bin, estimate_used} !== {expect_cap, expect_depth, expect_weight_bin, expect_estimate_bin, expect_estimate}) begin
        $display("ERROR edge %0d: cap %0d depth %0d bins %0d %0d estimate %0d, expected %0d %0d %0d %0d %0d", edges, cap, depth, weight_bin, estimate_bin, estimate_used, expect_cap, expect_depth, expect_weight_bin, expect_estimate_bin, expect_estimate);
        errors++;
      end
      if (results_valid && weight !== expect_weight) begin
        $display("ERROR edge %0d: weight %0d, expected %0d", edges, weight, expect_weight);
        errors++;
      end
    end

    expect_done = 1'b0;
    if (reset) begin
      start_edge = -1;
      results_valid = 1'b0;
    end else if (start) begin
      start_edge = edges;
      results_valid = 1'b0;
      counted_weight = ones(flags);
    end else if (start_edge >= 0 && edges == start_edge + 3) begin
      // thresholds and estimate at this edge, the table at the next
      sampled_weight_level = 0;
      sampled_estimate_level = 0;
      for (int k = 0; k < 7; k++) begin
        sampled_weight_level += (counted_weight >= int'(weight_thresholds[9*k +: 9])) ? 1 : 0;
        sampled_estimate_level += (int'(estimate) >= int'(estimate_thresholds[8*k +: 8])) ? 1 : 0;
      end
      sampled_estimate = estimate;
    end else if (start_edge >= 0 && edges == start_edge + 4) begin
      weight_level = sampled_weight_level;
      estimate_level = sampled_estimate_level;
      entry = table_entries[8 * (8 * weight_level + estimate_level) +: 8];
      expect_done = 1'b1;
      results_valid = 1'b1;
      expect_cap = (entry[3:0] == 4'd0) ? 4'd1 : entry[3:0];
      expect_depth = entry[7:4];
      expect_weight = 9'(counted_weight);
      expect_weight_bin = 3'(weight_level);
      expect_estimate_bin = 3'(estimate_level);
      expect_estimate = sampled_estimate;
      bin_seen[weight_level][estimate_level]++;
      zero_caps += (entry[3:0] == 4'd0) ? 1 : 0;
      extreme_weights += (counted_weight == 0 || counted_weight == 256) ? 1 : 0;
      lookups++;
      start_edge = -1;
    end
    edges++;
  end

  // random thresholds and table, changed every cycle around the lookup
  function automatic logic [255:0] draw_flags();
    logic [255:0] value;
    int kind;
    kind = $urandom_range(0, 9);
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    if (kind == 0) begin
      value = '0;
    end else if (kind == 1) begin
      value = '1;
    end else if (kind <= 4) begin
      for (int i = 0; i < 256; i++) begin
        value[i] = ($urandom_range(0, 15) == 0);
      end
    end
    return value;
  endfunction

  always @(posedge clk) begin
    logic [62:0] weights;
    logic [55:0] estimates;
    logic [511:0] entries;
    flags <= draw_flags();
    for (int k = 0; k < 7; k++) begin
      weights[9*k +: 9] = ($urandom_range(0, 3) == 0) ? 9'($urandom_range(0, 511)) : 9'($urandom_range(0, 80));
      estimates[8*k +: 8] = 8'($urandom);
    end
    for (int i = 0; i < 16; i++) begin
      entries[32*i +: 32] = $urandom;
    end
    for (int i = 0; i < 64; i++) begin
      if ($urandom_range(0, 7) == 0) begin
        entries[8*i +: 4] = 4'd0;
      end
    end
    weight_thresholds <= weights;
    estimate_thresholds <= estimates;
    table_entries <= entries;
    estimate <= 8'($urandom);
  end

  // controls change one time unit after a rising edge
  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  initial begin
    errors = 0;
    edges = 0;
    lookups = 0;
    zero_caps = 0;
    extreme_weights = 0;
    start_edge = -1;
    results_valid = 1'b0;
    expect_done = 1'b0;
    start = 1'b0;
    reset = 1'b1;
    idle(4);
    reset = 1'b0;

    // starts at least six cycles apart, with resets at any point of the pipeline
    for (int n = 0; n < 3000; n++) begin
      idle($urandom_range(6, 12));
      start = 1'b1;
      idle(1);
      start = 1'b0;
      if ($urandom_range(0, 9) == 0) begin
        idle($urandom_range(0, 6));
        reset = 1'b1;
        idle($urandom_range(1, 3));
        reset = 1'b0;
      end
    end
    repeat (10) @(posedge clk);

    for (int w = 0; w < 8; w++) begin
      for (int e = 0; e < 8; e++) begin
        if (bin_seen[w][e] == 0) begin
          $display("ERROR weight bin %0d and estimate bin %0d never looked up", w, e);
          errors++;
        end
      end
    end
    if (zero_caps == 0 || extreme_weights == 0) begin
      $display("ERROR no zero cap (%0d) or no weight of 0 or 256 (%0d)", zero_caps, extreme_weights);
      errors++;
    end
    $display("%0d lookups, %0d with a zero cap entry, %0d with weight 0 or 256", lookups, zero_caps, extreme_weights);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
