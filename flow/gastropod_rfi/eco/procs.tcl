# ECO helpers

# Pins of a net, cell pins and ports, sorted
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  return [lsort $pins]
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Note the cells, their places and the nets' pins at the start of a round, hold the drawn
# trunks, free the fill sites and start the incremental global route before any edit,
# so that it sees the edits
proc start_round {} {
  set block [ord::get_db_block]
  set ::cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set ::nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::nets_before [$net getName] [net_pins $net]
    }
  }
  source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
  set ::trunks [dict create]
  foreach net [trunk_nets] {
    dict set ::trunks [$net getName] [net_pins $net]
  }
  puts "Drawn clock trunks held: [dict size $::trunks]"
  remove_fillers
  source $::env(RFI_FLOW_DIR)/common/rules.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock Metal4-Metal5
  foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -start_incremental
}

# Legalize with every placed cell for which the test (a lambda of the cell) is true
# locked, then check the placement
proc legalize_locked {test} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [apply $test $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Hold cells and nets for a repair, and free them after
proc hold_for_repair {cells nets} {
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  puts "Held for the repair: [llength $cells] cells, [llength $nets] nets"
}
proc free_after_repair {cells nets} {
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
