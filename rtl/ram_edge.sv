module ram_edge (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // macro output is registered beside the macro
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // a read that meets a write of its word has no defined result at the macro
  same_word : assert property (@(posedge clk) read_enable && write_enable |-> read_address != write_address)
    else $error("ram_edge: read and write of word %0d in one cycle", read_address);

endmodule
