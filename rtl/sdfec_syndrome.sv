module sdfec_syndrome #(
  parameter int GROUPS = 18
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [63:0]       read_sign,
  input  logic [63:0]       write_sign,
  input  logic              update,
  input  logic              update_decoder,
  input  logic              update_replace,
  input  logic              update_bank,
  input  logic [3:0]        row_enable,
  input  logic [23:0]       row_shift,
  input  logic              decode_bank,
  input  logic              cap_reached,
  input  logic              boundary_next,
  output logic [255:0]      flags,
  output logic [3:0]        zero [GROUPS],
  output logic [GROUPS-1:0] cap_copy,
  output logic [GROUPS-1:0] boundary
);

  logic [63:0]  old_sign [4];
  logic [63:0]  change;
  logic [63:0]  rotated [4];
  logic [127:0] doubled;
  logic [63:0]  row_change [4];
  logic         row_valid;
  logic         row_decoder;
  logic [3:0]   decoder_rows;
  logic [3:0]   row_select;
  logic         row_replace;
  logic         row_bank;
  logic [3:0]   row_active;
  logic [63:0]  bank_flags [2][4];
  logic [63:0]  bank_next [2][4];
  logic         bank_write [2][4];
  logic         bank_clock [2][4];
  logic [3:0]   zero_next;

  // old sign of each written word, from its read four cycles earlier
  always_ff @(posedge clk) begin
    old_sign[0] <= read_sign;
    old_sign[1] <= old_sign[0];
    old_sign[2] <= old_sign[1];
    old_sign[3] <= old_sign[2];
  end

  // rotate the sign change into each connected row
  assign change = update_decoder ? (write_sign ^ old_sign[3]) : write_sign;

  always_comb begin
    doubled = '0;
    for (int k = 0; k < 4; k++) begin
      rotated[k] = change;
      for (int level = 0; level < 6; level++) begin
        if (row_shift[6*k + level]) begin
          doubled = {rotated[k], rotated[k]};
          rotated[k] = doubled[(1 << level) +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_change <= rotated;
    row_decoder <= update_decoder;
    row_replace <= update_replace;
    row_bank <= update_bank;
    row_active <= row_enable;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= update;
    end
  end

  // flag banks, one clock gate for each bank and row
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar k = 0; k < 4; k++) begin : gen_row
      assign bank_write[b][k] = row_valid & (row_bank == 1'(b)) & row_active[k];
      assign bank_next[b][k] = (row_replace ? 64'd0 : bank_flags[b][k]) ^ row_change[k];

      clock_gate u_gate_flags (
        .clk       (clk),
        .enable    (bank_write[b][k]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (bank_clock[b][k])
      );

      // a bank needs no reset, because the first beat of a codeword replaces every row
      logic [63:0] value;

      always_ff @(posedge bank_clock[b][k]) begin
        value <= bank_next[b][k];
      end

      assign bank_flags[b][k] = value;
    end
  end

  // decoding bank as it stands after this edge
  // only decoder writes reach a bank while it decodes, and the copied bank select
  // may lag the slot by a cycle because the slot changes long before any use
  always_ff @(posedge clk) begin
    row_select <= {4{decode_bank}};
  end

  assign decoder_rows = {4{row_valid & row_decoder}} & row_active;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      flags[64*k +: 64] = bank_flags[row_select[k]][k] ^ ({64{decoder_rows[k]}} & row_change[k]);
      zero_next[k] = ~|flags[64*k +: 64];
    end
  end

  // stop decision inputs, one copy for each group that acts on them
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      zero[g] <= zero_next;
      cap_copy[g] <= cap_reached;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      boundary <= '0;
    end else begin
      boundary <= {GROUPS{boundary_next}};
    end
  end

endmodule
