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

# Track pitch across an edge
proc edge_pitch {edge} {
  return [expr {$edge in {north south} ? 0.48 : 0.42}]
}

# Put a pin on the die edge with its centre at the given distance along it
proc place_edge_pin {name edge position layer {width 0.2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set length 0.8
  switch $edge {
    north { set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]]; set size [list $width $length] }
    south { set location [list $position [expr {[$die yMin] / double($dbu) + $length / 2}]]; set size [list $width $length] }
    east  { set location [list [expr {[$die xMax] / double($dbu) - $length / 2}] $position]; set size [list $length $width] }
    west  { set location [list [expr {[$die xMin] / double($dbu) + $length / 2}] $position]; set size [list $length $width] }
    default { error "No die edge $edge" }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# Spread pins evenly over the free tracks of the given layers between two
# coordinates along an edge. Reserved tracks (index 2 modulo 5) are skipped
# on Metal4 and Metal5.
proc place_edge_pins {edge names from to layers} {
  set pitch [edge_pitch $edge]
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
  for {set pin 0} {$pin < $count} {incr pin} {
    lassign [lindex $slots [expr {$offset + int(round($pin * $spread))}]] position layer
    place_edge_pin [lindex $names $pin] $edge $position $layer
  }
  puts "Placed $count pins on the $edge edge from $from to $to"
}

# Put clock pins on the first tracks from a coordinate that lie two tracks from a
# reserved one, five tracks apart: a trunk with the double-width rule keeps its
# 0.42 um spacing to the reserved track's obstruction only from there (t3, two
# router violations beside a reserved track that never cleared)
proc place_clock_pins {edge names from to layer} {
  if {($edge in {north south}) != ($layer eq "Metal4")} {
    error "$layer does not run across the $edge edge"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pitch [edge_pitch $edge]
  set index [expr {int(ceil($from / $pitch - 1e-6))}]
  foreach name $names {
    while {$index % 5 != 0 && $index % 5 != 4} {
      incr index
    }
    set position [expr {$index * $pitch}]
    incr index 5
    if {$position > $to + 1e-6} {
      error "No clock track for $name on the $edge edge from $from to $to"
    }

    # Leave a pin that is already in place, as it is on a routed database in the ECO
    set placed 0
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {$edge in {north south}} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        if {[[$box getTechLayer] getName] eq $layer && abs($centre - $position) < 0.01} {
          set placed 1
        }
      }
    }
    if {$placed} {
      puts [format "%s already on %s at %.2f on the %s edge" $name $layer $position $edge]
      continue
    }
    # As wide as the double-width trunk that enters the pin: in s8 the top's 0.4 um
    # Metal5 beside a 0.2 um partition pin met the abstract's blockage (8 shorts)
    place_edge_pin $name $edge $position $layer 0.4
    puts [format "%s on %s at %.2f on the %s edge" $name $layer $position $edge]
  }
}

# Put each port straight across the die edge from the pin of a partition that it
# feeds, on that pin's layer; the port's prefix names the partition (smp2_ for smp_)
proc place_across_pins {edge names offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster rfi_partition]
  foreach name $names {
    set mterm [$master findMTerm [regsub {^([a-z]+)[0-9]_} $name {\1_}]]
    if {$mterm eq "NULL"} {
      error "rfi_partition has no pin for $name"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set position [expr {$offset + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_edge_pin $name $edge $position [[$box getTechLayer] getName]
  }
  puts "Placed [llength $names] pins on the $edge edge across from the partition at $offset"
}

# Groups of the level's pin order, a dictionary for each. The list is a CSV file whose
# last column, the reason, may hold commas.
proc read_pin_order {path} {
  set file [open $path]
  set columns [split [gets $file] ,]
  set groups {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] < [llength $columns]} {
      error "$path: '$line' has fewer fields than the [llength $columns] columns"
    }
    set fields [concat [lrange $fields 0 [llength $columns]-2] [list [join [lrange $fields [llength $columns]-1 end] ,]]]
    set group {}
    foreach column $columns field $fields {
      dict set group $column $field
    }
    lappend groups $group
  }
  close $file
  return $groups
}

# Place the groups of the level's pin order, or only those named. Edges and ranges
# are Tcl expressions over the level's geometry.
proc place_pin_order {path {only {}}} {
  set placed {}
  foreach group [read_pin_order $path] {
    if {[llength $only] && [dict get $group group] ni $only} {
      continue
    }
    lappend placed [dict get $group group]
    set edge [uplevel 1 [list subst [dict get $group edge]]]
    set from [uplevel 1 [list expr [dict get $group from]]]
    set names [port_names [dict get $group ports]]
    switch [dict get $group placement] {
      spread {
        set to [uplevel 1 [list expr [dict get $group to]]]
        place_edge_pins $edge $names $from $to [dict get $group layers]
      }
      clock {
        set to [uplevel 1 [list expr [dict get $group to]]]
        place_clock_pins $edge $names $from $to [dict get $group layers]
      }
      across {
        place_across_pins $edge $names $from
      }
      default {
        error "Unknown placement [dict get $group placement] of pin group [dict get $group group]"
      }
    }
  }
  foreach name $only {
    if {$name ni $placed} {
      error "$path has no pin group $name"
    }
  }
}
