module tb_memory_clocks;

  localparam int PINS = 5;

  logic         clk;
  logic         reset;
  logic         scan_en;
  logic         post_read_open;
  logic         post_read_enable;
  logic [5:0]   post_read_address;
  logic [63:0]  post_read_data;
  logic         post_write_enable;
  logic [5:0]   post_write_address;
  logic [63:0]  post_write_data;
  logic         edge_read_enable;
  logic [6:0]   edge_read_address;
  logic [63:0]  edge_read_data;
  logic         edge_write_enable;
  logic [6:0]   edge_write_address;
  logic [63:0]  edge_write_data;
  logic         check_enable;
  logic         check_write_enable;
  logic [5:0]   check_address;
  logic [255:0] check_write_data;
  logic [255:0] check_read_data;

  // reference model
  logic [63:0]  post_model [64];
  logic [63:0]  edge_model [128];
  logic [255:0] check_model [64];

  // reads taken by the macros at the last edge, due after the next
  logic         post_due;
  logic [63:0]  post_want;
  logic         post_lost;
  logic         edge_due;
  logic [63:0]  edge_want;
  logic         check_due;
  logic [255:0] check_want;

  // last word read, which read_data keeps while hold_check is set
  logic [63:0]  post_held;
  logic [63:0]  edge_held;
  logic [255:0] check_held;
  logic         hold_check;

  // rising edges on the macro clock pins
  int pulse_post_r;
  int pulse_post_w;
  int pulse_edge_r;
  int pulse_edge_w;
  int pulse_check;

  // cycles seen per pin: closed, open by its term alone, by reset alone, by scan_en alone
  int closed_cycles [PINS];
  int term_cycles [PINS];
  int reset_cycles [PINS];
  int scan_cycles [PINS];
  string pin_name [PINS];

  int errors;
  int reads;
  int reset_accesses;
  int lost_checked;
  bit close_gate;

  ram_post u_post (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_open     (post_read_open),
    .read_enable   (post_read_enable),
    .read_address  (post_read_address),
    .read_data     (post_read_data),
    .write_enable  (post_write_enable),
    .write_address (post_write_address),
    .write_data    (post_write_data)
  );

  ram_edge u_edge (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .read_enable   (edge_read_enable),
    .read_address  (edge_read_address),
    .read_data     (edge_read_data),
    .write_enable  (edge_write_enable),
    .write_address (edge_write_address),
    .write_data    (edge_write_data)
  );

  ram_check u_check (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .enable       (check_enable),
    .write_enable (check_write_enable),
    .address      (check_address),
    .write_data   (check_write_data),
    .read_data    (check_read_data)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #2 clk = ~clk;
    end
  end

  always @(posedge u_post.u_macro.rclk) pulse_post_r++;
  always @(posedge u_post.u_macro.wclk) pulse_post_w++;
  always @(posedge u_edge.u_macro.rclk) pulse_edge_r++;
  always @(posedge u_edge.u_macro.wclk) pulse_edge_w++;
  always @(posedge u_check.u_macro.clk) pulse_check++;

  function automatic int pulses(int p);
    case (p)
      0: return pulse_post_r;
      1: return pulse_post_w;
      2: return pulse_edge_r;
      3: return pulse_edge_w;
      default: return pulse_check;
    endcase
  endfunction

  function automatic logic [255:0] draw_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // all ports idle, addresses and data random
  task automatic quiet();
    reset = 1'b0;
    scan_en = 1'b0;
    post_read_open = 1'b0;
    post_read_enable = 1'b0;
    post_read_address = 6'($urandom);
    post_write_enable = 1'b0;
    post_write_address = 6'($urandom);
    post_write_data = 64'(draw_word());
    edge_read_enable = 1'b0;
    edge_read_address = 7'($urandom);
    edge_write_enable = 1'b0;
    edge_write_address = 7'($urandom);
    edge_write_data = 64'(draw_word());
    check_enable = 1'b0;
    check_write_enable = ($urandom_range(0, 1) == 1);
    check_address = 6'($urandom);
    check_write_data = draw_word();
  endtask

  // one clk edge; inputs are driven one time unit after the previous edge
  task automatic cycle();
    logic [PINS-1:0] term;
    logic            open;
    int              counted [PINS];
    int              rose;
    term = {check_enable, edge_write_enable, edge_read_enable, post_write_enable, post_read_open};
    for (int p = 0; p < PINS; p++) begin
      counted[p] = pulses(p);
    end
    @(posedge clk);
    #1;

    // edges on the pins
    for (int p = 0; p < PINS; p++) begin
      rose = pulses(p) - counted[p];
      open = term[p] | reset | scan_en;
      if (rose != int'(open)) begin
        fail($sformatf("%s rose %0d times at the edge, expected %0d (term %b reset %b scan_en %b)",
          pin_name[p], rose, int'(open), term[p], reset, scan_en));
      end
      if (!open) closed_cycles[p]++;
      if (term[p] && !reset && !scan_en) term_cycles[p]++;
      if (!term[p] && reset && !scan_en) reset_cycles[p]++;
      if (!term[p] && !reset && scan_en) scan_cycles[p]++;
    end

    // read data registered at this edge
    if (post_due) begin
      reads++;
      post_held = post_want;
      if (post_read_data !== post_want) begin
        fail($sformatf("ram_post read %h, expected %h", post_read_data, post_want));
      end
    end else if (post_lost) begin
      lost_checked++;
      if (post_read_data === post_held) begin
        fail($sformatf("ram_post read with read_open low was lost, read_data kept %h", post_read_data));
      end else begin
        fail($sformatf("ram_post read with read_open low gave %h, expected the lost read to keep %h",
          post_read_data, post_held));
      end
    end else if (hold_check && post_read_data !== post_held) begin
      fail($sformatf("ram_post read_data changed to %h with no read, held %h", post_read_data, post_held));
    end
    if (edge_due) begin
      reads++;
      edge_held = edge_want;
      if (edge_read_data !== edge_want) begin
        fail($sformatf("ram_edge read %h, expected %h", edge_read_data, edge_want));
      end
    end else if (hold_check && edge_read_data !== edge_held) begin
      fail($sformatf("ram_edge read_data changed to %h with no read, held %h", edge_read_data, edge_held));
    end
    if (check_due) begin
      reads++;
      check_held = check_want;
      if (check_read_data !== check_want) begin
        fail($sformatf("ram_check read %h, expected %h", check_read_data, check_want));
      end
    end else if (hold_check && check_read_data !== check_held) begin
      fail("ram_check read_data changed with no read");
    end

    // accesses at this edge
    post_due = post_read_enable && (post_read_open || reset || scan_en);
    post_lost = post_read_enable && !(post_read_open || reset || scan_en);
    post_want = post_model[post_read_address];
    edge_due = edge_read_enable;
    edge_want = edge_model[edge_read_address];
    check_due = check_enable && !check_write_enable;
    check_want = check_model[check_address];
    if (post_write_enable) post_model[post_write_address] = post_write_data;
    if (edge_write_enable) edge_model[edge_write_address] = edge_write_data;
    if (check_enable && check_write_enable) check_model[check_address] = check_write_data;
  endtask

  // one cycle of traffic; read_open covers every read and some idle cycles
  task automatic drive_traffic(bit busy);
    quiet();
    post_read_enable = busy && ($urandom_range(0, 3) != 0);
    post_read_open = busy || ($urandom_range(0, 5) == 0);
    post_write_enable = ($urandom_range(0, 1) == 1);
    if (post_read_enable && post_write_address == post_read_address) begin
      post_write_address = ~post_read_address;
    end
    edge_read_enable = ($urandom_range(0, 3) != 0);
    edge_write_enable = ($urandom_range(0, 1) == 1);
    if (edge_read_enable && edge_write_address == edge_read_address) begin
      edge_write_address = ~edge_read_address;
    end
    check_enable = ($urandom_range(0, 3) != 0);
  endtask

  task automatic traffic(int n);
    int  left;
    bit  busy;
    left = 0;
    busy = 1'b0;
    for (int i = 0; i < n; i++) begin
      if (left == 0) begin
        busy = ($urandom_range(0, 2) != 0);
        left = $urandom_range(4, 30);
      end
      left--;
      drive_traffic(busy);
      cycle();
    end
  endtask

  // every word of each memory read once
  task automatic sweep();
    for (int a = 0; a < 128; a++) begin
      quiet();
      post_read_open = 1'b1;
      post_read_enable = 1'b1;
      post_read_address = 6'(a);
      edge_read_enable = 1'b1;
      edge_read_address = 7'(a);
      check_enable = 1'b1;
      check_write_enable = 1'b0;
      check_address = 6'(a);
      cycle();
    end
    quiet();
    cycle();
    cycle();
  endtask

  // a core reset in traffic with a write and a read due at its first edge
  task automatic mid_reset(int variant, int length);
    logic [5:0] post_word;
    logic [6:0] edge_word;
    logic [5:0] check_word;
    drive_traffic(1'b1);
    reset = 1'b1;
    post_read_enable = 1'b1;
    post_read_open = variant[0];
    post_write_enable = 1'b1;
    if (post_write_address == post_read_address) post_write_address = ~post_read_address;
    edge_read_enable = 1'b1;
    edge_write_enable = 1'b1;
    if (edge_write_address == edge_read_address) edge_write_address = ~edge_read_address;
    check_enable = 1'b1;
    check_write_enable = variant[1];
    post_word = post_write_address;
    edge_word = edge_write_address;
    check_word = check_address;
    cycle();
    reset_accesses++;
    for (int i = 1; i < length; i++) begin
      quiet();
      reset = 1'b1;
      cycle();
    end
    // the words written at the first edge, read back
    quiet();
    post_read_open = 1'b1;
    post_read_enable = 1'b1;
    post_read_address = post_word;
    edge_read_enable = 1'b1;
    edge_read_address = edge_word;
    check_enable = 1'b1;
    check_write_enable = 1'b0;
    check_address = check_word;
    cycle();
  endtask

  initial begin
    errors = 0;
    reads = 0;
    reset_accesses = 0;
    lost_checked = 0;
    hold_check = 1'b0;
    close_gate = $test$plusargs("close_gate");
    // a posterior write enable stuck at 1 at the macro, which only an open gate lets through
    if ($test$plusargs("write_enable_stuck")) force u_post.u_macro.wen_in = 1'b1;
    pin_name = '{"u_post.u_macro.rclk", "u_post.u_macro.wclk", "u_edge.u_macro.rclk",
      "u_edge.u_macro.wclk", "u_check.u_macro.clk"};
    for (int p = 0; p < PINS; p++) begin
      closed_cycles[p] = 0;
      term_cycles[p] = 0;
      reset_cycles[p] = 0;
      scan_cycles[p] = 0;
    end
    post_due = 1'b0;
    post_lost = 1'b0;
    edge_due = 1'b0;
    check_due = 1'b0;

    // reset alone opens every gate
    quiet();
    reset = 1'b1;
    repeat (6) cycle();

    // fill every word, read gates closed
    for (int a = 0; a < 128; a++) begin
      quiet();
      post_write_enable = (a < 64);
      post_write_address = 6'(a);
      edge_write_enable = 1'b1;
      edge_write_address = 7'(a);
      check_enable = (a < 64);
      check_write_enable = 1'b1;
      check_address = 6'(a);
      cycle();
    end
    sweep();

    // closed gates: no edge, no change to read_data or content
    hold_check = 1'b1;
    repeat (40) begin
      quiet();
      cycle();
    end
    hold_check = 1'b0;
    sweep();

    // open gates: one edge per clk edge
    repeat (40) begin
      drive_traffic(1'b1);
      post_read_enable = 1'b1;
      post_write_enable = 1'b1;
      if (post_write_address == post_read_address) post_write_address = ~post_read_address;
      edge_read_enable = 1'b1;
      edge_write_enable = 1'b1;
      if (edge_write_address == edge_read_address) edge_write_address = ~edge_read_address;
      check_enable = 1'b1;
      cycle();
    end
    quiet();
    cycle();
    cycle();

    // read gate open with no read
    hold_check = 1'b1;
    repeat (20) begin
      quiet();
      post_read_open = 1'b1;
      cycle();
    end

    // scan_en alone opens every gate
    repeat (20) begin
      quiet();
      scan_en = 1'b1;
      cycle();
    end
    hold_check = 1'b0;

    // reset alone again, then the content is checked
    repeat (10) begin
      quiet();
      reset = 1'b1;
      cycle();
    end
    sweep();

    // traffic with core resets in it
    for (int v = 0; v < 8; v++) begin
      traffic($urandom_range(150, 300));
      mid_reset(v, 1 + v % 3);
    end
    traffic(300);
    sweep();

    if (close_gate) begin
      // a posterior read with its read clock closed
      logic [5:0] first;
      logic [5:0] second;
      first = 6'($urandom);
      second = first + 6'd1;
      quiet();
      post_read_open = 1'b1;
      post_read_enable = 1'b1;
      post_read_address = first;
      cycle();
      quiet();
      post_write_enable = 1'b1;
      post_write_address = second;
      post_write_data = ~post_model[first];
      cycle();
      quiet();
      post_read_enable = 1'b1;
      post_read_address = second;
      cycle();
      repeat (3) begin
        quiet();
        cycle();
      end
      if (lost_checked != 1) fail("the read with read_open low was not checked");
    end

    for (int p = 0; p < PINS; p++) begin
      if (closed_cycles[p] < 20 || term_cycles[p] < 20 || reset_cycles[p] < 5 || scan_cycles[p] < 5) begin
        fail($sformatf("%s: too few cycles closed %0d, by its term %0d, by reset %0d, by scan_en %0d",
          pin_name[p], closed_cycles[p], term_cycles[p], reset_cycles[p], scan_cycles[p]));
      end
    end
    if (reads < 3000) fail($sformatf("only %0d reads checked", reads));
    if (reset_accesses != 8) fail($sformatf("%0d accesses at a reset edge, expected 8", reset_accesses));
    $display("%0d reads checked, %0d resets with accesses at their first edge", reads, reset_accesses);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
