# Pin placement along the die edges

# Names of the ports that match the patterns, buses in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "No port matches $pattern"
    }
    foreach name [lsort -dictionary $found] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

# Spread pins evenly over the free tracks of the given layers between two
# coordinates along an edge. Reserved tracks (index 2 modulo 5) are skipped
# on Metal4 and Metal5.
proc place_edge_pins {edge names from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set pitch 0.48
  } else {
    set pitch 0.42
  }
  set slots {}
  set first [expr {int(ceil($from / $pitch - 1e-6))}]
  set last [expr {int(floor($to / $pitch + 1e-6))}]
  for {set index $first} {$index <= $last} {incr index} {
    foreach layer $layers {
      if {$layer in {Metal4 Metal5} && $index % 5 == 2} {
        continue
      }
      if {[llength $layers] > 1 && $index % [llength $layers] != [lsearch $layers $layer]} {
        continue
      }
      lappend slots [list [expr {$index * $pitch}] $layer]
    }
  }
  if {[llength $slots] < [llength $names]} {
    error "[llength $names] pins need more than the [llength $slots] slots on the $edge edge from $from to $to"
  }
  set count [llength $names]
  set spread [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  set offset [expr {$count > 1 ? 0 : [llength $slots] / 2}]
  set length 0.8
  for {set pin 0} {$pin < $count} {incr pin} {
    lassign [lindex $slots [expr {$offset + int(round($pin * $spread))}]] position layer
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]]; set size [list 0.2 $length] }
      south { set location [list $position [expr {[$die yMin] / double($dbu) + $length / 2}]]; set size [list 0.2 $length] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position]; set size [list $length 0.2] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position]; set size [list $length 0.2] }
    }
    place_pin -pin_name [lindex $names $pin] -layer $layer -location $location -pin_size $size
  }
  puts "Placed $count pins on the $edge edge from $from to $to"
}
