module sdfec_io (
  input  logic        clk,
  input  logic        port_clear,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        llr_valid,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic        hd_valid,
  output logic        hd_last,
  output logic [63:0] hd_data,
  input  logic        hd_ready,

  output logic        ingress_write,
  output logic [4:0]  ingress_column,
  output logic        ingress_slot,
  output logic [1:0]  loaded,
  input  logic        decoder_write_soon,
  input  logic        decode_slot,
  input  logic        release_slot,

  input  logic        readout_issue,
  input  logic        readout_last,
  output logic        credit_one,
  output logic        credit_two,
  input  logic [63:0] read_sign,
  input  logic [3:0]  result_iterations,
  input  logic [3:0]  result_cap,
  input  logic        result_clean,
  input  logic [3:0]  governor_depth,
  input  logic [8:0]  governor_weight,
  input  logic [2:0]  governor_weight_bin,
  input  logic [2:0]  governor_estimate_bin,
  input  logic [7:0]  governor_estimate,

  output logic        own_update,
  output logic [3:0]  own_depth,
  output logic [3:0]  own_iterations,
  output logic        count_codeword,
  output logic        count_failure,
  output logic [3:0]  count_iterations,
  output logic        count_framing
);

  localparam int LAST_BEAT = 23;
  localparam int EGRESS_DEPTH = 4;
  localparam int EGRESS_ROOM = EGRESS_DEPTH + 1;

  // ingress framing
  logic       discarding;
  logic [4:0] beat;
  logic       load_slot;
  logic       accept;
  logic       beat_last;
  logic       complete;
  logic       next_discarding;
  logic [1:0] next_loaded;
  logic       next_load_slot;

  assign accept = llr_valid & llr_ready;
  assign beat_last = beat == 5'(LAST_BEAT);
  assign ingress_write = accept & ~discarding & (llr_last == beat_last);
  assign count_framing = accept & ~discarding & (llr_last != beat_last);
  assign complete = ingress_write & llr_last;
  assign ingress_column = beat;
  assign ingress_slot = load_slot;

  always_comb begin
    next_discarding = discarding;
    if (accept) begin
      next_discarding = discarding ? ~llr_last : (beat_last & ~llr_last);
    end
    next_loaded = loaded;
    if (complete) begin
      next_loaded[load_slot] = 1'b1;
    end
    if (release_slot) begin
      next_loaded[decode_slot] = 1'b0;
    end
    next_load_slot = load_slot ^ complete;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b1;
      beat <= 5'd0;
      load_slot <= 1'b0;
      loaded <= 2'b00;
    end else begin
      discarding <= next_discarding;
      if (accept && !discarding) begin
        beat <= (llr_last || beat_last) ? 5'd0 : beat + 5'd1;
      end
      load_slot <= next_load_slot;
      loaded <= next_loaded;
    end
  end

  // a beat is written in the cycle after it is accepted, so ready looks two cycles ahead at the decoder
  always_ff @(posedge clk) begin
    if (port_clear) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= next_discarding | (~next_loaded[next_load_slot] & ~decoder_write_soon);
    end
  end

  // readout tokens, the status beat one cycle after the last read
  logic       status_next;
  logic       token_valid_1;
  logic       token_valid_2;
  logic       token_status_1;
  logic       token_status_2;
  logic       input_valid;
  logic [63:0] input_data;
  logic [63:0] status_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_next <= 1'b0;
      token_valid_1 <= 1'b0;
      token_valid_2 <= 1'b0;
      token_status_1 <= 1'b0;
      token_status_2 <= 1'b0;
    end else begin
      status_next <= readout_issue & readout_last;
      token_valid_1 <= readout_issue | status_next;
      token_status_1 <= status_next;
      token_valid_2 <= token_valid_1;
      token_status_2 <= token_status_1;
    end
  end

  assign status_word = {18'd0, governor_estimate_bin, governor_weight_bin, governor_estimate, 7'd0, governor_weight, 3'd0, result_clean, governor_depth, result_cap, result_iterations};
  assign input_valid = token_valid_2;
  assign input_data = token_status_2 ? status_word : read_sign;

  // egress buffer ahead of the port register
  logic [64:0] entry [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0] entry_clock;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] fill;
  logic       port_free;
  logic       port_load;
  logic       pop;
  logic       push;
  logic [64:0] port_next;
  logic       port_clock;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       accepted;

  assign port_free = ~hd_valid | hd_ready;
  assign pop = port_free & (fill != 3'd0);
  assign push = input_valid & ~(port_free & (fill == 3'd0));
  assign port_load = port_free & ((fill != 3'd0) | input_valid);
  assign port_next = (fill != 3'd0) ? entry[head] : {token_status_2, input_data};

  for (genvar i = 0; i < EGRESS_DEPTH; i++) begin : gen_entry
    clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (push & (tail == 2'(i))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [64:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= {token_status_2, input_data};
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      fill <= 3'd0;
    end else begin
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  // port registers
  clock_gate u_gate_port (
    .clk       (clk),
    .enable    (port_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (port_clock)
  );

  always_ff @(posedge port_clock) begin
    hd_data <= port_next[63:0];
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      hd_valid <= 1'b0;
      hd_last <= 1'b0;
      own_update <= 1'b0;
    end else begin
      if (port_free) begin
        hd_valid <= port_load;
        hd_last <= port_load & port_next[64];
      end
      own_update <= port_load & port_next[64];
    end
  end

  assign own_depth = hd_data[11:8];
  assign own_iterations = hd_data[3:0];

  // readout credit counts beats issued and not yet taken, with the status beat reserved at the last read
  assign accepted = hd_valid & hd_ready;
  assign count_next = count + (readout_issue ? (readout_last ? 3'd2 : 3'd1) : 3'd0) - 3'(accepted);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      credit_one <= 1'b0;
      credit_two <= 1'b0;
    end else begin
      count <= count_next;
      credit_one <= count_next <= 3'(EGRESS_ROOM - 1);
      credit_two <= count_next <= 3'(EGRESS_ROOM - 2);
    end
  end

  // counter events
  assign count_codeword = accepted & hd_last;
  assign count_failure = accepted & hd_last & ~hd_data[12];
  assign count_iterations = hd_data[3:0];

endmodule
