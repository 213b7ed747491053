module sdfec_ctrl #(
  parameter  int LANE_GROUPS = 8,
  localparam int GROUPS = LANE_GROUPS + 10
) (
  input  logic        clk,
  input  logic        reset,

  input  logic [3:0]  default_cap,
  output logic        governor_start,
  input  logic        governor_done,
  input  logic [3:0]  governor_cap,

  input  logic [1:0]  loaded,
  output logic        decode_slot,
  output logic        release_slot,
  input  logic        credit_one,
  input  logic        credit_two,
  output logic        readout_issue,
  output logic        readout_last,
  output logic [3:0]  result_iterations,
  output logic [3:0]  result_cap,
  output logic        result_clean,

  input  logic        ingress_write,
  input  logic [4:0]  ingress_column,
  input  logic        ingress_slot,
  output logic        decoder_write_soon,

  output logic        cap_reached,
  output logic        boundary_next,
  input  logic [3:0]  zero [GROUPS],
  input  logic [GROUPS-1:0] cap_copy,
  input  logic [GROUPS-1:0] boundary,
  output logic        update,
  output logic        update_decoder,
  output logic        update_replace,
  output logic        update_bank,
  output logic [3:0]  row_enable,
  output logic [23:0] row_shift,

  output logic [7:0]  post_read_enable,
  output logic [5:0]  post_read_address [8],
  output logic [7:0]  post_write_enable,
  output logic [5:0]  post_write_address [8],

  output logic [5:0]  forward_shift,
  output logic        forward_enable,
  output logic [5:0]  reverse_shift,
  output logic        reverse_bypass,
  output logic        reverse_enable,

  output logic        edge_read_enable,
  output logic [6:0]  edge_read_address,
  output logic        edge_write_enable,
  output logic [6:0]  edge_write_address,

  output logic        check_enable,
  output logic        check_write_enable,
  output logic [5:0]  check_address,

  output logic [LANE_GROUPS-1:0] lane_load_plane,
  output logic [LANE_GROUPS-1:0] lane_transfer,
  output logic [LANE_GROUPS-1:0] lane_transfer_clear,
  output logic [1:0]  lane_plane_select [LANE_GROUPS],
  output logic [4:0]  lane_edge_1 [LANE_GROUPS],
  output logic [LANE_GROUPS-1:0] lane_accumulate,
  output logic [LANE_GROUPS-1:0] lane_first_edge,
  output logic [4:0]  lane_edge_2 [LANE_GROUPS]
);

  // groups that take the stop decision from their own registers
  localparam int POST_GROUPS = 8;
  localparam int EDGE_GROUP = POST_GROUPS;
  localparam int LANE_GROUP = POST_GROUPS + 1;
  localparam int CENTRAL_GROUP = LANE_GROUP + LANE_GROUPS;

  // schedule
  localparam int LAST_READ = 143;
  localparam int LAST_CYCLE = 150;
  localparam int READOUT_BEATS = 20;
  localparam int ABORT_CYCLE = 4;

  // base matrix, -1 for a zero block
  localparam int BASE [4][24] = '{
    '{ 2,  3,  5,  7, 11, -1, 13, 17, 19, -1, 23, 29, 31, -1, 37, 41, 43, -1, 47, 53,  1,  0, -1, -1},
    '{59, 61,  3,  9, 15, 19, -1, 25, 33, 37, -1, 39, 43, 45, -1, 63,  3,  9, -1, 21, -1,  0,  0, -1},
    '{23, 29, 39, -1, 53, 63,  1, -1, 19, 31, 35, -1, 41, 47, 59, -1,  7, 15, 21, -1,  0, -1,  0,  0},
    '{25, 37, 51, 55, -1, 57, 11, 27, -1, 29, 39, 47, -1, 63, 13, 35, -1, 37, 49,  1,  1, -1, -1,  0}
  };

  typedef logic [3:0][17:0][4:0] edge_columns_t;
  typedef logic [3:0][17:0][5:0] edge_shifts_t;
  typedef logic [23:0][3:0] column_rows_t;
  typedef logic [23:0][23:0] column_shifts_t;

  // edges of a layer in ascending column order
  function automatic edge_columns_t make_edge_columns();
    edge_columns_t table_value;
    int edge_count;
    table_value = '0;
    for (int r = 0; r < 4; r++) begin
      edge_count = 0;
      for (int c = 0; c < 24; c++) begin
        if (BASE[r][c] >= 0) begin
          table_value[r][edge_count] = 5'(c);
          edge_count++;
        end
      end
    end
    return table_value;
  endfunction

  function automatic edge_shifts_t make_edge_shifts();
    edge_shifts_t table_value;
    int edge_count;
    table_value = '0;
    for (int r = 0; r < 4; r++) begin
      edge_count = 0;
      for (int c = 0; c < 24; c++) begin
        if (BASE[r][c] >= 0) begin
          table_value[r][edge_count] = 6'(BASE[r][c]);
          edge_count++;
        end
      end
    end
    return table_value;
  endfunction

  function automatic column_rows_t make_column_rows();
    column_rows_t table_value;
    for (int c = 0; c < 24; c++) begin
      for (int r = 0; r < 4; r++) begin
        table_value[c][r] = BASE[r][c] >= 0;
      end
    end
    return table_value;
  endfunction

  function automatic column_shifts_t make_column_shifts();
    column_shifts_t table_value;
    for (int c = 0; c < 24; c++) begin
      for (int r = 0; r < 4; r++) begin
        table_value[c][6*r +: 6] = (BASE[r][c] >= 0) ? 6'(BASE[r][c]) : 6'd0;
      end
    end
    return table_value;
  endfunction

  localparam edge_columns_t EDGE_COLUMN = make_edge_columns();
  localparam edge_shifts_t EDGE_SHIFT = make_edge_shifts();
  localparam column_rows_t COLUMN_ROWS = make_column_rows();
  localparam column_shifts_t COLUMN_SHIFTS = make_column_shifts();

  typedef struct packed {
    logic       pass;
    logic [1:0] layer;
    logic [4:0] edge_index;
    logic [4:0] column;
    logic [5:0] shift;
    logic       first;
    logic       slot;
  } token_t;

  // central sequencer state
  logic       decoding;
  logic       reading_out;
  logic [7:0] cycle;
  logic [1:0] layer;
  logic       pass;
  logic [4:0] edge_index;
  logic [3:0] iteration;
  logic [4:0] beat;
  logic       beat_last;
  logic       slot;
  logic       lookup_valid;
  logic [3:0] lookup_cap;
  logic       abort_next;
  logic [GROUPS-1:0] abort_window;

  logic [3:0] cap_default;
  logic [3:0] cap_in_force;
  logic       governor_cap_one;

  logic [GROUPS-1:0] stop;
  logic [GROUPS-1:0] abort;
  logic [GROUPS-1:0] to_readout;

  logic       reading;
  logic       read_now;

  logic       start;
  logic [7:0] next_cycle;
  logic [1:0] next_layer;
  logic       next_pass;
  logic [4:0] next_edge;
  logic [3:0] next_iteration;
  logic       next_read;
  logic [5:0] next_address;

  logic [4:0] readout_beat;
  logic       readout_last_now;
  logic       readout_credit;
  logic       readout_done;
  logic [4:0] readout_next_beat;
  logic       readout_next_read;
  logic [5:0] readout_next_address;
  logic       readout_next_active;
  logic       readout_next_last;

  logic       central_readout;

  logic [7:0] group_decode_enable;
  logic [7:0] group_reading_out;
  logic [7:0] group_last;
  logic [5:0] group_address [8];

  token_t     token_now;
  token_t     token [1:5];
  logic [5:1] token_valid;
  logic [LANE_GROUPS-1:0] lane_valid [1:3];
  logic       write_decoder;
  logic [4:0] write_column;
  logic       final_update [6:7];
  logic       check_load;
  logic [7:0] post_readout_now;

  // cap in force
  assign cap_default = (default_cap == 4'd0) ? 4'd1 : default_cap;
  assign cap_in_force = lookup_valid ? lookup_cap : cap_default;
  assign governor_cap_one = governor_cap == 4'd1;

  // stop decision, taken by each group from its own copies
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      stop[g] = boundary[g] & (cap_copy[g] | (&zero[g]));
      abort[g] = abort_window[g] & governor_done & governor_cap_one;
      to_readout[g] = stop[g] | abort[g];
    end
  end

  assign central_readout = reading_out | to_readout[CENTRAL_GROUP];

  // next decode step, assuming the decoder goes on
  assign reading = cycle <= 8'(LAST_READ);
  assign read_now = decoding & reading;
  assign start = readout_next_read | (~decoding & ~reading_out & loaded[slot]);

  always_comb begin
    next_cycle = cycle;
    next_layer = layer;
    next_pass = pass;
    next_edge = edge_index;
    next_iteration = iteration;
    if (start) begin
      next_cycle = 8'd0;
      next_layer = 2'd0;
      next_pass = 1'b0;
      next_edge = 5'd0;
      next_iteration = 4'd1;
    end else if (decoding) begin
      next_cycle = (cycle == 8'(LAST_CYCLE)) ? 8'd0 : cycle + 8'd1;
      if (boundary[CENTRAL_GROUP]) begin
        next_iteration = iteration + 4'd1;
      end
      if (reading) begin
        next_edge = (edge_index == 5'd17) ? 5'd0 : edge_index + 5'd1;
        next_pass = pass ^ (edge_index == 5'd17);
        next_layer = layer + 2'((edge_index == 5'd17) & pass);
      end
    end
  end

  assign next_read = (decoding | start) & (next_cycle <= 8'(LAST_READ));
  assign next_address = {slot, EDGE_COLUMN[next_layer][next_edge]};

  // next readout step, assuming this cycle reads out
  assign readout_beat = reading_out ? beat : 5'd0;
  assign readout_last_now = reading_out & beat_last;
  assign readout_credit = readout_last_now ? credit_two : credit_one;
  assign readout_done = readout_credit & readout_last_now;
  assign readout_next_beat = readout_beat + 5'(readout_credit);
  assign readout_next_read = readout_done & loaded[~slot];
  assign readout_next_address = readout_done ? {~slot, 5'd0} : {slot, readout_next_beat};
  assign readout_next_active = ~readout_done;
  assign readout_next_last = ~readout_done & (readout_next_beat == 5'(READOUT_BEATS - 1));

  assign readout_issue = central_readout & readout_credit;
  assign readout_last = readout_done;
  assign release_slot = readout_done;

  // central state, the decoding counters restart with each codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      decoding <= 1'b0;
      reading_out <= 1'b0;
      beat <= 5'd0;
      beat_last <= 1'b0;
      slot <= 1'b0;
    end else if (central_readout) begin
      decoding <= readout_next_read;
      reading_out <= readout_next_active;
      beat <= readout_done ? 5'd0 : readout_next_beat;
      beat_last <= readout_next_last;
      slot <= slot ^ readout_done;
    end else begin
      decoding <= decoding | start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= 8'd0;
      layer <= 2'd0;
      pass <= 1'b0;
      edge_index <= 5'd0;
      iteration <= 4'd1;
    end else begin
      cycle <= next_cycle;
      layer <= next_layer;
      pass <= next_pass;
      edge_index <= next_edge;
      iteration <= next_iteration;
    end
  end

  assign decode_slot = slot;

  // governor lookup and cap
  always_ff @(posedge clk) begin
    if (reset) begin
      governor_start <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_cap <= 4'd1;
    end else begin
      governor_start <= decoding & (iteration == 4'd1) & (cycle == 8'(LAST_CYCLE - 1));
      if (!decoding) begin
        lookup_valid <= 1'b0;
      end else if (governor_done) begin
        lookup_valid <= 1'b1;
        lookup_cap <= governor_cap;
      end
    end
  end

  assign cap_reached = iteration >= cap_in_force;
  assign boundary_next = decoding & (cycle == 8'(LAST_CYCLE));

  // a looked-up cap of 1 ends iteration 2 in its first pass, before anything is written
  // the abort acts in the lookup cycle itself, straight from the governor's registers,
  // so that an aborted codeword takes no longer than 24 + 151 cycles
  assign abort_next = decoding & (iteration == 4'd2) & (cycle == 8'(ABORT_CYCLE - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_window <= '0;
    end else begin
      abort_window <= {GROUPS{abort_next}};
    end
  end

  // status of the finished codeword
  always_ff @(posedge clk) begin
    if (reset) begin
      result_iterations <= 4'd1;
      result_cap <= 4'd1;
      result_clean <= 1'b0;
    end else if (abort[CENTRAL_GROUP]) begin
      result_iterations <= 4'd1;
      result_cap <= 4'd1;
      result_clean <= 1'b0;
    end else if (stop[CENTRAL_GROUP]) begin
      result_iterations <= iteration;
      result_cap <= cap_in_force;
      result_clean <= &zero[CENTRAL_GROUP];
    end
  end

  // posterior reads, one set of registers for each macro
  always_comb begin
    for (int g = 0; g < POST_GROUPS; g++) begin
      post_readout_now[g] = group_reading_out[g] | to_readout[g];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < POST_GROUPS; g++) begin
      if (reset) begin
        group_decode_enable[g] <= 1'b0;
        group_reading_out[g] <= 1'b0;
        group_last[g] <= 1'b0;
        group_address[g] <= 6'd0;
      end else if (post_readout_now[g]) begin
        group_decode_enable[g] <= readout_next_read;
        group_reading_out[g] <= readout_next_active;
        group_last[g] <= readout_next_last;
        group_address[g] <= readout_next_address;
      end else begin
        group_decode_enable[g] <= next_read;
        group_reading_out[g] <= 1'b0;
        group_last[g] <= 1'b0;
        group_address[g] <= next_address;
      end
    end
  end

  // the first readout read and the first read of an iteration both address column 0
  always_comb begin
    for (int g = 0; g < POST_GROUPS; g++) begin
      if (post_readout_now[g]) begin
        post_read_enable[g] = (group_reading_out[g] & group_last[g]) ? credit_two : credit_one;
      end else begin
        post_read_enable[g] = group_decode_enable[g];
      end
      post_read_address[g] = abort[g] ? {group_address[g][5], 5'd0} : group_address[g];
    end
  end

  // read token and its pipeline
  always_comb begin
    token_now.pass = pass;
    token_now.layer = layer;
    token_now.edge_index = edge_index;
    token_now.column = EDGE_COLUMN[layer][edge_index];
    token_now.shift = EDGE_SHIFT[layer][edge_index];
    token_now.first = (iteration == 4'd1) & ~boundary[CENTRAL_GROUP];
    token_now.slot = slot;
  end

  always_ff @(posedge clk) begin
    token[1] <= token_now;
    for (int n = 2; n <= 5; n++) begin
      token[n] <= token[n-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[4:1], read_now & ~to_readout[CENTRAL_GROUP]};
    end
  end

  // edge sign memory: read one cycle after the posterior, written by the second pass
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_read_enable <= 1'b0;
    end else begin
      edge_read_enable <= read_now & ~to_readout[EDGE_GROUP];
    end
    edge_read_address <= 7'(18 * layer) + 7'(edge_index);
  end

  assign edge_write_enable = token_valid[4] & token[4].pass;
  assign edge_write_address = 7'(18 * token[4].layer) + 7'(token[4].edge_index);

  // shifters
  assign forward_shift = token[1].shift;
  assign forward_enable = token_valid[2];
  assign reverse_shift = token[4].shift;
  assign reverse_bypass = ~(token_valid[4] & token[4].pass);
  assign reverse_enable = (token_valid[5] & token[5].pass) | ingress_write;
  assign decoder_write_soon = token_valid[4] & token[4].pass;

  // posterior writes and syndrome update, from the decoder or the ingress
  assign write_decoder = token_valid[5] & token[5].pass;
  assign write_column = write_decoder ? token[5].column : ingress_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      post_write_enable <= '0;
      update <= 1'b0;
    end else begin
      post_write_enable <= {POST_GROUPS{write_decoder | ingress_write}};
      update <= write_decoder | ingress_write;
    end
    for (int g = 0; g < POST_GROUPS; g++) begin
      post_write_address[g] <= write_decoder ? {token[5].slot, token[5].column} : {ingress_slot, ingress_column};
    end
    update_decoder <= write_decoder;
    update_replace <= ~write_decoder & (ingress_column == 5'd0);
    update_bank <= write_decoder ? token[5].slot : ingress_slot;
    row_enable <= COLUMN_ROWS[write_column];
    row_shift <= COLUMN_SHIFTS[write_column];
  end

  // check memory: layer r writes its new values in cycles 36r+22 to 36r+25,
  // after its first pass, and reads the next layer's in 36r+26 to 36r+29
  assign check_enable = read_now & pass & (edge_index >= 5'd4) & (edge_index <= 5'd11);
  assign check_write_enable = ~edge_index[3];
  assign check_address = edge_index[3] ? {2'd0, layer + 2'd1, edge_index[1:0]} : {2'd0, layer, edge_index[1:0]};

  // check read data reaches the lanes two cycles after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      check_load <= 1'b0;
    end else begin
      check_load <= check_enable & ~check_write_enable;
    end
  end

  // lane controls, one set of registers for each lane group
  always_ff @(posedge clk) begin
    for (int g = 0; g < LANE_GROUPS; g++) begin
      if (reset) begin
        lane_valid[1][g] <= 1'b0;
        lane_valid[2][g] <= 1'b0;
        lane_valid[3][g] <= 1'b0;
        lane_transfer[g] <= 1'b0;
        lane_accumulate[g] <= 1'b0;
        lane_load_plane[g] <= 1'b0;
      end else begin
        lane_valid[1][g] <= read_now & ~to_readout[LANE_GROUP + g];
        lane_valid[2][g] <= lane_valid[1][g];
        lane_valid[3][g] <= lane_valid[2][g];
        lane_transfer[g] <= lane_valid[1][g] & ~token[1].pass & (token[1].edge_index == 5'd0);
        lane_accumulate[g] <= lane_valid[3][g] & ~token[3].pass;
        lane_load_plane[g] <= check_load;
      end
      lane_transfer_clear[g] <= token[1].first;
      lane_edge_1[g] <= token[2].edge_index;
      lane_first_edge[g] <= token[3].edge_index == 5'd0;
      lane_edge_2[g] <= token[3].edge_index;
      lane_plane_select[g] <= next_edge[1:0];
    end
  end

  // the next read follows the iteration's last flag update in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      final_update[6] <= 1'b0;
      final_update[7] <= 1'b0;
    end else begin
      final_update[6] <= write_decoder & (token[5].layer == 2'd3) & (token[5].edge_index == 5'd17);
      final_update[7] <= final_update[6];
    end
  end

  next_read_after_update : assert property (@(posedge clk) disable iff (reset)
    final_update[7] |=> (post_read_enable == 8'hff) || (to_readout[CENTRAL_GROUP] && !credit_one))
    else $error("sdfec_ctrl: no posterior read in the cycle after the iteration's last flag update");

  first_column_after_update : assert property (@(posedge clk) disable iff (reset)
    final_update[7] |=> (post_read_address[0][4:0] == 5'd0))
    else $error("sdfec_ctrl: the read after the iteration's last flag update is not column 0");

endmodule
