module tb_sdfec_axi;

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         test_mode;
  logic         core_port_clear;
  logic         core_reset;
  logic         core_clear;
  logic         axi_port_clear;
  logic         axi_reset;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         count_codeword;
  logic         count_failure;
  logic [3:0]   count_iterations;
  logic         count_framing;
  logic [3:0]   default_cap;
  logic [62:0]  weight_thresholds;
  logic [55:0]  estimate_thresholds;
  logic [511:0] table_entries;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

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

  sdfec_axi u_dut (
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

  // axi_clk rises on every second rising edge of clk. The master drives one
  // time unit after an edge and the checks sample at the falling edge of clk,
  // so neither races the registers.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #2;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #2;
      clk = 1'b0;
    end
  end

  // register map
  function automatic logic offset_mapped(logic [11:0] offset);
    int word;
    word = int'(offset[11:2]);
    if (offset[1:0] != 2'b00) begin
      return 1'b0;
    end
    return word == 0 || (word >= 4 && word <= 10) || (word >= 12 && word <= 18) || (word >= 32 && word <= 35) || (word >= 64 && word <= 79);
  endfunction

  function automatic logic core_offset(logic [11:0] offset);
    return offset == 12'h080 || offset == 12'h084 || offset == 12'h088 || offset == 12'h08c;
  endfunction

  // model of the registers and counters
  logic [3:0]  model_control;
  logic [8:0]  model_weight [7];
  logic [7:0]  model_estimate [7];
  logic [31:0] model_table [16];
  logic [31:0] model_counter [4];
  int          clear_left [4];
  logic        event_registered [4];
  logic [3:0]  iterations_registered;
  logic        expect_write_ready;
  logic        expect_bvalid;
  logic [1:0]  expect_bresp;
  logic        expect_read_ready;
  logic        expect_rvalid;
  logic [31:0] expect_rdata;
  logic [1:0]  expect_rresp;
  logic        checking;
  int          errors;
  int          writes_done;
  int          reads_done;
  int          held_cycles;
  int          lost_responses;

  function automatic void reset_registers();
    logic [8:0] weights [7];
    logic [7:0] estimates [7];
    weights = '{9'd4, 9'd8, 9'd16, 9'd24, 9'd32, 9'd48, 9'd64};
    estimates = '{8'd16, 8'd32, 8'd48, 8'd64, 8'd96, 8'd128, 8'd192};
    model_control = 4'd8;
    for (int k = 0; k < 7; k++) begin
      model_weight[k] = weights[k];
      model_estimate[k] = estimates[k];
    end
    for (int n = 0; n < 16; n++) begin
      model_table[n] = 32'h0808_0808;
    end
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] offset);
    int word;
    word = int'(offset[11:2]);
    if (!offset_mapped(offset)) begin
      return 32'd0;
    end
    if (word == 0) begin
      return {28'd0, model_control};
    end
    if (word >= 4 && word <= 10) begin
      return {23'd0, model_weight[word - 4]};
    end
    if (word >= 12 && word <= 18) begin
      return {24'd0, model_estimate[word - 12]};
    end
    if (word >= 32 && word <= 35) begin
      return model_counter[word - 32];
    end
    return model_table[word - 64];
  endfunction

  function automatic void model_write(logic [11:0] offset, logic [31:0] data, logic [3:0] strobe);
    int word;
    word = int'(offset[11:2]);
    if (!offset_mapped(offset)) begin
      return;
    end
    if (word == 0 && strobe[0]) begin
      model_control = data[3:0];
    end
    if (word >= 4 && word <= 10) begin
      if (strobe[0]) begin
        model_weight[word - 4][7:0] = data[7:0];
      end
      if (strobe[1]) begin
        model_weight[word - 4][8] = data[8];
      end
    end
    if (word >= 12 && word <= 18 && strobe[0]) begin
      model_estimate[word - 12] = data[7:0];
    end
    if (word >= 32 && word <= 35) begin
      clear_left[word - 32] = -2;
    end
    if (word >= 64 && word <= 79) begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          model_table[word - 64][8*b +: 8] = data[8*b +: 8];
        end
      end
    end
  endfunction

  function automatic void error(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  // halfway through a clk cycle: outputs after the last edge against the model,
  // then the model takes the coming edge, which is an axi_clk edge when axi_clk is low
  always @(negedge clk) begin
    logic write_transfer;
    logic read_transfer;
    logic [31:0] read_value;
    logic [3:0] counted;

    if (!axi_clk) begin
      if (checking) begin
        if (s_axi_awready !== s_axi_wready) begin
          error("awready and wready differ");
        end
        if (s_axi_awready !== expect_write_ready) begin
          error($sformatf("awready %b, expected %b", s_axi_awready, expect_write_ready));
        end
        if (s_axi_bvalid !== expect_bvalid || (expect_bvalid && s_axi_bresp !== expect_bresp)) begin
          error($sformatf("bvalid %b bresp %0d, expected %b %0d", s_axi_bvalid, s_axi_bresp, expect_bvalid, expect_bresp));
        end
        if (s_axi_arready !== expect_read_ready) begin
          error($sformatf("arready %b, expected %b", s_axi_arready, expect_read_ready));
        end
        if (s_axi_rvalid !== expect_rvalid || (expect_rvalid && {s_axi_rresp, s_axi_rdata} !== {expect_rresp, expect_rdata})) begin
          error($sformatf("rvalid %b rresp %0d rdata %h, expected %b %0d %h", s_axi_rvalid, s_axi_rresp, s_axi_rdata, expect_rvalid, expect_rresp, expect_rdata));
        end
        if (default_cap !== model_control) begin
          error("default_cap differs from CONTROL");
        end
        for (int k = 0; k < 7; k++) begin
          if (weight_thresholds[9*k +: 9] !== model_weight[k] || estimate_thresholds[8*k +: 8] !== model_estimate[k]) begin
            error($sformatf("threshold output %0d differs", k));
          end
        end
        for (int n = 0; n < 16; n++) begin
          if (table_entries[32*n +: 32] !== model_table[n]) begin
            error($sformatf("table output word %0d differs", n));
          end
        end
      end

      write_transfer = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
      read_transfer = s_axi_arready & s_axi_arvalid;
      if (write_transfer) begin
        writes_done++;
      end
      if (read_transfer) begin
        reads_done++;
      end
      if ((s_axi_awvalid && s_axi_wvalid && core_offset(s_axi_awaddr) && core_clear) || (s_axi_arvalid && core_offset(s_axi_araddr) && core_clear)) begin
        held_cycles++;
      end
      if (s_axi_bvalid && axi_port_clear) begin
        lost_responses++;
      end

      // write channel
      expect_write_ready = ~axi_port_clear & s_axi_awvalid & s_axi_wvalid & ~s_axi_awready & ~s_axi_bvalid & ~(core_offset(s_axi_awaddr) & core_clear);
      if (axi_port_clear) begin
        expect_bvalid = 1'b0;
      end else if (write_transfer) begin
        expect_bvalid = 1'b1;
        expect_bresp = offset_mapped(s_axi_awaddr) ? OKAY : SLVERR;
      end else if (s_axi_bready) begin
        expect_bvalid = 1'b0;
      end

      // read channel, data from before this edge
      read_value = model_read(s_axi_araddr);
      expect_read_ready = ~axi_port_clear & s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid & ~(core_offset(s_axi_araddr) & core_clear);
      if (axi_port_clear) begin
        expect_rvalid = 1'b0;
      end else if (read_transfer) begin
        expect_rvalid = 1'b1;
        expect_rdata = read_value;
        expect_rresp = offset_mapped(s_axi_araddr) ? OKAY : SLVERR;
      end else if (s_axi_rready) begin
        expect_rvalid = 1'b0;
      end

      if (axi_reset) begin
        reset_registers();
      end else if (write_transfer) begin
        model_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
      end
    end

    // counters take the events registered at the last edge, and a clear from
    // the last axi edge acts at this edge and the next
    for (int i = 0; i < 4; i++) begin
      if (core_reset) begin
        model_counter[i] = 32'd0;
      end else if (clear_left[i] > 0) begin
        model_counter[i] = 32'd0;
      end else if (event_registered[i]) begin
        model_counter[i] = model_counter[i] + ((i == 2) ? {28'd0, iterations_registered} : 32'd1);
      end
      counted[i] = (i == 0) ? count_codeword : (i == 1) ? count_failure : (i == 2) ? count_codeword : count_framing;
      event_registered[i] = counted[i] & ~core_reset;
      if (clear_left[i] > 0) begin
        clear_left[i]--;
      end else if (clear_left[i] < 0) begin
        clear_left[i] = 2;
      end
    end
    iterations_registered = count_iterations;
  end

  // counter events, at random or not at all
  int event_rate;

  always @(posedge clk) begin
    count_codeword <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
    count_failure <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
    count_framing <= (event_rate > 0) && ($urandom_range(1, 100) <= event_rate);
    count_iterations <= 4'($urandom_range(1, 15));
  end

  // master; each task starts and ends just after an axi_clk edge
  logic [1:0]  last_bresp;
  logic [1:0]  last_rresp;
  logic [31:0] last_rdata;
  logic        last_complete;

  task automatic step();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  task automatic axi_write(logic [11:0] offset, logic [31:0] data, logic [3:0] strobe, int address_lead = 0);
    int cycles;
    logic done;
    last_complete = 1'b0;
    s_axi_awaddr = offset;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = ($urandom_range(0, 1) == 1);
    if (address_lead > 0) begin
      idle(address_lead);
    end
    s_axi_wvalid = 1'b1;
    cycles = 0;
    do begin
      done = s_axi_awready;
      step();
      cycles++;
    end while (!done && cycles < 60);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    if (!done) begin
      return;
    end
    cycles = 0;
    do begin
      last_bresp = s_axi_bresp;
      last_complete = s_axi_bvalid && s_axi_bready;
      step();
      cycles++;
      s_axi_bready = ($urandom_range(0, 2) != 0);
    end while (!last_complete && cycles < 20);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] offset);
    int cycles;
    logic done;
    last_complete = 1'b0;
    s_axi_araddr = offset;
    s_axi_arvalid = 1'b1;
    s_axi_rready = ($urandom_range(0, 1) == 1);
    cycles = 0;
    do begin
      done = s_axi_arready;
      step();
      cycles++;
    end while (!done && cycles < 60);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    if (!done) begin
      return;
    end
    cycles = 0;
    do begin
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
      last_complete = s_axi_rvalid && s_axi_rready;
      step();
      cycles++;
      s_axi_rready = ($urandom_range(0, 2) != 0);
    end while (!last_complete && cycles < 20);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] offset, logic [31:0] data, logic [1:0] response);
    axi_read(offset);
    if (!last_complete || last_rdata !== data || last_rresp !== response) begin
      error($sformatf("read of %h gave %h response %0d, expected %h response %0d", offset, last_rdata, last_rresp, data, response));
    end
  endtask

  task automatic expect_write(logic [11:0] offset, logic [31:0] data, logic [3:0] strobe, logic [1:0] response);
    axi_write(offset, data, strobe);
    if (!last_complete || last_bresp !== response) begin
      error($sformatf("write of %h gave response %0d, expected %0d", offset, last_bresp, response));
    end
  endtask

  function automatic logic [11:0] draw_offset();
    int kind;
    kind = $urandom_range(0, 9);
    if (kind == 0) begin
      return 12'h000;
    end else if (kind == 1) begin
      return 12'h010 + 12'(4 * $urandom_range(0, 6));
    end else if (kind == 2) begin
      return 12'h030 + 12'(4 * $urandom_range(0, 6));
    end else if (kind <= 4) begin
      return 12'h080 + 12'(4 * $urandom_range(0, 3));
    end else if (kind <= 7) begin
      return 12'h100 + 12'(4 * $urandom_range(0, 15));
    end
    return 12'($urandom);
  endfunction

  task automatic random_access();
    logic [11:0] offset;
    offset = draw_offset();
    if ($urandom_range(0, 1) == 0) begin
      axi_write(offset, $urandom, 4'($urandom), $urandom_range(0, 1) * $urandom_range(0, 3));
    end else begin
      axi_read(offset);
    end
    idle($urandom_range(0, 2));
  endtask

  // pulse the core reset or the AXI reset after a random delay
  task automatic pulse_reset(logic core, int delay, int width);
    idle(delay);
    if (core) begin
      rst_n = 1'b0;
    end else begin
      axi_rst_n = 1'b0;
    end
    repeat (width) @(posedge clk);
    #1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  initial begin
    logic [8:0] weights [7];
    logic [7:0] estimates [7];
    errors = 0;
    writes_done = 0;
    reads_done = 0;
    held_cycles = 0;
    lost_responses = 0;
    checking = 1'b0;
    event_rate = 0;
    for (int i = 0; i < 4; i++) begin
      clear_left[i] = 0;
      event_registered[i] = 1'b0;
    end
    iterations_registered = 4'd0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    idle(6);
    checking = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    idle(4);

    // reset values
    weights = '{9'd4, 9'd8, 9'd16, 9'd24, 9'd32, 9'd48, 9'd64};
    estimates = '{8'd16, 8'd32, 8'd48, 8'd64, 8'd96, 8'd128, 8'd192};
    expect_read(12'h000, 32'h0000_0008, OKAY);
    for (int k = 0; k < 7; k++) begin
      expect_read(12'h010 + 12'(4 * k), {23'd0, weights[k]}, OKAY);
      expect_read(12'h030 + 12'(4 * k), {24'd0, estimates[k]}, OKAY);
    end
    for (int i = 0; i < 4; i++) begin
      expect_read(12'h080 + 12'(4 * i), 32'd0, OKAY);
    end
    for (int n = 0; n < 16; n++) begin
      expect_read(12'h100 + 12'(4 * n), 32'h0808_0808, OKAY);
    end

    // unnamed bits, byte strobes and unmapped offsets
    expect_write(12'h000, 32'hffff_fff5, 4'b1111, OKAY);
    expect_read(12'h000, 32'h0000_0005, OKAY);
    expect_write(12'h014, 32'hffff_ffff, 4'b0010, OKAY);
    expect_read(12'h014, 32'h0000_0108, OKAY);
    expect_write(12'h014, 32'h0000_0033, 4'b0001, OKAY);
    expect_read(12'h014, 32'h0000_0133, OKAY);
    expect_write(12'h048, 32'h1234_56ab, 4'b1110, OKAY);
    expect_read(12'h048, 32'h0000_00c0, OKAY);
    expect_write(12'h13c, 32'haabb_ccdd, 4'b0101, OKAY);
    expect_read(12'h13c, 32'h08bb_08dd, OKAY);
    expect_write(12'h004, 32'hffff_ffff, 4'b1111, SLVERR);
    expect_read(12'h004, 32'd0, SLVERR);
    expect_write(12'h001, 32'hffff_ffff, 4'b1111, SLVERR);
    expect_read(12'h001, 32'd0, SLVERR);
    expect_read(12'h04c, 32'd0, SLVERR);
    expect_read(12'h090, 32'd0, SLVERR);
    expect_read(12'h140, 32'd0, SLVERR);
    expect_read(12'hffc, 32'd0, SLVERR);
    expect_read(12'h000, 32'h0000_0005, OKAY);

    // counters: sums, a clear without strobes and the wrap at 2^32
    event_rate = 30;
    idle(40);
    event_rate = 0;
    idle(2);
    for (int i = 0; i < 4; i++) begin
      expect_read(12'h080 + 12'(4 * i), model_counter[i], OKAY);
    end
    expect_write(12'h088, 32'd0, 4'b0000, OKAY);
    expect_read(12'h088, 32'd0, OKAY);
    force u_dut.framing_errors = 32'hffff_fffe;
    model_counter[3] = 32'hffff_fffe;
    step();
    release u_dut.framing_errors;
    event_rate = 50;
    idle(6);
    event_rate = 0;
    idle(2);
    if (model_counter[3] >= 32'hffff_fffe || model_counter[3] == 32'd0) begin
      error("framing counter did not reach the wrap");
    end
    expect_read(12'h08c, model_counter[3], OKAY);

    // address before data, and a write and a read of one register at one edge
    axi_write(12'h100, 32'h1111_2222, 4'b1111, 3);
    fork
      axi_write(12'h104, 32'h3333_4444, 4'b1111);
      axi_read(12'h104);
    join
    if (last_rdata !== 32'h0808_0808) begin
      error("a read at the edge of a write did not return the old value");
    end
    expect_read(12'h104, 32'h3333_4444, OKAY);

    // random traffic with counting
    event_rate = 20;
    for (int n = 0; n < 400; n++) begin
      fork
        random_access();
        random_access();
      join
    end

    // core reset alone, in the middle of traffic, and an access right after it
    for (int n = 0; n < 60; n++) begin
      fork
        pulse_reset(1'b1, $urandom_range(0, 8), $urandom_range(1, 12));
        begin
          for (int m = 0; m < 8; m++) begin
            random_access();
          end
        end
        begin
          for (int m = 0; m < 8; m++) begin
            axi_read(12'h080 + 12'(4 * $urandom_range(0, 3)));
          end
        end
      join
    end

    // AXI reset alone, in the middle of traffic, and an access right after it
    for (int n = 0; n < 60; n++) begin
      fork
        pulse_reset(1'b0, $urandom_range(0, 8), $urandom_range(1, 8));
        begin
          for (int m = 0; m < 8; m++) begin
            random_access();
          end
        end
        begin
          for (int m = 0; m < 8; m++) begin
            random_access();
          end
        end
      join
    end

    // the first access after each reset
    event_rate = 0;
    rst_n = 1'b0;
    idle(6);
    rst_n = 1'b1;
    expect_read(12'h080, 32'd0, OKAY);
    axi_rst_n = 1'b0;
    idle(6);
    axi_rst_n = 1'b1;
    expect_write(12'h000, 32'h0000_0003, 4'b0001, OKAY);
    expect_read(12'h000, 32'h0000_0003, OKAY);

    event_rate = 0;
    idle(10);
    if (held_cycles == 0 || lost_responses == 0) begin
      error($sformatf("no access held by a core reset (%0d) or no response lost to an AXI reset (%0d)", held_cycles, lost_responses));
    end
    $display("%0d writes, %0d reads, %0d cycles held by a core reset, %0d responses lost to an AXI reset", writes_done, reads_done, held_cycles, lost_responses);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
