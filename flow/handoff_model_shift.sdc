# shift constraints for the timing views, without the port drivers and loads, read as the func
# views read theirs
rename set_driving_cell handoff_set_driving_cell
rename set_load handoff_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
try {
  source constraints/sdfec_shift.sdc
} finally {
  rename set_driving_cell ""
  rename set_load ""
  rename handoff_set_driving_cell set_driving_cell
  rename handoff_set_load set_load
}
