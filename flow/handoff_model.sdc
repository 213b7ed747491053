# func constraints for the timing views, without the port drivers and loads: the top sets its
# own, and the timing model would otherwise count them into every arc. The budget files are
# read as they are, with set_driving_cell and set_load taken out for the time they are read.
rename set_driving_cell handoff_set_driving_cell
rename set_load handoff_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
try {
  source constraints/sdfec_func.sdc
} finally {
  rename set_driving_cell ""
  rename set_load ""
  rename handoff_set_driving_cell set_driving_cell
  rename handoff_set_load set_load
}
