source flow/platform.tcl
set build $::env(FLOW_BUILD)
set mode $::env(REPORT_MODE)
set reports $build/reports

read_db $build/place/sdfec.odb
read_sdc constraints/sdfec_$mode.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement

# setup and hold at the slow corner, with derates and uncertainty from the constraints
set summary [open $reports/summary_$mode.txt w]
puts $summary "setup_wns_$mode [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_$mode [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_$mode [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_$mode [format %.1f [total_negative_slack -min]]"

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $reports/worst_$mode.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} >> $reports/worst_$mode.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $reports/hold_$mode.txt

if {$mode eq "func"} {
  # stop path: syndrome zero flags to the posterior read address and enable, one cycle
  set stop_from [get_cells u_syndrome.zero*]
  set stop_to [get_pins {gen_post*.u_post.u_macro/raddr_in* gen_post*.u_post.u_macro/ren_in}]
  report_checks -from $stop_from -to $stop_to -fields {slew capacitance fanout} > $reports/stop_path.txt
  set paths [find_timing_paths -from $stop_from -to $stop_to -path_delay max]
  if {![llength $paths]} {
    error "no path from u_syndrome to the posterior read addresses"
  }
  set path [lindex $paths 0]
  puts $summary "stop_path_slack [format %.1f [sta::time_sta_ui [$path slack]]] to [get_full_name [$path pin]]"

  report_design_area > $reports/area.txt
  report_cell_usage -verbose >> $reports/area.txt

  # global route and congestion
  file delete $reports/congestion.rpt
  tee -quiet -variable route_log [list global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt]
  set stream [open $reports/global_route.txt w]
  puts $stream $route_log
  close $stream
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage horizontal vertical overflow]} {
    error "no congestion table in the global route log"
  }
  # the router writes no congestion report when nothing overflows
  if {![file exists $reports/congestion.rpt]} {
    if {$overflow != 0} {
      error "overflow of $overflow tracks but no congestion report"
    }
    close [open $reports/congestion.rpt w]
  }
  puts $summary "route_usage_pct $usage"
  puts $summary "route_overflow $overflow"
  if {[regexp {Tightest area[^:]*: (\d+)% of what detailed routing can fill; ([\d.]+)% of the die is above 100%} $route_log -> worst share]} {
    puts $summary "route_worst_pct $worst"
    puts $summary "route_crowded_die_pct $share"
  }
}
close $summary
