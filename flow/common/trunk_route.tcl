# Clock trunks routed first, on their own layers
#
# The specification keeps every clock net above the leaf level on Metal4 and
# Metal5, with lower layers only in the via stack at a pin (section Manufacturability
# rules). The detailed router has no layer range of its own for a net: routed with
# everything else, or even alone, it ran trunks a few um along Metal2 and Metal3
# beside their pins, and where the global router had dropped a trunk's rule it
# followed TopMetal1 guides across the SRAM column (runs x5, x6 in the run record).
#
# So the trunks are routed here, before the other nets, with Metal2 and Metal3
# blocked by temporary obstructions everywhere but in a window round each of their
# pins, and TopMetal1 and TopMetal2 blocked whole. A buffer's input and output pins
# lie within a um of each other, so the windows of a net and of its child would
# join; the trunks are therefore routed in two phases by their depth in the tree
# (even, then odd), each with only its own pins' windows open. The first phase's
# wires are held through the second (their guides removed, so that the router keeps
# them as they are), and their Metal2 and Metal3 shapes keep a hole in the second
# phase's obstructions, wide enough that no other wire fits beside them in it. After
# the second phase the obstructions are gone and every trunk gets its guides back
# (lower-layer and TopMetal boxes also on Metal4 and Metal5), and the stage's own
# detailed route routes the other nets and mends the trunks where they meet a
# violation, which takes some of them onto Metal2 and Metal3 again (x11 in the run
# record: 225 violations of the rule against s9's 648).
#
# The router reads the database once a session and does not see obstructions made
# or removed after that (in one session the second phase met the first phase's
# obstructions, run x8c), so each phase is a session of its own: RFI_TRUNK_PHASE is
# 0 or 1, and each reads and writes 5_1_grt.odb. The stage's detailed route then
# starts a session of its own as well.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set trunk_phase $::env(RFI_TRUNK_PHASE)

set trunk_block [ord::get_db_block]
set trunk_tech [ord::get_db_tech]
set trunk_die [$trunk_block getDieArea]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
# A window reaches 1.2 um past its pin: the router keeps 0.21 um from an obstruction,
# so its lower-layer wire stays within 1 um of the pin, the rule report's pin access
set trunk_reach [expr {round(1.2 * $trunk_dbu)}]
# A held Metal2 or Metal3 shape keeps a hole of 0.3 um round it: more than one
# spacing (0.21), less than a wire between two spacings (0.62), so no other wire fits in it
set trunk_hole [expr {round(0.3 * $trunk_dbu)}]
set trunk_iterations 10

# Trunks: the nets that carry the double-width rule (clock_rule.tcl), with their
# depth from the clock ports
proc trunk_depths {block} {
  set depth [dict create]
  set queue {}
  foreach port {clk_core clk_ctrl} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net d
    if {[dict exists $depth [$net getName]]} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_double_width"} {
      continue
    }
    dict set depth [$net getName] $d
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      foreach out [[$pin getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$d + 1}]]
        }
      }
    }
  }
  return $depth
}

# Metal2 and Metal3 shapes of a routed wire: segments, patches and via pads
proc trunk_low_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {Metal2 Metal3}} {
            lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      } elseif {[[$shape getTechLayer] getName] in {Metal2 Metal3}} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# The die less a set of windows, as rectangles: slabs between the windows' edges in
# y, each slab's free spans in x, merged upward while they repeat
proc trunk_complement {die windows} {
  set ys [list [$die yMin] [$die yMax]]
  foreach w $windows {
    lappend ys [lindex $w 1] [lindex $w 3]
  }
  set ys [lsort -integer -unique $ys]
  set windows [lsort -integer -index 1 $windows]
  set rects {}
  set open [dict create]
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    set cover {}
    foreach w $windows {
      if {[lindex $w 1] > $y0} {
        break
      }
      if {[lindex $w 3] >= $y1} {
        lappend cover [list [lindex $w 0] [lindex $w 2]]
      }
    }
    set cover [lsort -integer -index 0 $cover]
    set x [$die xMin]
    set spans {}
    foreach c $cover {
      lassign $c a b
      if {$a > $x} {
        lappend spans [list $x $a]
      }
      if {$b > $x} {
        set x $b
      }
    }
    if {$x < [$die xMax]} {
      lappend spans [list $x [$die xMax]]
    }
    set next [dict create]
    foreach s $spans {
      set key [join $s ,]
      dict set next $key [expr {[dict exists $open $key] ? [dict get $open $key] : $y0}]
    }
    dict for {key start} $open {
      if {![dict exists $next $key]} {
        lassign [split $key ,] a b
        lappend rects [list $a $start $b $y0]
      }
    }
    set open $next
  }
  dict for {key start} $open {
    lassign [split $key ,] a b
    lappend rects [list $a $start $b [$die yMax]]
  }
  return $rects
}

