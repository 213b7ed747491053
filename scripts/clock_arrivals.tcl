set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(CLOCK_PROCESS)
set_thread_count $::env(CLOCK_THREADS)

# one corner a session, lvt first, the macros with their typical view
foreach vt {LVT RVT SLVT} {
  foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib*]
    if {[llength $files] != 1} {
      error "no single Liberty file for $group $vt at $process"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set stream [open $::env(CLOCK_REPORT) w]
set block [ord::get_db_block]
foreach port {clk axi_clk} {
  puts $stream "root $port [[[$block findBTerm $port] getNet] getITermCount]"
}

# early and late arrival of the rising edge at every sink, derates included
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $stream [format "sink %s %s %s %.3f %.3f" $name [get_full_name $pin] $master \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}
close $stream
