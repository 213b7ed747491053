# middle of a port's pin in um
proc port_x {port} {
  set block [ord::get_db_block]
  set box [[$block findBTerm $port] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}
}

# timing pins of database pins
proc timing_pins {iterms} {
  lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}
}

# clock arrival of a pin at one corner, midway between early and late
proc clock_arrival {pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

# register clock pins of a clock, macros and clock gates left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match {SDFH*} $master] || [string match {DFF*} $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_register_arrival {clock corner} {
  set pins [register_clock_pins $clock]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# mean arrival at the chain's entry and exit registers, and the spread over both
proc chain_spread {corner} {
  set all {}
  foreach group {entry exit} {
    set values [lmap pin [get_pins u_chain.${group}_*/CLK] {clock_arrival $pin $corner}]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend all {*}$values
  }
  list {*}$means [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
}

# leaf buffers of a clock's tree that reach registers through buffers alone, as
# {instance x y}; the chain branch is left to its own registers
proc open_leaves {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set registers 0
    set chain 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match {SDFH*} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
        if {[string match {u_chain.e*} [string map {\\ {}} [[$iterm getInst] getName]]]} {
          incr chain
        }
      }
    }
    if {$driver eq "" || !$registers || $chain || ![string match {BUF*} [[$driver getMaster] getName]]} {
      continue
    }
    set upstream [[$driver findITerm A] getNet]
    while {$upstream ne "NULL" && $upstream ne $root} {
      set next "NULL"
      foreach iterm [$upstream getITerms] {
        if {[$iterm isOutputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm A] getNet]
        }
      }
      set upstream $next
    }
    if {$upstream eq $root} {
      lassign [$driver getLocation] x y
      lappend leaves $driver $x $y
    }
  }
  if {![llength $leaves]} {
    error "no ungated leaf of $port"
  }
  return $leaves
}
