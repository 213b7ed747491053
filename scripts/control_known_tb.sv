`timescale 1ns/1ps
module control_known_tb;
  localparam int RESET_CYCLES = 24;
  localparam int CHECK_FROM = 16;
  localparam int CYCLES = RESET_CYCLES + 96;
  localparam int CONTROLS = 9;

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"llr_ready", "hd_valid", "hd_last", "s_axi_awready", "s_axi_wready",
                              "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid", "chain_e_valid"};
  int unknown [CONTROLS];
  real first [CONTROLS];

  logic llr_ready;
  logic hd_valid;
  logic hd_last;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_arready;
  logic s_axi_bvalid;
  logic s_axi_rvalid;
  logic chain_e_valid;

  // inputs idle at known values, hd_ready high so that nothing waits on the deframer
  sdfec dut (
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .llr_valid(1'b0), .llr_last(1'b0), .llr_data('0), .llr_ready(llr_ready),
    .hd_valid(hd_valid), .hd_last(hd_last), .hd_data(), .hd_ready(1'b1),
    .chain_w_valid(1'b0), .chain_w_estimate('0), .chain_w_depth('0), .chain_w_iterations('0),
    .chain_e_valid(chain_e_valid), .chain_e_estimate(), .chain_e_depth(), .chain_e_iterations(),
    .s_axi_awaddr('0), .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_wdata('0),
    .s_axi_wstrb('0), .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_bresp(),
    .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b1), .s_axi_araddr('0), .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready), .s_axi_rdata(), .s_axi_rresp(), .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out()
  );

  assign controls = {chain_e_valid, s_axi_rvalid, s_axi_bvalid, s_axi_arready, s_axi_wready,
                     s_axi_awready, hd_last, hd_valid, llr_ready};

  // axi_clk rises on every second clk edge, as the top divides it
  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = ~axi_clk;
      #1.0;
    end
  end

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first[index] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1;
        axi_rst_n = 1;
      end
      if (cycle >= CHECK_FROM) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(controls[index])) begin
            if (unknown[index] == 0) begin
              first[index] = $realtime;
            end
            unknown[index]++;
          end
        end
      end
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $display("OUTPUT %s unknown %0d first %0.1f", names[index], unknown[index], first[index]);
    end
    $display("CHECKED %0d cycles from %0d, reset released at %0d", CYCLES - CHECK_FROM, CHECK_FROM, RESET_CYCLES);
    $finish;
  end
endmodule
