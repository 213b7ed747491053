# setup and hold slack at a list of pins, on a routed layout and the sign-off's parasitics at SS
# environment: SLACK_DB, SLACK_SPEF, SLACK_PINS (a label and a pin a line), SLACK_OUT
set corners {slow SS}
source flow/corners.tcl
set_thread_count 4

read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/sdfec_func.sdc

set stream [open $::env(SLACK_OUT) w]
foreach line [split [string trim [read [open $::env(SLACK_PINS)]]] \n] {
  set name [lindex [split $line \t] 1]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "no slack at $name"
  }
  puts $stream [format "%s\t%.1f\t%.1f" $name $setup $hold]
}
close $stream
