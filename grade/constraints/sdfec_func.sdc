set core_period 833
set axi_period 1666
source constraints/sdfec_clocks.sdc

# functional operation holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/sdfec_ports.sdc

# scan ports
# the chain ends are functional registers, so these ports are timed here too
set_input_delay {*}$core_outside -max 200 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
