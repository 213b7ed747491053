# the spare step places its clusters from a trial placement without the clusters, and the placement
# that follows moves some registers beyond the reach (12 in the first 3.0 layout, up to 14.8 um). A
# register that is still beyond the reach here, less a margin for later repair, gets a further
# lattice cluster at the register that brings the most of them within it.
set top_up_reach [expr {$reach - round($::env(SPARE_TOP_UP_MARGIN) * $units)}]

set registers {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]] && ![string match ${prefix}* [$inst getName]]} {
    lappend registers [list {*}[centre_of $inst] $inst]
  }
}

proc top_up_left {limit} {
  global registers clusters
  set left {}
  foreach register $registers {
    lassign $register x y
    set near 0
    foreach cluster $clusters {
      if {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $register
    }
  }
  return $left
}

# a register in a channel between macros can lie farther than the search from two free rows, so the
# search widens there; a cluster that reaches none of them ends the step, and the check reports them
set top_up_count 0
set left [top_up_left $top_up_reach]
set search_start $search
while {[llength $left]} {
  set best {}
  set best_count 0
  foreach candidate $left {
    set count 0
    foreach register $left {
      if {hypot([lindex $register 0] - [lindex $candidate 0], [lindex $register 1] - [lindex $candidate 1]) <= $top_up_reach} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  while {[catch {find_place {*}[lrange $best 0 1]}]} {
    if {$search > 4 * $search_start} {
      error "spare top-up: no free place near [lrange $best 0 1]"
    }
    set search [expr {$search * 2}]
  }
  add_cluster [format grid%03d $grid_count] {*}[lrange $best 0 1] R
  set search $search_start
  incr grid_count
  incr top_up_count
  set count [llength $left]
  set left [top_up_left $top_up_reach]
  if {[llength $left] >= $count} {
    puts "spare top-up: [llength $left] registers left beyond [expr {$top_up_reach / double($units)}] um"
    break
  }
}
puts "spare top-up: $top_up_count clusters added for registers beyond [expr {$top_up_reach / double($units)}] um"

set stream [open $::env(SPARE_LIST) w]
puts $stream "# cluster instance master x_um y_um orient clock"
foreach cluster $clusters {
  foreach cell [lindex $cluster 3] {
    lassign $cell inst base clock
    set box [$inst getBBox]
    puts $stream [format "%s %s %s %.3f %.3f %s %s" [lindex $cluster 0] [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [$inst getOrient] $clock]
  }
}
close $stream
