# Drawn clock trunks held through routing

# The trunk stage leaves each drawn net's pieces in the property rfi_trunk_wire: wires
# ("W layer x0 y0 x1 y1", centre line in database units) and vias ("V name x y").
# The routers do not keep a net's wire as it is, so around global and detailed routing
# the trunks become special nets, whose shapes both routers treat as fixed. Timing and
# extraction need them as signal wire again afterwards.

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbStringProperty_find $net rfi_trunk_wire] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc trunk_pieces {net} {
  set pieces {}
  foreach text [split [[odb::dbStringProperty_find $net rfi_trunk_wire] getValue] ";"] {
    set text [string trim $text]
    if {$text ne ""} {
      lappend pieces $text
    }
  }
  return $pieces
}

# Half width of a drawn wire: the double-width rule on the trunk layers, else the layer's own
proc trunk_half_width {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      return [expr {[$layer_rule getWidth] / 2}]
    }
  }
  return [expr {[$layer getWidth] / 2}]
}

proc trunks_to_special {} {
  set tech [ord::get_db_tech]
  set count 0
  set nets {}
  foreach net [trunk_nets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }

  # Note which nets and cells are dont_touch before any is freed to change its pins
  foreach net $nets {
    set ::rfi_trunk_held(net:[$net getName]) [$net isDoNotTouch]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![info exists ::rfi_trunk_held(inst:[$inst getName])]} {
        set ::rfi_trunk_held(inst:[$inst getName]) [$inst isDoNotTouch]
      }
    }
  }

  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # A special net with guides stops the router's check of the global routes (a crash in
    # GlobalRouter::mergeSegments), and one with cell pins stops the detailed router when it
    # writes its access points (dbITerm::setAccessPoint). So the pins are disconnected while
    # the net is special, and the drawn stacks stand as fixed shapes over them.
    $net clearGuides
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $inst setDoNotTouch 0
    }
    set ::rfi_trunk_pins([$net getName]) $pins
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach piece [trunk_pieces $net] {
      if {[lindex $piece 0] eq "V"} {
        lassign $piece kind name x y
        odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
      } else {
        lassign $piece kind name x0 y0 x1 y1
        set layer [$tech findLayer $name]
        set half [trunk_half_width $net $layer]
        odb::dbSBox_create $swire $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}] NONE
      }
    }
    incr count
  }
  puts "Drawn trunks held as special nets: $count"
}

