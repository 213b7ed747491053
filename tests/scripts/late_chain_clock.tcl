set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4
read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib*] 0]
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_db $::env(BAD_SOURCE)

# three buffers in series ahead of the exit registers alone, on each leaf that feeds them
set block [ord::get_db_block]
set units [$block getDefUnits]
set by_net {}
foreach pin [get_pins u_chain.exit_*/CLK] {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set count 0
dict for {net pins} $by_net {
  set box [[$block findInst [get_full_name [get_cells -of_objects [lindex $pins 0]]]] getBBox]
  set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  foreach stage {1 2 3} {
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pins -location $location \
      -buffer_name late_chain_clock$count -net_name late_chain_clock$count
  }
}
detailed_placement

write_db $::env(BAD_TARGET)
