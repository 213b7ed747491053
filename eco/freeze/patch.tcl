source flow/corners.tcl
set_thread_count $::env(FREEZE_THREADS)
set stage $::env(FREEZE_BUILD)/eco
file mkdir $stage

read_db $::env(FREEZE_START_DB)
set block [ord::get_db_block]

# master, place, orientation and status of every cell, fillers and taps included
proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places $block]

# the edit list
set freeze_session layout
source eco/freeze/apply.tcl
source $::env(FREEZE_EDITS)

# a metal-only change keeps every cell exactly
set changed_places {}
set end_places [cell_places $block]
dict for {name place} $start_places {
  if {![dict exists $end_places $name]} {
    lappend changed_places "$name removed"
  } elseif {[dict get $end_places $name] ne $place} {
    lappend changed_places "$name [lrange $place 0 3] became [lrange [dict get $end_places $name] 0 3]"
  }
}
dict for {name place} $end_places {
  if {![dict exists $start_places $name]} {
    lappend changed_places "$name added"
  }
}
if {[llength $changed_places]} {
  puts [join $changed_places \n]
  error "the edit list changed [llength $changed_places] cells, and the change may only rewire"
}

# the list must end with freeze_done, which puts dont_touch back on the spares it took
foreach name $freeze_used {
  if {![[$block findInst $name] isDoNotTouch]} {
    error "spare $name has no dont_touch: the edit list did not end with freeze_done"
  }
}
foreach name $freeze_changed {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the design"
  }
}

# the wiring of the changed nets goes, and only theirs. Nets named in FREEZE_RELEASED_NETS are
# routed again too, where a changed net finds no access to a pin (DRT-1231) or no clean way past
# their wires.
set rerouted $freeze_changed
foreach name $::env(FREEZE_RELEASED_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "released net $name is not a signal net of the design"
  }
  if {$name ni $rerouted} {
    lappend rerouted $name
  }
}
set stream [open $stage/changed_nets.txt w]
foreach name [lsort $rerouted] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $stream "$name $pins"
}
close $stream
puts "freeze: wiring taken off [llength $rerouted] nets"

write_db $stage/sdfec.odb
write_def $stage/sdfec.def
