# a net's wiring as a list of steps, and back, so that routes can pass from one session to another

proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    set op [$decoder next]
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
      } $odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lset steps end [linsert [lindex $steps end] end [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } $odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "wire of [[$wire getNet] getName] holds step $op, which is not copied"
      }
  }
  odb::delete_dbWireDecoder $decoder
  return $steps
}

proc layer_rule {block name layer} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    error "no rule $name"
  }
  return [$rule getLayerRule [[[$block getDataBase] getTech] findLayer $layer]]
}

proc wire_build {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  foreach step $steps {
    set args [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        set layer [$tech findLayer [lindex $args 0]]
        if {[llength $args] > 2} {
          $encoder newPath $layer [lindex $args 1] [layer_rule $block {*}[lrange $args 2 3]]
        } else {
          $encoder newPath $layer [lindex $args 1]
        }
      }
      junction {
        set start [dict get $junctions [lindex $args 0]]
        if {[llength $args] > 2} {
          $encoder newPath $start [lindex $args 1] [layer_rule $block {*}[lrange $args 2 3]]
        } else {
          $encoder newPath $start [lindex $args 1]
        }
      }
      point {
        dict set junctions [lindex $args 2] [$encoder addPoint [lindex $args 0] [lindex $args 1]]
      }
      point_ext {
        dict set junctions [lindex $args 3] [$encoder addPoint {*}[lrange $args 0 2]]
      }
      tech_via {
        dict set junctions [lindex $args 1] [$encoder addTechVia [$tech findVia [lindex $args 0]]]
      }
      via {
        set via [$block findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          error "no via [lindex $args 0] in the design"
        }
        dict set junctions [lindex $args 1] [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $args 0]] findITerm [lindex $args 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
