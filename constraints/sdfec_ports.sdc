# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {chain_e_*}]

# budgets count from the mean clock arrival at the registers, which is the clock edge
# itself until the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# llr input
set llr_inputs [get_ports {llr_valid llr_last llr_data[*]}]
set_input_delay {*}$core_outside -max 450 $llr_inputs
set_input_delay {*}$core_outside -min 0 $llr_inputs
set_output_delay {*}$core_outside -max 450 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports llr_ready]

# hard-decision output
set hd_outputs [get_ports {hd_valid hd_last hd_data[*]}]
set_output_delay {*}$core_outside -max 450 $hd_outputs
set_output_delay {*}$core_outside -min 0 $hd_outputs
set_input_delay {*}$core_outside -max 450 [get_ports hd_ready]
set_input_delay {*}$core_outside -min 0 [get_ports hd_ready]

# chain
# a twin copy drives the chain inputs from its own exit registers through a short wire,
# so the minimum is 0 and each copy pads its own entry paths for hold
set chain_inputs [get_ports {chain_w_*}]
set chain_outputs [get_ports {chain_e_*}]
set_input_delay {*}$core_outside -max 350 $chain_inputs
set_input_delay {*}$core_outside -min 0 $chain_inputs
set_output_delay {*}$core_outside -max 350 $chain_outputs
set_output_delay {*}$core_outside -min 0 $chain_outputs

# axi4-lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# asynchronous resets
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set reset_inputs [get_ports {rst_n axi_rst_n}]
# rst_n and axi_rst_n change at any time and enter only through the first stage of their
# reset_sync, so their only bound is the wire to that stage, whatever the tree depth
set_max_delay -ignore_clock_latency 500 -from $reset_inputs
# an input that changes at any time has no hold requirement
set_false_path -hold -from $reset_inputs
