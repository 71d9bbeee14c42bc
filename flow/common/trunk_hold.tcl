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
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach piece [trunk_pieces $net] {
      if {[lindex $piece 0] eq "V"} {
        lassign $piece kind name x y
        set via [$tech findVia $name]
        $encoder newPath [$via getBottomLayer] ROUTED
        $encoder addPoint $x $y
        $encoder addTechVia $via
        continue
      }
      lassign $piece kind name x0 y0 x1 y1
      set layer [$tech findLayer $name]
      set rule [$net getNonDefaultRule]
      set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
      if {$layer_rule ne "NULL"} {
        $encoder newPath $layer ROUTED $layer_rule
      } else {
        $encoder newPath $layer ROUTED
      }
      # A square is written as a 10 nm segment along the layer's direction from its via
      if {$x0 == $x1 && $y0 == $y1} {
        if {[$layer getDirection] eq "VERTICAL"} {
          set y1 [expr {$y1 + $step}]
        } else {
          set x1 [expr {$x1 + $step}]
        }
      }
      $encoder addPoint $x0 $y0
      $encoder addPoint $x1 $y1
    }
    $encoder end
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
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || \
          [$inst getOrient] ne $orient} {
        lappend changed $name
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
