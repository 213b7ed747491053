module sdfec_shift #(
  parameter bit REVERSE = 1'b0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [5:0]   shift_next,
  input  logic         bypass_next,
  input  logic         enable,
  input  logic [511:0] data_in,
  input  logic [511:0] bypass_data,
  output logic [511:0] data_out
);

  // one copy of the shift amount for each bit plane keeps the select fanout at 64 lanes
  logic [5:0]   plane_shift [8];
  logic [63:0]  plane_in [8];
  logic [63:0]  plane_out [8];
  logic [127:0] doubled;
  logic [511:0] rotated;
  logic [511:0] result;
  logic         output_clock;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      plane_shift[b] <= REVERSE ? 6'd0 - shift_next : shift_next;
    end
  end

  // lane i of the result takes lane (i + s) mod 64, the reverse shifter uses -s
  always_comb begin
    doubled = '0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 64; i++) begin
        plane_in[b][i] = data_in[8*i + b];
      end
      plane_out[b] = plane_in[b];
      for (int level = 0; level < 6; level++) begin
        if (plane_shift[b][level]) begin
          doubled = {plane_out[b], plane_out[b]};
          plane_out[b] = doubled[(1 << level) +: 64];
        end
      end
      for (int i = 0; i < 64; i++) begin
        rotated[8*i + b] = plane_out[b][i];
      end
    end
  end

  // the reverse shifter's register also takes the ingress beats on their way to memory
  if (REVERSE) begin : gen_bypass
    logic bypass;

    always_ff @(posedge clk) begin
      bypass <= bypass_next;
    end

    assign result = bypass ? bypass_data : rotated;
  end else begin : gen_plain
    assign result = rotated;
  end

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    data_out <= result;
  end

endmodule
