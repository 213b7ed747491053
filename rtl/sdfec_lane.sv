module sdfec_lane (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       load_plane,
  input  logic [3:0] plane_in,
  input  logic       transfer,
  input  logic       transfer_clear,
  input  logic [1:0] plane_select,
  output logic [3:0] plane_out,
  input  logic [7:0] posterior,
  input  logic       edge_sign,
  input  logic [4:0] edge_index_1,
  input  logic       accumulate,
  input  logic       first_edge,
  input  logic [4:0] edge_index_2,
  output logic       q_sign,
  output logic [7:0] posterior_new
);

  // check values are packed as min1 [3:0], min2 [7:4], position [12:8] and sign product [13]
  logic        staged_clock;
  logic        old_clock;
  logic        new_clock;
  logic [15:0] staged;
  logic [13:0] old_values;
  logic [13:0] new_values;
  logic [13:0] base_values;
  logic [13:0] updated_values;
  logic [15:0] new_planes;

  logic [3:0] old_magnitude;
  logic       old_negative;
  logic [8:0] q_wide;
  logic [7:0] q;
  logic [7:0] q_register;

  logic [6:0] q_complement;
  logic [3:0] q_less_one;
  logic [3:0] magnitude;
  logic       new_negative;
  logic [3:0] new_magnitude;
  logic [8:0] sum_wide;

  // clock gates
  clock_gate u_gate_staged (
    .clk       (clk),
    .enable    (load_plane),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (staged_clock)
  );

  clock_gate u_gate_old (
    .clk       (clk),
    .enable    (transfer),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (old_clock)
  );

  clock_gate u_gate_new (
    .clk       (clk),
    .enable    (accumulate),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (new_clock)
  );

  // next layer's values arrive one plane a cycle, lowest plane first
  always_ff @(posedge staged_clock) begin
    staged <= {plane_in, staged[15:4]};
  end

  // zero minima give a zero message, which is R_old of iteration 1
  always_ff @(posedge old_clock) begin
    old_values[7:0] <= transfer_clear ? 8'd0 : staged[7:0];
    old_values[13:8] <= staged[13:8];
  end

  // stage 1: R_old and Q
  assign old_magnitude = (edge_index_1 == old_values[12:8]) ? old_values[7:4] : old_values[3:0];
  assign old_negative = old_values[13] ^ edge_sign;

  // written as a select so that a zero magnitude with an unknown sign gives a known Q
  assign q_wide = old_negative ? ({posterior[7], posterior} + {5'd0, old_magnitude}) : ({posterior[7], posterior} - {5'd0, old_magnitude});
  assign q = (q_wide[8] == q_wide[7]) ? q_wide[7:0] : {q_wide[8], {7{~q_wide[8]}}};

  always_ff @(posedge clk) begin
    q_register <= q;
  end

  assign q_sign = q_register[7];

  // stage 2: offset magnitude, min(max(|Q| - 1, 0), 15)
  assign q_complement = ~q_register[6:0];
  assign q_less_one = q_register[3:0] - 4'd1;

  always_comb begin
    if (q_register[7]) begin
      magnitude = (q_complement[6:4] != 3'd0) ? 4'd15 : q_complement[3:0];
    end else if (q_register[6:4] != 3'd0) begin
      magnitude = 4'd15;
    end else if (q_register[3:0] == 4'd0) begin
      magnitude = 4'd0;
    end else begin
      magnitude = q_less_one;
    end
  end

  // first pass: minimum search, ties keep the earlier edge
  assign base_values = first_edge ? {1'b0, 5'd0, 4'd15, 4'd15} : new_values;

  always_comb begin
    updated_values = base_values;
    updated_values[13] = base_values[13] ^ q_register[7];
    if (magnitude < base_values[3:0]) begin
      updated_values[7:4] = base_values[3:0];
      updated_values[3:0] = magnitude;
      updated_values[12:8] = edge_index_2;
    end else if (magnitude < base_values[7:4]) begin
      updated_values[7:4] = magnitude;
    end
  end

  always_ff @(posedge new_clock) begin
    new_values <= updated_values;
  end

  // second pass: R_new and the new posterior
  assign new_magnitude = (edge_index_2 == new_values[12:8]) ? new_values[7:4] : new_values[3:0];
  assign new_negative = new_values[13] ^ q_register[7];
  assign sum_wide = new_negative ? ({q_register[7], q_register} - {5'd0, new_magnitude}) : ({q_register[7], q_register} + {5'd0, new_magnitude});

  always_ff @(posedge clk) begin
    posterior_new <= (sum_wide[8] == sum_wide[7]) ? sum_wide[7:0] : {sum_wide[8], {7{~sum_wide[8]}}};
  end

  // check memory write data
  assign new_planes = {2'b00, new_values};
  assign plane_out = new_planes[4*plane_select +: 4];

endmodule
