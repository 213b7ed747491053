rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/ram_post.sv
rtl/ram_edge.sv
rtl/ram_check.sv
rtl/sdfec_chain.sv
rtl/sdfec_governor.sv
rtl/sdfec_axi.sv
rtl/sdfec_shift.sv
rtl/sdfec_lane.sv
rtl/sdfec_syndrome.sv
rtl/sdfec_ctrl.sv
rtl/sdfec_io.sv
rtl/sdfec.sv
