set view $::env(PAIR_VIEW)
set corner $::env(PAIR_CORNER)

# one corner a session
if {$view eq "flat"} {
  set corners [list $corner $corner]
  source flow/corners.tcl
  read_verilog $::env(PAIR_BLOCK_NETLIST)
} elseif {$view eq "liberty"} {
  define_corners $corner
  read_liberty -corner $corner $::env(PAIR_LIBERTY)
} else {
  error "no view $view"
}
set_thread_count $::env(PAIR_THREADS)

read_verilog $::env(PAIR_NETLIST)
link_design sdfec_pair
read_sdc $::env(PAIR_SDC)

if {$view eq "flat"} {
  foreach copy {u_west u_east} {
    read_spef -corner $corner -path $copy $::env(PAIR_SPEF)
  }
}

# worst path through each chain net, with the east copy's clocks shifted by each offset
set nets [get_nets chain_*]
if {[llength $nets] == 0} {
  error "the pair has no chain nets"
}
set stream [open $::env(PAIR_REPORT).new w]
foreach offset $::env(PAIR_OFFSETS) {
  set_clock_latency -source $offset [get_ports {east_clk east_axi_clk}]
  foreach net $nets {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -through $net -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $stream "$check $offset [get_full_name $net] none"
        continue
      }
      set path [lindex $paths 0]
      puts $stream [format "%s %s %s %.3f %s %s" $check $offset [get_full_name $net] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $stream
file rename -force $::env(PAIR_REPORT).new $::env(PAIR_REPORT)

# the worst chain path of each check in full, for the record
set_clock_latency -source 0 [get_ports {east_clk east_axi_clk}]
report_checks -path_delay max -through $nets -format full_clock_expanded -digits 2
report_checks -path_delay min -through $nets -format full_clock_expanded -digits 2
