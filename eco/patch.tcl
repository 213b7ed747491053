# applies the cone list of eco/cones.py to the block that is loaded
# procs shared by the layout and the netlist sessions; the caller sets eco_flop_master to map
# a synthesized flop to the one it places

proc eco_registers_by_name {block} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} base
      dict set registers $base $inst
    }
  }
  return $registers
}

# an input port's net inside the block, behind its port buffer where it has one
proc eco_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# the database escapes the brackets of flattened names
proc eco_db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_net {block ref} {
  global eco_registers_db eco_created_nets
  if {[dict exists $eco_created_nets $ref]} {
    return [dict get $eco_created_nets $ref]
  }
  set fields [split $ref :]
  switch [lindex $fields 0] {
    net - new {
      set net [odb::dbNet_create $block "eco_net_[dict size $eco_created_nets]"]
      dict set eco_created_nets $ref $net
    }
    old {
      set net [$block findNet [eco_db_name [lindex $fields 1]]]
      if {$net eq "NULL"} {
        error "frozen net [lindex $fields 1] is gone"
      }
    }
    reg {
      lassign $fields kind base pin
      if {![dict exists $eco_registers_db $base]} {
        error "no register $base"
      }
      set iterm [[dict get $eco_registers_db $base] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "register $base has no net on $pin"
      }
    }
    port {
      set net [eco_port_net $block [lindex $fields 1]]
    }
    default {
      error "unreadable reference $ref"
    }
  }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# gates that drive nothing go, and the gates behind them in turn
proc eco_sweep {block nets} {
  global eco_touched_inputs
  set eco_touched_inputs {}
  set removed {}
  set names [lsort -unique [lmap net $nets {$net getName}]]
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getBTermCount] > 0 || [$net isSpecial]} {
      lappend eco_touched_inputs $name
      continue
    }
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loaded} {
      lappend eco_touched_inputs $name
      continue
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|fake)} $master]} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$driver getName] $master]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend names {*}[lsort -unique $inputs]
  }
  return $removed
}

# the patch itself: flops added and rewired, gates added, dead gates swept
proc eco_apply {block} {
  global eco_registers eco_gates eco_registers_db eco_created_nets eco_added eco_removed eco_new_flops
  set eco_registers_db [eco_registers_by_name $block]
  set eco_created_nets {}
  set eco_added {}
  set eco_new_flops {}
  set orphans {}

  foreach register $eco_registers {
    lassign $register base name master kind connections
    if {$kind eq "added"} {
      if {[dict exists $eco_registers_db $base]} {
        error "register $base is there already"
      }
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [eco_flop_master $master]] [eco_db_name $name]]
      if {$inst eq "NULL"} {
        error "could not add $name"
      }
      eco_connect $inst QN [eco_net $block "new:$base:QN"]
      lappend eco_added $inst
      lappend eco_new_flops $inst
      dict set eco_registers_db $base $inst
    } else {
      set inst [dict get $eco_registers_db $base]
    }
    foreach {pin ref} $connections {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend orphans $old
      }
      $iterm connect [eco_net $block $ref]
    }
  }

  foreach gate $eco_gates {
    lassign $gate name master connections
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [eco_db_name "eco_$name"]]
    if {$inst eq "NULL"} {
      error "could not add eco_$name ($master)"
    }
    foreach {pin ref} $connections {
      eco_connect $inst $pin [eco_net $block $ref]
    }
    lappend eco_added $inst
  }

  set eco_removed [eco_sweep $block $orphans]
  puts "eco: [llength $eco_new_flops] flops and [expr {[llength $eco_added] - [llength $eco_new_flops]}] gates added,\
    [llength $eco_removed] gates removed"
}
