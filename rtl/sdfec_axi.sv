module sdfec_axi (
  input  logic         axi_clk,
  input  logic         axi_port_clear,
  input  logic         axi_reset,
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
  input  logic         clk,
  input  logic         core_clear,
  input  logic         core_reset,
  input  logic         count_codeword,
  input  logic         count_failure,
  input  logic [3:0]   count_iterations,
  input  logic         count_framing,
  output logic [3:0]   default_cap,
  output logic [62:0]  weight_thresholds,
  output logic [55:0]  estimate_thresholds,
  output logic [511:0] table_entries
);

  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] WEIGHT_WORD = 10'h004;
  localparam logic [9:0] ESTIMATE_WORD = 10'h00c;
  localparam logic [9:0] COUNTER_WORD = 10'h020;
  localparam logic [9:0] TABLE_WORD = 10'h040;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [8:0] WEIGHT_RESET [7] = '{9'd4, 9'd8, 9'd16, 9'd24, 9'd32, 9'd48, 9'd64};
  localparam logic [7:0] ESTIMATE_RESET [7] = '{8'd16, 8'd32, 8'd48, 8'd64, 8'd96, 8'd128, 8'd192};

  logic [9:0]  write_word;
  logic        write_core;
  logic        write_mapped;
  logic        write_ready;
  logic        write_transfer;
  logic        write_select;
  logic        write_response;
  logic [1:0]  write_status;
  logic [9:0]  read_word;
  logic        read_core;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        read_ready;
  logic        read_transfer;
  logic        read_response;
  logic [31:0] read_data;
  logic [1:0]  read_status;
  logic [3:0]  control;
  logic [8:0]  weight_threshold [7];
  logic [7:0]  estimate_threshold [7];
  logic [31:0] table_word [16];
  logic [3:0]  clear_request;
  logic [31:0] codewords;
  logic [31:0] failures;
  logic [31:0] iterations;
  logic [31:0] framing_errors;
  logic        codeword_event;
  logic        failure_event;
  logic [3:0]  iterations_event;
  logic        framing_event;

  // offsets off the 4-byte grid are unmapped
  function automatic logic offset_mapped(input logic [11:0] offset);
    logic [9:0] word;
    word = offset[11:2];
    offset_mapped = (offset[1:0] == 2'b00) & ((word == CONTROL_WORD)
                | (word >= WEIGHT_WORD && word < WEIGHT_WORD + 10'd7)
                | (word >= ESTIMATE_WORD && word < ESTIMATE_WORD + 10'd7)
                | (word >= COUNTER_WORD && word < COUNTER_WORD + 10'd4)
                | (word >= TABLE_WORD && word < TABLE_WORD + 10'd16));
  endfunction

  // write channel
  assign write_word = s_axi_awaddr[11:2];
  assign write_core = (s_axi_awaddr[11:4] == COUNTER_WORD[9:2]) && (s_axi_awaddr[1:0] == 2'b00);
  assign write_mapped = offset_mapped(s_axi_awaddr);
  assign write_transfer = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_select = write_transfer & (s_axi_awaddr[1:0] == 2'b00);

  // core-domain offsets get no ready while the core is in reset
  always_ff @(posedge axi_clk) begin
    if (axi_port_clear) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
      write_status <= OKAY;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_response & ~(write_core & core_clear);
      if (write_transfer) begin
        write_response <= 1'b1;
        write_status <= write_mapped ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = write_status;

  // configuration registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      control <= 4'd8;
    end else if (write_select && write_word == CONTROL_WORD && s_axi_wstrb[0]) begin
      control <= s_axi_wdata[3:0];
    end
  end

  always_ff @(posedge axi_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (axi_reset) begin
        weight_threshold[k] <= WEIGHT_RESET[k];
      end else if (write_select && write_word == WEIGHT_WORD + 10'(k)) begin
        if (s_axi_wstrb[0]) begin
          weight_threshold[k][7:0] <= s_axi_wdata[7:0];
        end
        if (s_axi_wstrb[1]) begin
          weight_threshold[k][8] <= s_axi_wdata[8];
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    for (int k = 0; k < 7; k++) begin
      if (axi_reset) begin
        estimate_threshold[k] <= ESTIMATE_RESET[k];
      end else if (write_select && write_word == ESTIMATE_WORD + 10'(k) && s_axi_wstrb[0]) begin
        estimate_threshold[k] <= s_axi_wdata[7:0];
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    for (int n = 0; n < 16; n++) begin
      for (int b = 0; b < 4; b++) begin
        if (axi_reset) begin
          table_word[n][8*b +: 8] <= 8'h08;
        end else if (write_select && write_word == TABLE_WORD + 10'(n) && s_axi_wstrb[b]) begin
          table_word[n][8*b +: 8] <= s_axi_wdata[8*b +: 8];
        end
      end
    end
  end

  always_comb begin
    default_cap = control;
    for (int k = 0; k < 7; k++) begin
      weight_thresholds[9*k +: 9] = weight_threshold[k];
      estimate_thresholds[8*k +: 8] = estimate_threshold[k];
    end
    for (int n = 0; n < 16; n++) begin
      table_entries[32*n +: 32] = table_word[n];
    end
  end

  // counter clears, high for one axi_clk cycle and taken directly by the clk domain
  always_ff @(posedge axi_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (axi_reset) begin
        clear_request[i] <= 1'b0;
      end else begin
        clear_request[i] <= write_select && write_word == COUNTER_WORD + 10'(i);
      end
    end
  end

  // events are registered before counting, because the status beat's acceptance comes from the hd_ready pin
  always_ff @(posedge clk) begin
    if (core_reset) begin
      codeword_event <= 1'b0;
      failure_event <= 1'b0;
      iterations_event <= 4'd0;
      framing_event <= 1'b0;
    end else begin
      codeword_event <= count_codeword;
      failure_event <= count_failure;
      iterations_event <= count_iterations;
      framing_event <= count_framing;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (core_reset || clear_request[0]) begin
      codewords <= 32'd0;
    end else if (codeword_event) begin
      codewords <= codewords + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear_request[1]) begin
      failures <= 32'd0;
    end else if (failure_event) begin
      failures <= failures + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear_request[2]) begin
      iterations <= 32'd0;
    end else if (codeword_event) begin
      iterations <= iterations + {28'd0, iterations_event};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear_request[3]) begin
      framing_errors <= 32'd0;
    end else if (framing_event) begin
      framing_errors <= framing_errors + 32'd1;
    end
  end

  // read channel
  assign read_word = s_axi_araddr[11:2];
  assign read_core = (s_axi_araddr[11:4] == COUNTER_WORD[9:2]) && (s_axi_araddr[1:0] == 2'b00);
  assign read_transfer = read_ready & s_axi_arvalid;

  always_comb begin
    read_mapped = offset_mapped(s_axi_araddr);
    read_value = 32'd0;
    if (read_word == CONTROL_WORD) begin
      read_value = {28'd0, control};
    end
    for (int k = 0; k < 7; k++) begin
      if (read_word == WEIGHT_WORD + 10'(k)) begin
        read_value = {23'd0, weight_threshold[k]};
      end
      if (read_word == ESTIMATE_WORD + 10'(k)) begin
        read_value = {24'd0, estimate_threshold[k]};
      end
    end
    if (read_word == COUNTER_WORD) begin
      read_value = codewords;
    end
    if (read_word == COUNTER_WORD + 10'd1) begin
      read_value = failures;
    end
    if (read_word == COUNTER_WORD + 10'd2) begin
      read_value = iterations;
    end
    if (read_word == COUNTER_WORD + 10'd3) begin
      read_value = framing_errors;
    end
    for (int n = 0; n < 16; n++) begin
      if (read_word == TABLE_WORD + 10'(n)) begin
        read_value = table_word[n];
      end
    end
    if (!read_mapped) begin
      read_value = 32'd0;
    end
  end

  // as for writes, no ready for a core-domain offset while the core is in reset
  always_ff @(posedge axi_clk) begin
    if (axi_port_clear) begin
      read_ready <= 1'b0;
      read_response <= 1'b0;
      read_data <= 32'd0;
      read_status <= OKAY;
    end else begin
      read_ready <= s_axi_arvalid & ~read_ready & ~read_response & ~(read_core & core_clear);
      if (read_transfer) begin
        read_response <= 1'b1;
        read_data <= read_value;
        read_status <= read_mapped ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready;
  assign s_axi_rvalid = read_response;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = read_status;

endmodule