proc trunk_clip {die x0 y0 x1 y1} {
  return [list [expr {max([$die xMin], $x0)}] [expr {max([$die yMin], $y0)}] \
    [expr {min([$die xMax], $x1)}] [expr {min([$die yMax], $y1)}]]
}

set trunk_block [ord::get_db_block]
set trunk_done [odb::dbIntProperty_find $trunk_block rfi_trunk_phases]
if {$trunk_done ne "NULL" && [$trunk_done getValue] > $trunk_phase} {
  puts "Trunk phase $trunk_phase: already routed in this database, nothing to do"
  exit
}
if {$trunk_phase == 0} {
  # The stage's own preparation: padding and legal placement, before any wire
  source $::env(RFI_FLOW_DIR)/common/detail_route_pre.tcl
} elseif {$trunk_done eq "NULL" || [$trunk_done getValue] != 1} {
  error "Trunk phase 1 needs the database of phase 0"
}

# The clock port nets are left to the stage's detailed route: given a port net
# routed, the router wrote the top's clk_ctrl from its west-edge pin back in pieces
# and stopped with DRT-0206 (t12), as it did in the ECO (flow README)
set trunk_depth [trunk_depths $trunk_block]
set trunk_names {}
set trunk_ports 0
foreach net [$trunk_block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_double_width"} {
    if {![dict exists $trunk_depth [$net getName]]} {
      error "Trunk [$net getName] is not reached from a clock port"
    }
    if {[llength [$net getBTerms]]} {
      dict unset trunk_depth [$net getName]
      incr trunk_ports
      continue
    }
    lappend trunk_names [$net getName]
  }
}
puts "Trunks: [llength $trunk_names], and $trunk_ports clock port nets left to the detailed route"

# The trunks' own global-route guides, kept in a file by phase 0 for both phases
set trunk_file $::env(RESULTS_DIR)/5_1_trunk_guides.txt
if {$trunk_phase == 0} {
  set f [open $trunk_file w]
  foreach name $trunk_names {
    foreach guide [[$trunk_block findNet $name] getGuides] {
      set box [$guide getBox]
      puts $f [list $name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm]]
    }
  }
  close $f
}
set trunk_original [dict create]
set f [open $trunk_file]
while {[gets $f line] >= 0} {
  dict lappend trunk_original [lindex $line 0] [lrange $line 1 end]
}
close $f

# Set the other nets' guides aside, the other phase's trunks' included
set trunk_saved {}
foreach net [$trunk_block getNets] {
  if {[$net isSpecial] || ([dict exists $trunk_depth [$net getName]] &&
      [dict get $trunk_depth [$net getName]] % 2 == $trunk_phase)} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend trunk_saved [list $net [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  $net clearGuides
}

# Macros that a trunk guide may cross on TopMetal1, and the first gcell column
# right of them, up which such a trunk goes round instead
set trunk_macros {}
set trunk_macro_right 0
foreach inst [$trunk_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend trunk_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set trunk_macro_right [expr {max($trunk_macro_right, [$box xMax])}]
  }
}
set trunk_gcell [lindex [[$trunk_block getGCellGrid] getGridPatternX 0] 2]
set trunk_channel0 [expr {(($trunk_macro_right + $trunk_gcell - 1) / $trunk_gcell) * $trunk_gcell}]
set trunk_channel1 [expr {$trunk_channel0 + $trunk_gcell}]

# Trunk guides: each lower-layer box also on Metal4 and Metal5; a TopMetal box on
# Metal4 and Metal5, or, where it runs up across a macro, round the macros' column
set trunk_m4 [$trunk_tech findLayer Metal4]
set trunk_m5 [$trunk_tech findLayer Metal5]
set trunk_guides [dict create]
set trunk_detours 0
foreach name $trunk_names {
  if {![dict exists $trunk_original $name]} {
    error "Trunk $name has no global-route guides"
  }
  set guides {}
  foreach g [dict get $trunk_original $name] {
    lassign $g lname x0 y0 x1 y1 term
    set layer [$trunk_tech findLayer $lname]
    if {$lname ni {TopMetal1 TopMetal2}} {
      lappend guides [list $layer $x0 $y0 $x1 $y1 $term]
      if {$lname in {Metal1 Metal2 Metal3}} {
        lappend guides [list $trunk_m4 $x0 $y0 $x1 $y1 0] [list $trunk_m5 $x0 $y0 $x1 $y1 0]
      }
      continue
    }
    set crosses 0
    foreach m $trunk_macros {
      lassign $m mx0 my0 mx1 my1
      if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
        set crosses 1
      }
    }
    if {$crosses && $y1 - $y0 > $x1 - $x0 && $trunk_channel1 <= [$trunk_die xMax]} {
      lappend guides [list $trunk_m5 $x0 $y0 $trunk_channel1 [expr {$y0 + $trunk_gcell}] 0]
      lappend guides [list $trunk_m5 $x0 [expr {$y1 - $trunk_gcell}] $trunk_channel1 $y1 0]
      lappend guides [list $trunk_m4 $trunk_channel0 $y0 $trunk_channel1 $y1 0]
      lappend guides [list $trunk_m4 $x0 $y0 $x1 [expr {$y0 + $trunk_gcell}] 0]
      lappend guides [list $trunk_m4 $x0 [expr {$y1 - $trunk_gcell}] $x1 $y1 0]
      incr trunk_detours
    } else {
      lappend guides [list $trunk_m4 $x0 $y0 $x1 $y1 0] [list $trunk_m5 $x0 $y0 $x1 $y1 0]
    }
  }
  dict set trunk_guides $name $guides
  if {[dict get $trunk_depth $name] % 2 == $trunk_phase} {
    [$trunk_block findNet $name] clearGuides
  }
}

