module tb_memories;

  logic         clk;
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

  logic [63:0]  post_model [64];
  logic [63:0]  edge_model [128];
  logic [255:0] check_model [64];
  logic [63:0]  post_expect [2];
  logic [63:0]  edge_expect [2];
  logic [255:0] check_expect [2];
  logic         post_pending [2];
  logic         edge_pending [2];
  logic         check_pending [2];
  int           errors;
  int           reads;

  ram_post u_post (
    .clk           (clk),
    .read_enable   (post_read_enable),
    .read_address  (post_read_address),
    .read_data     (post_read_data),
    .write_enable  (post_write_enable),
    .write_address (post_write_address),
    .write_data    (post_write_data)
  );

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

  initial begin
    clk = 1'b0;
    forever begin
      #2 clk = ~clk;
    end
  end

  function automatic logic [255:0] draw_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // an address presented in cycle t gives read data in cycle t + 2, checked
  // halfway through each cycle
  always @(negedge clk) begin
    if (post_pending[1] && post_read_data !== post_expect[1]) begin
      $display("ERROR %0t: ram_post read %h, expected %h", $time, post_read_data, post_expect[1]);
      errors++;
    end
    if (edge_pending[1] && edge_read_data !== edge_expect[1]) begin
      $display("ERROR %0t: ram_edge read %h, expected %h", $time, edge_read_data, edge_expect[1]);
      errors++;
    end
    if (check_pending[1] && check_read_data !== check_expect[1]) begin
      $display("ERROR %0t: ram_check read differs", $time);
      errors++;
    end
    reads += int'(post_pending[1]) + int'(edge_pending[1]) + int'(check_pending[1]);

    // inputs for the next edge, with no read and write of one word in one cycle
    post_read_enable = ($urandom_range(0, 1) == 1);
    post_read_address = 6'($urandom);
    post_write_enable = ($urandom_range(0, 1) == 1);
    post_write_address = 6'($urandom);
    if (post_read_enable && post_write_address == post_read_address) begin
      post_write_address = ~post_read_address;
    end
    post_write_data = 64'(draw_word());
    edge_read_enable = ($urandom_range(0, 1) == 1);
    edge_read_address = 7'($urandom);
    edge_write_enable = ($urandom_range(0, 1) == 1);
    edge_write_address = 7'($urandom);
    if (edge_read_enable && edge_write_address == edge_read_address) begin
      edge_write_address = ~edge_read_address;
    end
    edge_write_data = 64'(draw_word());
    check_enable = ($urandom_range(0, 3) != 0);
    check_write_enable = ($urandom_range(0, 1) == 1);
    check_address = 6'($urandom);
    check_write_data = draw_word();

    for (int s = 1; s > 0; s--) begin
      post_pending[s] = post_pending[s-1];
      post_expect[s] = post_expect[s-1];
      edge_pending[s] = edge_pending[s-1];
      edge_expect[s] = edge_expect[s-1];
      check_pending[s] = check_pending[s-1];
      check_expect[s] = check_expect[s-1];
    end
    post_pending[0] = post_read_enable && !$isunknown(post_model[post_read_address]);
    post_expect[0] = post_model[post_read_address];
    edge_pending[0] = edge_read_enable && !$isunknown(edge_model[edge_read_address]);
    edge_expect[0] = edge_model[edge_read_address];
    check_pending[0] = check_enable && !check_write_enable && !$isunknown(check_model[check_address]);
    check_expect[0] = check_model[check_address];
    if (post_write_enable) begin
      post_model[post_write_address] = post_write_data;
    end
    if (edge_write_enable) begin
      edge_model[edge_write_address] = edge_write_data;
    end
    if (check_enable && check_write_enable) begin
      check_model[check_address] = check_write_data;
    end
  end

  initial begin
    errors = 0;
    reads = 0;
    for (int s = 0; s < 2; s++) begin
      post_pending[s] = 1'b0;
      edge_pending[s] = 1'b0;
      check_pending[s] = 1'b0;
    end
    repeat (20000) @(posedge clk);
    if (reads < 10000) begin
      $display("ERROR only %0d reads checked", reads);
      errors++;
    end
    $display("%0d reads checked", reads);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
