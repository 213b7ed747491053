# clock insertion at the registers behind llr_ready and the hard-decision outputs, slow corner
# environment: OUTPUT_DB, OUTPUT_SPEF, OUTPUT_LIMIT_PS
set corners {slow SS}
source flow/corners.tcl
source flow/clock_tools.tcl

read_db $::env(OUTPUT_DB)
read_spef $::env(OUTPUT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc

set limit $::env(OUTPUT_LIMIT_PS)
set worst 0.0
set worst_pin ""
set count 0
foreach port [get_ports {llr_ready hd_valid hd_last hd_data[*]}] {
  set paths [find_timing_paths -path_delay max -to $port]
  if {![llength $paths]} {
    puts "FAIL output clock: no timed path to [get_full_name $port]"
    exit 1
  }
  set register [get_cells -of_objects [[lindex $paths 0] startpoint]]
  set clock_pin [get_pins [get_full_name $register]/CLK]
  set arrival [clock_arrival $clock_pin slow]
  incr count
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $clock_pin]
  }
}
set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%s output clock: %d output registers, latest insertion %.1f ps at %s (at most %s ps)" \
  $verdict $count $worst $worst_pin $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
