module tb_clock_gate;

  logic clk;
  logic enable;
  logic reset;
  logic scan_en;
  logic gated_clk;
  int   pulses;
  int   expected_pulses;
  int   errors;

  clock_gate u_dut (
    .clk       (clk),
    .enable    (enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #2 clk = ~clk;
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  // controls change only between clock edges, so their value at a rising
  // edge is the one the latch held through the low phase
  always @(posedge clk) begin
    if (enable | reset | scan_en) begin
      expected_pulses++;
    end
  end

  // gated_clk never rises while clk is high and stays low while clk is low
  always @(gated_clk) begin
    if (gated_clk && !clk) begin
      $display("ERROR %0t: gated clock high while clk is low", $time);
      errors++;
    end
  end

  initial begin
    errors = 0;
    pulses = 0;
    expected_pulses = 0;
    enable = 1'b0;
    reset = 1'b1;
    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    #1 reset = 1'b0;

    // controls change in both clock phases, one time unit away from an edge
    for (int n = 0; n < 4000; n++) begin
      repeat ($urandom_range(1, 4)) #2;
      case ($urandom_range(0, 5))
        0: reset = ~reset;
        1: scan_en = ~scan_en;
        default: enable = ~enable;
      endcase
    end
    @(negedge clk);
    #1;
    if (pulses != expected_pulses) begin
      $display("ERROR %0d gated clock pulses, expected %0d", pulses, expected_pulses);
      errors++;
    end
    $display("%0d gated clock pulses", pulses);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
