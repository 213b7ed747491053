set core_period 10000
set axi_period 10000
source constraints/sdfec_clocks.sdc

# scan shift, with test_mode holding every domain reset and port clear inactive
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/sdfec_ports.sdc

# scan ports, a fifth of the shift period outside
set_input_delay {*}$core_outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
