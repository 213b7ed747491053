package macro_clock_check_pkg;

  int pins = 0;

endpackage

module macro_clock_check (
  input logic clock,
  input logic reset_n,
  input logic macro_clock,
  input logic access
);

  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  bit access_due = 1'b0;
  bit edge_seen = 1'b0;

  initial begin
    macro_clock_check_pkg::pins++;
  end

  always @(posedge macro_clock) begin
    edge_seen = 1'b1;
  end

  // judged at the falling edge of clock, because the gated edge follows the rising edge of clock in the same
  // time step, and the enables settle before the falling edge
  always @(negedge clock) begin
    if (access_due && !edge_seen)
      sdfec_tb.fail($sformatf("%m: access with no rising edge at the macro clock pin"));

    // nothing is judged before the end of the first reset, when registers may start at any value
    if (reset_n === 1'b0)
      reset_seen = 1'b1;
    else if (reset_n === 1'b1 && reset_seen)
      armed = 1'b1;

    access_due = armed && access === 1'b1;
    edge_seen = 1'b0;
  end

endmodule

// a bind that matches no macro would leave its pins unchecked, so the checkers are counted once
module macro_clock_pins;

  localparam int PINS = 19;

  initial begin
    wait (sdfec_tb.rst_n === 1'b1);
    if (macro_clock_check_pkg::pins != PINS)
      sdfec_tb.fail($sformatf("%0d macro clock pins checked, expected %0d", macro_clock_check_pkg::pins, PINS));
  end

endmodule

bind sdfec_tb macro_clock_pins u_macro_clock_pins ();

// one checker at each of the 19 macro clock pins, bound by the macro's module name, which the netlists keep
bind fakeregfile_64x64 macro_clock_check u_read_clock_check (
  .clock       (sdfec_tb.clk),
  .reset_n     (sdfec_tb.rst_n),
  .macro_clock (rclk),
  .access      (ren_in)
);

bind fakeregfile_64x64 macro_clock_check u_write_clock_check (
  .clock       (sdfec_tb.clk),
  .reset_n     (sdfec_tb.rst_n),
  .macro_clock (wclk),
  .access      (wen_in)
);

bind fakeregfile_128x64 macro_clock_check u_read_clock_check (
  .clock       (sdfec_tb.clk),
  .reset_n     (sdfec_tb.rst_n),
  .macro_clock (rclk),
  .access      (ren_in)
);

bind fakeregfile_128x64 macro_clock_check u_write_clock_check (
  .clock       (sdfec_tb.clk),
  .reset_n     (sdfec_tb.rst_n),
  .macro_clock (wclk),
  .access      (wen_in)
);

bind fakeram7_64x256 macro_clock_check u_clock_check (
  .clock       (sdfec_tb.clk),
  .reset_n     (sdfec_tb.rst_n),
  .macro_clock (clk),
  .access      (ce_in)
);
