# ==========================================================================
#  wires.tcl   Wires as op lists, read and written through odb
# ==========================================================================
# A wire is handled as the list of its decoder's ops, so that it can be
# copied from another database, whose layers, rules and vias are found
# again by name. Junctions refer to earlier points by id, which the
# encoder numbers afresh.
proc main_via {via} {
  global block tech
  set name [$via getName]
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }
  set found [odb::dbVia_create $block $name]
  if {[$via hasParams]} {
    $found setViaParams [$via getViaParams]
  } else {
    foreach box [$via getBoxes] {
      odb::dbBox_create $found [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  puts "wires: via $name created"
  return $found
}

# A patch is stored as four words from its op on, which the decoder does
# not hand out in Tcl.
proc rect_deltas {wire id} {
  return [lmap offset {0 1 2 3} { $wire getData [expr {$id + $offset}] }]
}

proc wire_ops {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    set layer_name [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
    switch $op \
      $::odb::dbWireDecoder_PATH      { lappend ops [list path $layer_name [$decoder getWireType]] } \
      $::odb::dbWireDecoder_JUNCTION  { lappend ops [list junction [$decoder getJunctionValue] $layer_name [$decoder getWireType]] } \
      $::odb::dbWireDecoder_SHORT     { lappend ops [list short [$decoder getJunctionValue] $layer_name [$decoder getWireType]] } \
      $::odb::dbWireDecoder_VWIRE     { lappend ops [list vwire [$decoder getJunctionValue] $layer_name [$decoder getWireType]] } \
      $::odb::dbWireDecoder_POINT     { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
      $::odb::dbWireDecoder_POINT_EXT { lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
      $::odb::dbWireDecoder_VIA       { lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]] } \
      $::odb::dbWireDecoder_TECH_VIA  { lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]] } \
      $::odb::dbWireDecoder_RECT      { lappend ops [list rect {*}[rect_deltas $wire [$decoder getJunctionId]]] } \
      $::odb::dbWireDecoder_RULE      { lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]] } \
      $::odb::dbWireDecoder_ITERM     { lappend ops [list iterm [[[$decoder getITerm] getInst] getName] [[[$decoder getITerm] getMTerm] getName]] } \
      $::odb::dbWireDecoder_BTERM     { lappend ops [list bterm [[$decoder getBTerm] getName]] } \
      default { error "splice: wire opcode $op" }
  }
  return $ops
}

proc encode_ops {ops to {source_block NULL}} {
  global block tech
  if {[$to getWire] ne "NULL"} {
    error "splice: [$to getName] already has a wire"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $to]
  set ids [dict create]
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    set rule NULL
    if {[lindex $ops [expr {$index + 1}] 0] eq "rule"} {
      set rule_name [lindex $ops [expr {$index + 1}] 1]
      set layer [$tech findLayer [lindex $op end-1]]
      set rule [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
    }
    switch [lindex $op 0] {
      path {
        lassign $op kind layer_name type
        set layer [$tech findLayer $layer_name]
        if {$rule ne "NULL"} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $op kind junction layer_name type
        if {$rule ne "NULL"} {
          $encoder newPath [dict get $ids $junction] $type $rule
        } else {
          $encoder newPath [dict get $ids $junction] $type
        }
      }
      short {
        lassign $op kind junction layer_name type
        $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer_name] $type
      }
      vwire {
        lassign $op kind junction layer_name type
        $encoder newPathVirtualWire [dict get $ids $junction] [$tech findLayer $layer_name] $type
      }
      point {
        lassign $op kind id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $op kind id x y extension
        dict set ids $id [$encoder addPoint $x $y $extension]
      }
      via {
        lassign $op kind id name
        set via [$block findVia $name]
        if {$source_block ne "NULL"} {
          set via [main_via [$source_block findVia $name]]
        }
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        lassign $op kind id name
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        lassign $op kind x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      rule {}
      iterm {
        lassign $op kind inst_name pin
        $encoder addITerm [[$block findInst $inst_name] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $op 1]]
      }
    }
  }
  $encoder end
}

# Layers that a wire's paths and vias cover, cut layers included
proc ops_layers {ops} {
  global block tech
  set layers {}
  foreach op $ops {
    switch [lindex $op 0] {
      path - junction - short - vwire {
        set names [list [lindex $op end-1]]
      }
      via - tech_via {
        set name [lindex $op 2]
        set via [expr {[lindex $op 0] eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
        set names {}
        foreach box [$via getBoxes] {
          lappend names [[$box getTechLayer] getName]
        }
      }
      default {
        set names {}
      }
    }
    foreach name $names {
      if {$name ne "-" && $name ni $layers} {
        lappend layers $name
      }
    }
  }
  return $layers
}

# Length of a wire's segments in microns
proc ops_length {ops} {
  set length 0
  set last {}
  foreach op $ops {
    switch [lindex $op 0] {
      path {
        set last {}
      }
      junction - short - vwire {
        set last junction
      }
      point - point_ext {
        set here [lrange $op 2 3]
        if {[llength $last] == 2} {
          set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
        }
        set last $here
      }
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
