module sdfec #(
  parameter int LANES = 64
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic [383:0] llr_data,
  output logic         llr_ready,

  output logic         hd_valid,
  output logic         hd_last,
  output logic [63:0]  hd_data,
  input  logic         hd_ready,

  input  logic         chain_w_valid,
  input  logic [7:0]   chain_w_estimate,
  input  logic [3:0]   chain_w_depth,
  input  logic [7:0]   chain_w_iterations,
  output logic         chain_e_valid,
  output logic [7:0]   chain_e_estimate,
  output logic [3:0]   chain_e_depth,
  output logic [7:0]   chain_e_iterations,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANE_GROUPS = 8;
  localparam int GROUP_LANES = LANES / LANE_GROUPS;
  localparam int GROUPS = 8 + 1 + LANE_GROUPS + 1;

  // the schedule, the memories and the shifters are built for 64 lanes only
  if (LANES != 64) begin : gen_lanes_check
    $error("sdfec: LANES must be 64");
  end

  // resets
  logic core_port_clear;
  logic core_reset;
  logic core_clear;
  logic axi_port_clear;
  logic axi_reset;

  reset_sync #(.LEAD(2)) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .port_clear (core_port_clear),
    .reset      (core_reset)
  );

  reset_sync #(.LEAD(1)) u_axi_reset (
    .clk        (axi_clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .port_clear (axi_port_clear),
    .reset      (axi_reset)
  );

  assign core_clear = core_port_clear | core_reset;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // configuration and counters
  logic         count_codeword;
  logic         count_failure;
  logic [3:0]   count_iterations;
  logic         count_framing;
  logic [3:0]   default_cap;
  logic [62:0]  weight_thresholds;
  logic [55:0]  estimate_thresholds;
  logic [511:0] table_entries;

  sdfec_axi u_axi (
    .axi_clk             (axi_clk),
    .axi_port_clear      (axi_port_clear),
    .axi_reset           (axi_reset),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .clk                 (clk),
    .core_clear          (core_clear),
    .core_reset          (core_reset),
    .count_codeword      (count_codeword),
    .count_failure       (count_failure),
    .count_iterations    (count_iterations),
    .count_framing       (count_framing),
    .default_cap         (default_cap),
    .weight_thresholds   (weight_thresholds),
    .estimate_thresholds (estimate_thresholds),
    .table_entries       (table_entries)
  );

  // chain
  logic       own_update;
  logic [3:0] own_depth;
  logic [3:0] own_iterations;
  logic [7:0] estimate;

  sdfec_chain u_chain (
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
    .own_depth_in       (own_depth),
    .own_iterations_in  (own_iterations),
    .estimate           (estimate)
  );

  // governor
  logic         governor_start;
  logic [255:0] flags;
  logic         governor_done;
  logic [3:0]   governor_cap;
  logic [3:0]   governor_depth;
  logic [8:0]   governor_weight;
  logic [2:0]   governor_weight_bin;
  logic [2:0]   governor_estimate_bin;
  logic [7:0]   governor_estimate;

  sdfec_governor u_governor (
    .clk                 (clk),
    .reset               (core_reset),
    .start               (governor_start),
    .flags               (flags),
    .estimate            (estimate),
    .weight_thresholds   (weight_thresholds),
    .estimate_thresholds (estimate_thresholds),
    .table_entries       (table_entries),
    .lookup_done         (governor_done),
    .cap                 (governor_cap),
    .depth               (governor_depth),
    .weight              (governor_weight),
    .weight_bin          (governor_weight_bin),
    .estimate_bin        (governor_estimate_bin),
    .estimate_used       (governor_estimate)
  );

  // controller
  logic [1:0]   loaded;
  logic         decode_slot;
  logic         release_slot;
  logic         credit_one;
  logic         credit_two;
  logic         readout_issue;
  logic         readout_last;
  logic [3:0]   result_iterations;
  logic [3:0]   result_cap;
  logic         result_clean;
  logic         ingress_write;
  logic [4:0]   ingress_column;
  logic         ingress_slot;
  logic         decoder_write_soon;
  logic         cap_reached;
  logic         boundary_next;
  logic [3:0]   zero [GROUPS];
  logic [GROUPS-1:0] cap_copy;
  logic [GROUPS-1:0] boundary;
  logic         update;
  logic         update_decoder;
  logic         update_replace;
  logic         update_bank;
  logic [3:0]   row_enable;
  logic [23:0]  row_shift;
  logic [7:0]   post_read_enable;
  logic [5:0]   post_read_address [8];
  logic [7:0]   post_write_enable;
  logic [5:0]   post_write_address [8];
  logic [5:0]   forward_shift;
  logic         forward_enable;
  logic [5:0]   reverse_shift;
  logic         reverse_bypass;
  logic         reverse_enable;
  logic         edge_read_enable;
  logic [6:0]   edge_read_address;
  logic         edge_write_enable;
  logic [6:0]   edge_write_address;
  logic         check_enable;
  logic         check_write_enable;
  logic [5:0]   check_address;
  logic [LANE_GROUPS-1:0] lane_load_plane;
  logic [LANE_GROUPS-1:0] lane_transfer;
  logic [LANE_GROUPS-1:0] lane_transfer_clear;
  logic [1:0]   lane_plane_select [LANE_GROUPS];
  logic [4:0]   lane_edge_1 [LANE_GROUPS];
  logic [LANE_GROUPS-1:0] lane_accumulate;
  logic [LANE_GROUPS-1:0] lane_first_edge;
  logic [4:0]   lane_edge_2 [LANE_GROUPS];

  sdfec_ctrl #(.LANE_GROUPS(LANE_GROUPS)) u_ctrl (
    .clk                 (clk),
    .reset               (core_reset),
    .default_cap         (default_cap),
    .governor_start      (governor_start),
    .governor_done       (governor_done),
    .governor_cap        (governor_cap),
    .loaded              (loaded),
    .decode_slot         (decode_slot),
    .release_slot        (release_slot),
    .credit_one          (credit_one),
    .credit_two          (credit_two),
    .readout_issue       (readout_issue),
    .readout_last        (readout_last),
    .result_iterations   (result_iterations),
    .result_cap          (result_cap),
    .result_clean        (result_clean),
    .ingress_write       (ingress_write),
    .ingress_column      (ingress_column),
    .ingress_slot        (ingress_slot),
    .decoder_write_soon  (decoder_write_soon),
    .cap_reached         (cap_reached),
    .boundary_next       (boundary_next),
    .zero                (zero),
    .cap_copy            (cap_copy),
    .boundary            (boundary),
    .update              (update),
    .update_decoder      (update_decoder),
    .update_replace      (update_replace),
    .update_bank         (update_bank),
    .row_enable          (row_enable),
    .row_shift           (row_shift),
    .post_read_enable    (post_read_enable),
    .post_read_address   (post_read_address),
    .post_write_enable   (post_write_enable),
    .post_write_address  (post_write_address),
    .forward_shift       (forward_shift),
    .forward_enable      (forward_enable),
    .reverse_shift       (reverse_shift),
    .reverse_bypass      (reverse_bypass),
    .reverse_enable      (reverse_enable),
    .edge_read_enable    (edge_read_enable),
    .edge_read_address   (edge_read_address),
    .edge_write_enable   (edge_write_enable),
    .edge_write_address  (edge_write_address),
    .check_enable        (check_enable),
    .check_write_enable  (check_write_enable),
    .check_address       (check_address),
    .lane_load_plane     (lane_load_plane),
    .lane_transfer       (lane_transfer),
    .lane_transfer_clear (lane_transfer_clear),
    .lane_plane_select   (lane_plane_select),
    .lane_edge_1         (lane_edge_1),
    .lane_accumulate     (lane_accumulate),
    .lane_first_edge     (lane_first_edge),
    .lane_edge_2         (lane_edge_2)
  );

  // posterior memory, memory lanes 8m to 8m+7 in macro m
  logic [511:0] post_read_data;
  logic [511:0] post_write_data;
  logic [63:0]  read_sign;
  logic [63:0]  write_sign;

  for (genvar m = 0; m < 8; m++) begin : gen_post
    ram_post u_post (
      .clk           (clk),
      .read_enable   (post_read_enable[m]),
      .read_address  (post_read_address[m]),
      .read_data     (post_read_data[64*m +: 64]),
      .write_enable  (post_write_enable[m]),
      .write_address (post_write_address[m]),
      .write_data    (post_write_data[64*m +: 64])
    );
  end

  for (genvar j = 0; j < 64; j++) begin : gen_sign
    assign read_sign[j] = post_read_data[8*j + 7];
    assign write_sign[j] = post_write_data[8*j + 7];
  end

  // ingress and egress
  sdfec_io u_io (
    .clk                   (clk),
    .port_clear            (core_port_clear),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .llr_valid             (llr_valid),
    .llr_last              (llr_last),
    .llr_ready             (llr_ready),
    .hd_valid              (hd_valid),
    .hd_last               (hd_last),
    .hd_data               (hd_data),
    .hd_ready              (hd_ready),
    .ingress_write         (ingress_write),
    .ingress_column        (ingress_column),
    .ingress_slot          (ingress_slot),
    .loaded                (loaded),
    .decoder_write_soon    (decoder_write_soon),
    .decode_slot           (decode_slot),
    .release_slot          (release_slot),
    .readout_issue         (readout_issue),
    .readout_last          (readout_last),
    .credit_one            (credit_one),
    .credit_two            (credit_two),
    .read_sign             (read_sign),
    .result_iterations     (result_iterations),
    .result_cap            (result_cap),
    .result_clean          (result_clean),
    .governor_depth        (governor_depth),
    .governor_weight       (governor_weight),
    .governor_weight_bin   (governor_weight_bin),
    .governor_estimate_bin (governor_estimate_bin),
    .governor_estimate     (governor_estimate),
    .own_update            (own_update),
    .own_depth             (own_depth),
    .own_iterations        (own_iterations),
    .count_codeword        (count_codeword),
    .count_failure         (count_failure),
    .count_iterations      (count_iterations),
    .count_framing         (count_framing)
  );

  // shifters around the lanes
  logic [511:0] shifted;
  logic [511:0] lane_result;
  logic [511:0] ingress_data;

  for (genvar j = 0; j < 64; j++) begin : gen_extend
    assign ingress_data[8*j +: 8] = {{2{llr_data[6*j + 5]}}, llr_data[6*j +: 6]};
  end

  sdfec_shift #(.REVERSE(0)) u_fwd (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .shift_next  (forward_shift),
    .bypass_next (1'b0),
    .enable      (forward_enable),
    .data_in     (post_read_data),
    .bypass_data ('0),
    .data_out    (shifted)
  );

  sdfec_shift #(.REVERSE(1)) u_rev (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .shift_next  (reverse_shift),
    .bypass_next (reverse_bypass),
    .enable      (reverse_enable),
    .data_in     (lane_result),
    .bypass_data (ingress_data),
    .data_out    (post_write_data)
  );

  // edge signs and check values
  logic [63:0]  edge_read_data;
  logic [63:0]  edge_write_data;
  logic [255:0] check_read_data;
  logic [255:0] check_write_data;

  ram_edge u_edge (
    .clk           (clk),
    .read_enable   (edge_read_enable),
    .read_address  (edge_read_address),
    .read_data     (edge_read_data),
    .write_enable  (edge_write_enable),
    .write_address (edge_write_address),
    .write_data    (edge_write_data)
  );

  ram_check u_check (
    .clk          (clk),
    .enable       (check_enable),
    .write_enable (check_write_enable),
    .address      (check_address),
    .write_data   (check_write_data),
    .read_data    (check_read_data)
  );

  // check lanes, 0 to 31 in the west wing and 32 to 63 in the east
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    sdfec_lane u_lane (
      .clk            (clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .load_plane     (lane_load_plane[i / GROUP_LANES]),
      .plane_in       (check_read_data[4*i +: 4]),
      .transfer       (lane_transfer[i / GROUP_LANES]),
      .transfer_clear (lane_transfer_clear[i / GROUP_LANES]),
      .plane_select   (lane_plane_select[i / GROUP_LANES]),
      .plane_out      (check_write_data[4*i +: 4]),
      .posterior      (shifted[8*i +: 8]),
      .edge_sign      (edge_read_data[i]),
      .edge_index_1   (lane_edge_1[i / GROUP_LANES]),
      .accumulate     (lane_accumulate[i / GROUP_LANES]),
      .first_edge     (lane_first_edge[i / GROUP_LANES]),
      .edge_index_2   (lane_edge_2[i / GROUP_LANES]),
      .q_sign         (edge_write_data[i]),
      .posterior_new  (lane_result[8*i +: 8])
    );
  end

  // syndrome and stop decision inputs
  sdfec_syndrome #(.GROUPS(GROUPS)) u_syndrome (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .read_sign      (read_sign),
    .write_sign     (write_sign),
    .update         (update),
    .update_decoder (update_decoder),
    .update_replace (update_replace),
    .update_bank    (update_bank),
    .row_enable     (row_enable),
    .row_shift      (row_shift),
    .decode_bank    (decode_slot),
    .cap_reached    (cap_reached),
    .boundary_next  (boundary_next),
    .flags          (flags),
    .zero           (zero),
    .cap_copy       (cap_copy),
    .boundary       (boundary)
  );

endmodule
