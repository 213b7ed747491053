module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched <= ENA | SE;
    end
  end

  // an unknown enable passes no edge, so that a register behind a shut gate cannot take
  // its reset from an unknown clock
  assign GCLK = CLK & (latched === 1'b1);

endmodule
