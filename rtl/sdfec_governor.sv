module sdfec_governor (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [255:0] flags,
  input  logic [7:0]   estimate,
  input  logic [62:0]  weight_thresholds,
  input  logic [55:0]  estimate_thresholds,
  input  logic [511:0] table_entries,
  output logic         lookup_done,
  output logic [3:0]   cap,
  output logic [3:0]   depth,
  output logic [8:0]   weight,
  output logic [2:0]   weight_bin,
  output logic [2:0]   estimate_bin,
  output logic [7:0]   estimate_used
);

  logic [1:0] pair_sum [128];
  logic [2:0] quad_sum [64];
  logic [3:0] octet_sum [32];
  logic [4:0] group_sum [16];
  logic [4:0] group_count [16];
  logic [5:0] half_sum [8];
  logic [6:0] quarter_sum [4];
  logic [6:0] quarter_count [4];
  logic [7:0] side_sum [2];
  logic [8:0] weight_sum;
  logic [3:0] step;
  logic [2:0] weight_level;
  logic [2:0] estimate_level;
  logic [2:0] weight_level_held;
  logic [2:0] estimate_level_held;
  logic [7:0] estimate_held;
  logic [7:0] entry;

  // lookup four cycles after start
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 4'd0;
    end else begin
      step <= {step[2:0], start};
    end
  end

  // weight, stage 1: groups of 16 flags
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      pair_sum[i] = {1'b0, flags[2*i]} + {1'b0, flags[2*i+1]};
    end
    for (int i = 0; i < 64; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end
    for (int i = 0; i < 32; i++) begin
      octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      group_sum[i] = {1'b0, octet_sum[2*i]} + {1'b0, octet_sum[2*i+1]};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group_count <= group_sum;
    end
  end

  // stage 2: quarters of 64 flags
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      half_sum[i] = {1'b0, group_count[2*i]} + {1'b0, group_count[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quarter_sum[i] = {1'b0, half_sum[2*i]} + {1'b0, half_sum[2*i+1]};
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      quarter_count <= quarter_sum;
    end
  end

  // stage 3: all 256 flags
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      side_sum[i] = {1'b0, quarter_count[2*i]} + {1'b0, quarter_count[2*i+1]};
    end
    weight_sum = {1'b0, side_sum[0]} + {1'b0, side_sum[1]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight <= 9'd0;
    end else if (step[1]) begin
      weight <= weight_sum;
    end
  end

  // bins one cycle ahead of the table, to keep the 64:1 entry mux in a cycle of its own
  always_comb begin
    weight_level = 3'd0;
    estimate_level = 3'd0;
    for (int k = 0; k < 7; k++) begin
      weight_level = weight_level + {2'd0, weight >= weight_thresholds[9*k +: 9]};
      estimate_level = estimate_level + {2'd0, estimate >= estimate_thresholds[8*k +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_level_held <= 3'd0;
      estimate_level_held <= 3'd0;
      estimate_held <= 8'd0;
    end else if (step[2]) begin
      weight_level_held <= weight_level;
      estimate_level_held <= estimate_level;
      estimate_held <= estimate;
    end
  end

  assign entry = table_entries[{weight_level_held, estimate_level_held, 3'd0} +: 8];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_done <= 1'b0;
      cap <= 4'd0;
      depth <= 4'd0;
      weight_bin <= 3'd0;
      estimate_bin <= 3'd0;
      estimate_used <= 8'd0;
    end else begin
      lookup_done <= step[3];
      if (step[3]) begin
        cap <= (entry[3:0] == 4'd0) ? 4'd1 : entry[3:0];
        depth <= entry[7:4];
        weight_bin <= weight_level_held;
        estimate_bin <= estimate_level_held;
        estimate_used <= estimate_held;
      end
    end
  end

endmodule
