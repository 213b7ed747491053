source flow/corners.tcl
set_thread_count $::env(FREEZE_THREADS)
set build $::env(FREEZE_BUILD)

read_db $build/route_detail/sdfec.odb
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# the rows were filled in 2.1 and no cell has moved since, so the filler step must find no gap
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set added [expr {[llength [$block getInsts]] - $start_cells}]
set stream [open $build/fill/summary.txt w]
puts $stream "fillers_added $added"
close $stream
if {$added} {
  error "the filler step added $added cells to a layout that must keep every cell"
}

write_db $build/fill/sdfec.odb