proc trunk_give_guides {block net guides} {
  foreach g $guides {
    lassign $g layer x0 y0 x1 y1 term
    set guide [odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    if {$term} {
      $guide setIsConnectedToTerm 1
    }
  }
}

# Held trunks (routed in an earlier phase, without guides): holes for their
# lower-layer shapes
set trunk_held [dict create Metal2 {} Metal3 {}]
set trunk_held_count 0
foreach name $trunk_names {
  set net [$trunk_block findNet $name]
  if {[dict get $trunk_depth $name] % 2 == $trunk_phase || [$net getWire] eq "NULL"} {
    continue
  }
  incr trunk_held_count
  foreach b [trunk_low_boxes [$net getWire]] {
    lassign $b lname x0 y0 x1 y1
    dict lappend trunk_held $lname [trunk_clip $trunk_die [expr {$x0 - $trunk_hole}] [expr {$y0 - $trunk_hole}] \
      [expr {$x1 + $trunk_hole}] [expr {$y1 + $trunk_hole}]]
  }
}

puts "Trunk phase $trunk_phase of 0 and 1: $trunk_held_count trunks held from phase 0,\
 $trunk_detours TopMetal runs across macros led round them"

foreach phase [list $trunk_phase] {
  set windows {}
  set count 0
  foreach name $trunk_names {
    if {[dict get $trunk_depth $name] % 2 != $phase} {
      continue
    }
    incr count
    set net [$trunk_block findNet $name]
    trunk_give_guides $trunk_block $net [dict get $trunk_guides $name]
    foreach pin [$net getITerms] {
      set box [$pin getBBox]
      lappend windows [trunk_clip $trunk_die [expr {[$box xMin] - $trunk_reach}] [expr {[$box yMin] - $trunk_reach}] \
        [expr {[$box xMax] + $trunk_reach}] [expr {[$box yMax] + $trunk_reach}]]
    }
  }
  set obstructions {}
  foreach lname {Metal2 Metal3} {
    set layer [$trunk_tech findLayer $lname]
    foreach r [trunk_complement $trunk_die [concat $windows [dict get $trunk_held $lname]]] {
      lassign $r x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $trunk_block $layer $x0 $y0 $x1 $y1]
    }
  }
  foreach lname {TopMetal1 TopMetal2} {
    lappend obstructions [odb::dbObstruction_create $trunk_block [$trunk_tech findLayer $lname] \
      [$trunk_die xMin] [$trunk_die yMin] [$trunk_die xMax] [$trunk_die yMax]]
  }
  puts "Trunk phase $phase: $count nets, [llength $windows] pin windows, [llength $obstructions] temporary obstructions"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunks_$phase.rpt -verbose 1 \
    -droute_end_iter $trunk_iterations
  foreach o $obstructions {
    odb::dbObstruction_destroy $o
  }
  # Hold this phase's trunks for the next phase
  foreach name $trunk_names {
    if {[dict get $trunk_depth $name] % 2 != $phase} {
      continue
    }
    set net [$trunk_block findNet $name]
    $net clearGuides
    if {[$net getWire] eq "NULL"} {
      error "Trunk $name was not routed in phase $phase"
    }
  }
}

# The other nets' guides back, for the next phase or the stage's own detailed route
foreach entry $trunk_saved {
  lassign $entry net layer via x0 y0 x1 y1 term
  if {$via eq "NULL"} {
    set via $layer
  }
  set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}
# After the last phase every trunk gets its guides back, so that the stage's detailed
# route mends a trunk where it meets a violation: held trunks left the other nets
# with markers they could not mend (x10: 152), while with the guides back the router
# kept most trunk wire and ended at 0 (x11)
if {$trunk_phase == 1} {
  foreach name $trunk_names {
    trunk_give_guides $trunk_block [$trunk_block findNet $name] [dict get $trunk_guides $name]
  }
}
puts "Trunk phase $trunk_phase: done; [llength $trunk_saved] guide boxes of other nets restored"
if {$trunk_done eq "NULL"} {
  odb::dbIntProperty_create $trunk_block rfi_trunk_phases [expr {$trunk_phase + 1}]
} else {
  $trunk_done setValue [expr {$trunk_phase + 1}]
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
