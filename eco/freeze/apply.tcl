# procs of the 2.2 edit list (eco/freeze/edits.py), shared by the netlist and the layout sessions.
# In the layout session every cell named must be an unused spare of 2.1. In the netlist session
# the spares are not there yet, so each is added under its own name, a spare flop as the plain
# flop that synthesis would give.

set freeze_changed {}
set freeze_used {}
set freeze_added {}
set freeze_new_nets {}
set freeze_untouched {}

proc freeze_db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc freeze_changed_net {net} {
  global freeze_changed
  if {$net ne "NULL" && [$net getName] ni $freeze_changed} {
    lappend freeze_changed [$net getName]
  }
}

# flattened names keep their brackets escaped in the database, bus ports do not
proc freeze_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [freeze_db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc freeze_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [freeze_db_name $name]]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# a spare is unused while its inputs sit on its cluster's tie net and its output drives at most
# the scan hop
proc freeze_check_unused {inst} {
  global freeze_spare_prefix
  set name [$inst getName]
  if {![string match "${freeze_spare_prefix}*" $name]} {
    error "$name is not a spare cell, and the change may use spares only"
  }
  regexp "^(${freeze_spare_prefix}\[a-z\]+\[0-9\]+)_" $name -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {SI SE} && [$net getName] ne "${cluster}_tie"} {
      error "spare $name is in use: $pin is on [$net getName]"
    }
    if {[$iterm isOutputSignal] && [$net getName] ne "${name}_scan"} {
      error "spare $name is in use: $pin drives [$net getName]"
    }
  }
}

# the cell that an edit takes: a spare of the routed layout, or its copy in the netlist
proc freeze_cell {name master} {
  global freeze_session freeze_used freeze_added freeze_untouched
  set block [ord::get_db_block]
  if {$freeze_session eq "layout"} {
    set inst [freeze_find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "spare $name is a [[$inst getMaster] getName], not a $master"
    }
    freeze_check_unused $inst
    regexp {^(.*)_[0-9]+$} $name -> cluster
    set tie [$block findNet "${cluster}_tie"]
    $inst setDoNotTouch 0
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      lappend freeze_untouched $tie
    }
    lappend freeze_untouched $inst
  } else {
    if {[$block findInst $name] ne "NULL"} {
      error "$name is in the netlist already"
    }
    set netlist_master [regsub {^SDFHx([0-9])_ASAP7_75t_(\w+)$} $master {DFFHQNx\1_ASAP7_75t_\2}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $netlist_master] $name]
    if {$inst eq "NULL"} {
      error "could not add $name ($netlist_master)"
    }
    lappend freeze_added $name
  }
  lappend freeze_used $name
  return $inst
}

# the clock port behind a pin, up through the tree's buffers and gates
proc freeze_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input {A CLK} {
          set driver_input [[$pin getInst] findITerm $input]
          if {$driver_input ne "NULL"} {
            set next [$driver_input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# a spare flop keeps its clock and scan hop in the layout, and is clocked from the port in the netlist.
# The layout cannot change a flop's clock, so a spare on another clock's tree is refused there.
proc freeze_flop {name master clock} {
  global freeze_session
  set inst [freeze_cell $name $master]
  set block [ord::get_db_block]
  if {$freeze_session eq "layout"} {
    set port [freeze_clock_port [$inst findITerm CLK]]
    if {$port ne $clock} {
      error "spare $name is clocked from [expr {$port eq "" ? "no port" : $port}], not from $clock"
    }
    return
  }
  [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$inst findITerm QN] connect [odb::dbNet_create $block "${name}_q"]
}

# net references: net:NAME an existing net, pin:CELL/PIN the net on a pin, new:NAME a net of the change
proc freeze_net {ref} {
  global freeze_new_nets
  set block [ord::get_db_block]
  set kind [lindex [split $ref :] 0]
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      set net [freeze_find_net $name]
    }
    pin {
      regexp {^(.*)/([^/]+)$} $name -> cell pin
      set iterm [[freeze_find_inst $cell] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on $name"
      }
      set net [$iterm getNet]
    }
    new {
      if {[dict exists $freeze_new_nets $name]} {
        return [dict get $freeze_new_nets $name]
      }
      set net [odb::dbNet_create $block "freeze_$name"]
      if {$net eq "NULL"} {
        error "could not add net freeze_$name"
      }
      dict set freeze_new_nets $name $net
    }
    default {
      error "unreadable net reference $ref"
    }
  }
  return $net
}

proc freeze_connect {cell pin ref} {
  set inst [freeze_find_inst $cell]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  set net [freeze_net $ref]
  freeze_changed_net [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  freeze_changed_net $net
}

# a gate goes in behind a driver: the driver moves to a new net and takes the scan hop along,
# so that the functional loads keep their net and the chain keeps its order
proc freeze_move_driver {cell pin ref} {
  set inst [freeze_find_inst $cell]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "$cell/$pin drives nothing"
  }
  set net [freeze_net $ref]
  set scan {}
  foreach load [$old getITerms] {
    if {[[$load getMTerm] getName] eq "SI"} {
      lappend scan $load
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach load $scan {
    $load disconnect
    $load connect $net
  }
  freeze_changed_net $old
  freeze_changed_net $net
}

# dont_touch goes back on every spare and tie net that the change took
proc freeze_done {} {
  global freeze_untouched freeze_changed freeze_used
  foreach object $freeze_untouched {
    $object setDoNotTouch 1
  }
  puts "freeze: [llength $freeze_used] spare cells used, [llength $freeze_changed] nets changed"
}
