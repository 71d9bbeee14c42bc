# ECO placement

# Start each new gate at the mean of the pins that drive its inputs, so that a cone stays
# beside its fan-in and the repair buffers the one long net to its register, as synthesis
# and the flow's repair had done. A new register starts at the mean of all its nets' other
# pins. The new cells' own places are refined over a few rounds, and clock, reset and scan
# nets are left out.
set new_cells [dict create]
foreach cell $added {
  dict set new_cells [lindex $cell 0] [$block findInst [lindex $cell 0]]
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set targets [dict create]
for {set round 0} {$round < 8} {incr round} {
  dict for {name inst} $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] in {RESET_B SCE SCD CLK}} {
        continue
      }
      set register [string match sg13g2_*df* [[$inst getMaster] getName]]
      if {!$register && [$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name || (!$register && ![$other isOutputSignal])} {
          continue
        }
        if {[dict exists $new_cells $other_name]} {
          if {![dict exists $targets $other_name]} {
            continue
          }
          lassign [dict get $targets $other_name] x y
        } else {
          lassign [pin_centre $other] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set targets $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
if {[dict size $targets] != [dict size $new_cells]} {
  utl::error FLW 920 "[expr {[dict size $new_cells] - [dict size $targets]}] new cells have no placed neighbour"
}
dict for {name inst} $new_cells {
  lassign [dict get $targets $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone into free sites, with every released cell locked
legalize_locked {{inst} {expr {![dict exists $::new_cells [$inst getName]]}}}

# Count released cells moved, and how far each new cell went from its start
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    incr moved
    puts "Moved: $name"
  }
}
puts "Released cells moved: $moved"
if {$moved > 0} {
  utl::error FLW 921 "The legalization moved $moved released cells"
}
set farthest 0
dict for {name inst} $new_cells {
  lassign [dict get $targets $name] x y
  lassign [$inst getLocation] placed_x placed_y
  set farthest [expr {max($farthest, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts "New cells placed: [dict size $new_cells], farthest from its start [format %.1f [expr {double($farthest) / $dbu}]] um"
