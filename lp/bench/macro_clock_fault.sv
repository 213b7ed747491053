module macro_clock_fault;

  string gate;
  int accesses = 0;

  function automatic logic access();
    case (gate)
      "check": return sdfec_tb.dut.u_check.u_macro.ce_in;
      "posterior_write": return sdfec_tb.dut.gen_post[3].u_post.u_macro.wen_in;
      "edge_read": return sdfec_tb.dut.u_edge.u_macro.ren_in;
      default: return 1'b0;
    endcase
  endfunction

  // one gate cell's enable pin held low over the tenth access of its macro after the power-on reset. The force
  // acts below the wrapper's gate term, so only the gated clock changes.
  initial begin
    if ($value$plusargs("gate_fault=%s", gate)) begin
      if (gate != "check" && gate != "posterior_write" && gate != "edge_read")
        sdfec_tb.fail({"no gate fault named ", gate});
      wait (sdfec_tb.rst_n === 1'b1);
      while (accesses < 10) begin
        @(negedge sdfec_tb.clk);
        if (access() === 1'b1)
          accesses++;
      end

      case (gate)
        "check": force sdfec_tb.dut.u_check.u_gate.u_icg.ENA = 1'b0;
        "posterior_write": force sdfec_tb.dut.gen_post[3].u_post.u_write_gate.u_icg.ENA = 1'b0;
        "edge_read": force sdfec_tb.dut.u_edge.u_read_gate.u_icg.ENA = 1'b0;
        default: ;
      endcase
      $display("[%0.1f ns] FAULT %s gate held closed over one access", $realtime, gate);

      @(negedge sdfec_tb.clk);
      case (gate)
        "check": release sdfec_tb.dut.u_check.u_gate.u_icg.ENA;
        "posterior_write": release sdfec_tb.dut.gen_post[3].u_post.u_write_gate.u_icg.ENA;
        "edge_read": release sdfec_tb.dut.u_edge.u_read_gate.u_icg.ENA;
        default: ;
      endcase
    end
  end

endmodule

bind sdfec_tb macro_clock_fault u_macro_clock_fault ();
