# scan stitching by location
# the core is cut into vertical slices of equal flop count, one for each chain. A chain
# climbs the west half of its slice from scan_in and comes down the east half to scan_out,
# both of which stand on the south edge below the slice.
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc flop_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc flop_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the clock port behind a flop, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  error "no clock port behind [$inst getName]"
}

# a buffer or tie cell that drives nothing once its port is taken goes, with its own driver in turn
proc drop_dangling {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    drop_dangling $input
  }
}

# scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match {SDFH*} [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    lappend flops [list [flop_x $inst] [flop_y $inst] [$inst getName] $inst [clock_root $inst] \
      [[[$inst findITerm CLK] getNet] getName]]
  }
}
set flops [lsort -real -index 0 [lsort -index 2 $flops]]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

set scan_enable [port_net scan_en]
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set end [expr {($index + 1) * $flop_count / $chain_count}]
  set slice [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set half [expr {[llength $slice] / 2}]
  set up [lsort -real -index 1 [lrange $slice 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 1 [lrange $slice $half end]]
  # the flops of each clock stay together, so a chain crosses between clocks once at most.
  # within a clock, the flops behind one clock gate follow each other, because a hop between
  # gated branches sees their skew at the fast corner and needs hold buffers
  set order {}
  foreach clock [lsort -unique [lmap flop $slice {lindex $flop 4}]] {
    set groups {}
    foreach flop [concat $up $down] {
      if {[lindex $flop 4] eq $clock} {
        dict lappend groups [lindex $flop 5] [lindex $flop 3]
      }
    }
    dict for {gate members} $groups {
      lappend order {*}$members
    }
  }

  # a synchronizer's first stage may go metastable, so it never ends a chain
  set last [llength $order]
  while {[regexp {^u_(core|axi)_reset\.sync1} [[lindex $order $last-1] getName]]} {
    incr last -1
  }
  if {$last < [llength $order]} {
    set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]
  }

  set net [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set net [output_net $inst]
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    drop_dangling $old
  }
  $port connect $net
  lappend chains [lmap inst $order {string map {\\ {}} [$inst getName]}]
}

# chain list for the checks and the shift simulation
set stream [open $scan_chain_file w]
set index 0
foreach chain $chains {
  puts $stream "chain $index scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach name $chain {
    puts $stream "  $name"
  }
  incr index
}
close $stream
puts "scan chains: $chain_count, [lmap chain $chains {llength $chain}] flops"