# Write a drawn net's pieces as one connected wire: every wire and via is a branch from the
# junction where it meets the pieces before it. As separate paths that only touch, the
# extraction left three trunks with partial parasitics.
proc trunk_encode {net} {
  set tech [ord::get_db_tech]
  set step [expr {round(0.01 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set rule [$net getNonDefaultRule]

  # Pieces as edges between nodes "layer x y"
  set edges {}
  set touching [dict create]
  foreach piece [trunk_pieces $net] {
    if {[lindex $piece 0] eq "V"} {
      lassign $piece kind name x y
      set via [$tech findVia $name]
      set a [list [[$via getBottomLayer] getName] $x $y]
      set b [list [[$via getTopLayer] getName] $x $y]
      set edge [list via $name $a $b]
    } else {
      lassign $piece kind name x0 y0 x1 y1
      # A square is a 10 nm segment along the layer's direction from its via
      if {$x0 == $x1 && $y0 == $y1} {
        if {[[$tech findLayer $name] getDirection] eq "VERTICAL"} {
          set y1 [expr {$y1 + $step}]
        } else {
          set x1 [expr {$x1 + $step}]
        }
      }
      set a [list $name $x0 $y0]
      set b [list $name $x1 $y1]
      set edge [list wire $name $a $b]
    }
    set index [llength $edges]
    lappend edges $edge
    dict lappend touching $a $index
    dict lappend touching $b $index
  }

  # The pins at the nodes where their stacks or port wires start
  set pin_at [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    # A cell's pins are on Metal1; a partition's clock pin is on the layer of its shapes
    set pin_layer Metal1
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin_layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    }
    dict for {node indexes} $touching {
      lassign $node name x y
      if {$name eq $pin_layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set pin_at $node [list iterm $iterm]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict for {node indexes} $touching {
          lassign $node name x y
          if {$name eq [[$box getTechLayer] getName] && $x >= [$box xMin] && $x <= [$box xMax] && \
              $y >= [$box yMin] && $y <= [$box yMax]} {
            dict set pin_at $node [list bterm $bterm]
          }
        }
      }
    }
  }

  # Walk from the first node, each edge once
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set start [lindex $edges 0 2]
  lassign $start name x y
  set layer [$tech findLayer $name]
  set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
  if {[lindex $edges 0 0] eq "wire" && $layer_rule ne "NULL"} {
    $encoder newPath $layer ROUTED $layer_rule
  } else {
    $encoder newPath $layer ROUTED
  }
  set junction [dict create $start [$encoder addPoint $x $y]]
  trunk_mark_pin $encoder $pin_at $start
  set queue [list $start]
  set used [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    foreach index [dict get $touching $node] {
      if {[dict exists $used $index]} {
        continue
      }
      dict set used $index 1
      lassign [lindex $edges $index] kind name a b
      set other [expr {$a eq $node ? $b : $a}]
      # The first piece continues the path that starts at the first node, so that the
      # pin marked there stays on a path with a shape
      set continue [expr {[dict size $used] == 1}]
      if {$kind eq "via"} {
        if {!$continue} {
          $encoder newPath [dict get $junction $node] ROUTED
        }
        set reached [$encoder addTechVia [$tech findVia $name]]
      } elseif {$continue} {
        set reached [$encoder addPoint [lindex $other 1] [lindex $other 2]]
      } else {
        set layer [$tech findLayer $name]
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        if {$layer_rule ne "NULL"} {
          $encoder newPath [dict get $junction $node] ROUTED $layer_rule
        } else {
          $encoder newPath [dict get $junction $node] ROUTED
        }
        set reached [$encoder addPoint [lindex $other 1] [lindex $other 2]]
      }
      if {![dict exists $junction $other]} {
        dict set junction $other $reached
        trunk_mark_pin $encoder $pin_at $other
        lappend queue $other
      }
    }
  }
  $encoder end
  $net setWireOrdered 1
  if {[dict size $used] != [llength $edges]} {
    utl::error FLW 903 "Drawn trunk [$net getName]: [expr {[llength $edges] - [dict size $used]}] pieces not joined to the rest"
  }
}

proc trunk_mark_pin {encoder pin_at node} {
  if {[dict exists $pin_at $node]} {
    lassign [dict get $pin_at $node] kind term
    if {$kind eq "iterm"} {
      $encoder addITerm $term
    } else {
      $encoder addBTerm $term
    }
  }
}

proc trunks_to_signal {} {
  set tech [ord::get_db_tech]
  set step [expr {round(0.01 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set count 0
  foreach net [trunk_nets] {
    if {[$net isSpecial]} {
      $net destroySWires
      $net clearSpecial
    }
    if {[info exists ::rfi_trunk_pins([$net getName])]} {
      foreach pin $::rfi_trunk_pins([$net getName]) {
        lassign $pin inst_name mterm_name
        [[[ord::get_db_block] findInst $inst_name] findITerm $mterm_name] connect $net
      }
      unset ::rfi_trunk_pins([$net getName])
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    trunk_encode $net
    incr count
  }
  puts "Drawn trunks written back as signal wire: $count"

  # Hold again what was held before
  foreach key [array names ::rfi_trunk_held] {
    lassign [split $key :] kind name
    if {$kind eq "net"} {
      [[ord::get_db_block] findNet $name] setDoNotTouch $::rfi_trunk_held($key)
    } else {
      [[ord::get_db_block] findInst $name] setDoNotTouch $::rfi_trunk_held($key)
    }
  }
  array unset ::rfi_trunk_held
  trunk_cells_unchanged
}

# Stop where a cell of a drawn trunk was resized, moved or turned since the drawing, since
# its stacks would no longer meet its pins
proc trunk_cells_unchanged {} {
  set block [ord::get_db_block]
  set changed {}
  set checked 0
  foreach net [trunk_nets] {
    set record [odb::dbStringProperty_find $net rfi_trunk_cells]
    if {$record eq "NULL"} {
      continue
    }
    foreach text [split [$record getValue] ";"] {
      set text [string trim $text]
      if {$text eq ""} {
        continue
      }
      lassign [regexp -all -inline {\S+} $text] name master x y orient
      set inst [$block findInst $name]
      incr checked
      if {$inst eq "NULL"} {
        lappend changed "$name (removed)"
      } elseif {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || \
          [$inst getOrient] ne $orient} {
        lappend changed "$name ($master $x $y $orient, now [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient])"
      }
    }
  }
  if {[llength $changed] > 0} {
    utl::error FLW 902 "Cells of drawn clock trunks changed since the drawing: [llength $changed] ([lrange $changed 0 9])"
  }
  puts "Cells of drawn clock trunks as drawn: $checked"
}

# Leave the drawn trunks to the global router for the length of its stage, so that its
# capacity and the repairs' parasitics count them as routed nets
proc trunks_unrouted {} {
  set count 0
  foreach net [trunk_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "Drawn trunks given to the global router: $count"
}
