# Rail via stacks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value dbu} {
  return [expr {round($value * $dbu)}]
}

# Whether low..high keeps clearance from every reserved strip (first + k * step, 2 * half wide)
proc clear_of_reserved {low high first step half clearance} {
  set k [expr {int(floor((($low + $high) / 2.0 - $first) / $step))}]
  foreach index [list [expr {$k - 1}] $k [expr {$k + 1}] [expr {$k + 2}]] {
    set track [expr {$first + $index * $step}]
    if {$high > $track - $half - $clearance && $low < $track + $half + $clearance} {
      return 0
    }
  }
  return 1
}

# Whether two boxes {x0 y0 x1 y1} come closer than gap
proc boxes_near {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

# Whether box a lies inside box b
proc box_inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
}

# One row of cuts along x, with its own x and y enclosure on each metal. A via of that
# name from an earlier grid in the same database is used again.
proc make_via {block name bottom cut top size spacing columns bottom_enclosure top_enclosure} {
  set tech [ord::get_db_tech]
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [$via getViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  $params setXBottomEnclosure [lindex $bottom_enclosure 0]
  $params setYBottomEnclosure [lindex $bottom_enclosure 1]
  $params setXTopEnclosure [lindex $top_enclosure 0]
  $params setYTopEnclosure [lindex $top_enclosure 1]
  $params setNumCutRows 1
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

# Reserved strips keep the clearance for wide metal, which check_floorplan.py asks of
# every supply shape. Other Metal5 needs only the plain spacing, because the 0.62 um
# pad runs beside it for less than 1 um (M5.b, not M5.e).
set half [microns 0.1 $dbu]
set clearance [microns 0.24 $dbu]
set m5_spacing [microns 0.21 $dbu]
set m4_first [microns 0.96 $dbu]
set m4_step [microns 2.4 $dbu]
set m5_first [microns 0.84 $dbu]
set m5_step [microns 2.1 $dbu]
set m5_pitch [microns 0.42 $dbu]

# Define the stack vias at the kit's least enclosures: 0.005 um on the sides and 0.05 um
# at the ends (Mn.c, Mn.c1), turned so that Metal3 stays one track high. There Metal3
# takes 0.01 um, since 0.71 x 0.20 um would miss the minimum area of 0.144 um2. The two
# cuts are 0.23 um apart, the spacing that cut_spacing.tcl gives the router.
set cut [microns 0.19 $dbu]
set cut_spacing [microns 0.23 $dbu]
set side [microns 0.005 $dbu]
set end [microns 0.05 $dbu]
set metal3_side [microns 0.01 $dbu]
set via1 [make_via $block rail_via1 Metal1 Via1 Metal2 $cut $cut_spacing 2 [list $end $end] [list $side $end]]
set via2 [make_via $block rail_via2 Metal2 Via2 Metal3 $cut $cut_spacing 2 [list $side $end] [list $end $metal3_side]]
set via3 [make_via $block rail_via3 Metal3 Via3 Metal4 $cut $cut_spacing 2 [list $end $metal3_side] [list $side $end]]
set via4 [make_via $block rail_via4 Metal4 Via4 Metal5 $cut $cut_spacing 2 [list $side $end] [list $side $end]]
set top_via [make_via $block rail_topvia1 Metal5 TopVia1 TopMetal1 [microns 0.42 $dbu] [microns 0.42 $dbu] 1 \
  [list [microns 0.1 $dbu] [microns 0.1 $dbu]] [list [microns 0.42 $dbu] [microns 0.42 $dbu]]]

# Half sizes of the pads about the stack's centre
set row_half [expr {$cut + $cut_spacing / 2}]
set pad_half_x [expr {$row_half + $side}]
set pad_half_y [expr {$cut / 2 + $end}]
set metal3_half_x [expr {$row_half + $end}]
set top_half [microns 0.31 $dbu]
set top_metal_half [microns 0.63 $dbu]

# Collect the rails, straps and Metal5 shapes
set metal5_shapes {}
foreach net_name {VDD VSS} {
  set rails($net_name) {}
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        Metal1 { lappend rails($net_name) $rect }
        Metal5 { lappend metal5_shapes [list $net_name $rect] }
        TopMetal1 { lappend straps($net_name) $rect }
      }
    }
  }
  set straps($net_name) [lsort -integer -index 0 $straps($net_name)]
}

# Pin channel mouths. The channels' nets turn into the side channel there on Metal3 and
# Metal5, which a pad on every rail narrows: with stacks there, global routing of one
# placement overflowed twice as much as with the old Metal4 straps (106 against 51).
# Rails in the pin channels are joined only outside these spans.
set mouth_x0 [microns [expr {$sram_x + $sram_width - 100.0}] $dbu]
set mouth_x1 [microns [expr {$channel_x0 + 30.0}] $dbu]
set beside_srams {}
foreach index {0 1 2 3} {
  lappend beside_srams [list [microns [expr {$sram_y($index) - $halo}] $dbu] \
    [microns [expr {$sram_y($index) + $sram_height + $halo}] $dbu]]
}
set logic_top [microns $logic_y1 $dbu]

# Landings between Metal5 tracks, nearest the rail first. A pad centred on a track
# would also block the tracks on either side.
set landing_steps {0}
foreach step {1 3 5 7 9 11} {
  lappend landing_steps [expr {$step * $m5_pitch / 2}] [expr {-$step * $m5_pitch / 2}]
}

# Place the stacks. Neighbouring rails of a net take alternate straps of that net, so
# every strap still carries stacks and each rail has half as many. A rail that gets
# none this way takes the other straps.
set stack_count 0
set strap_landings 0
set other_straps 0
set unconnected {}
array set jogs {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set rail_levels [lsort -integer -unique [lmap rail $rails($net_name) {
    expr {([lindex $rail 1] + [lindex $rail 3]) / 2}
  }]]
  foreach rail $rails($net_name) {
    lassign $rail rail_x0 rail_y0 rail_x1 rail_y1
    set rail_y [expr {($rail_y0 + $rail_y1) / 2}]
    set parity [expr {[lsearch -exact -integer $rail_levels $rail_y] % 2}]
    set rail_stacks 0
    set in_pin_channel [expr {$rail_y > $logic_top}]
    foreach span $beside_srams {
      if {$rail_y >= [lindex $span 0] && $rail_y <= [lindex $span 1]} {
        set in_pin_channel 0
      }
    }
    set nearby {}
    foreach shape $metal5_shapes {
      lassign [lindex $shape 1] shape_x0 shape_y0 shape_x1 shape_y1
      if {$shape_y1 > $rail_y - 3 * $m5_step && $shape_y0 < $rail_y + 3 * $m5_step} {
        lappend nearby $shape
      }
    }
    foreach pass {own other} {
      if {$pass eq "other" && $rail_stacks > 0} {
        break
      }
      set strap_index -1
      foreach strap $straps($net_name) {
        incr strap_index
        if {($strap_index % 2 == $parity) != ($pass eq "own")} {
          continue
        }
        lassign $strap strap_x0 strap_y0 strap_x1 strap_y1

        # Centre the stack between the two reserved Metal4 tracks nearest the strap's centre
        set strap_x [expr {($strap_x0 + $strap_x1) / 2}]
        set band [expr {round(double($strap_x - $m4_first - $m4_step / 2) / $m4_step)}]
        set x [expr {$m4_first + $m4_step / 2 + $band * $m4_step}]
        if {$in_pin_channel && $x > $mouth_x0 && $x < $mouth_x1} {
          continue
        }
        if {$x - $top_metal_half < $strap_x0 || $x + $top_metal_half > $strap_x1} {
          continue
        }
        if {$x - $metal3_half_x < $rail_x0 || $x + $metal3_half_x > $rail_x1} {
          continue
        }
        if {![clear_of_reserved [expr {$x - $pad_half_x}] [expr {$x + $pad_half_x}] $m4_first $m4_step $half $clearance]} {
          continue
        }

        # Find the nearest landing: Via4 inside a Metal5 strap of the net, or else a
        # TopVia1 pad clear of the reserved strips and of other Metal5
        set landing {}
        foreach step $landing_steps {
          set y [expr {$rail_y + $step}]
          set via4_box [list [expr {$x - $pad_half_x}] [expr {$y - $pad_half_y}] \
            [expr {$x + $pad_half_x}] [expr {$y + $pad_half_y}]]
          foreach shape $nearby {
            if {[lindex $shape 0] eq $net_name && [box_inside $via4_box [lindex $shape 1]]} {
              set landing [list strap $y]
              break
            }
          }
          if {$landing ne ""} {
            break
          }
          if {$step == 0} {
            continue
          }
          if {$y - $top_metal_half < $strap_y0 || $y + $top_metal_half > $strap_y1} {
            continue
          }
          if {![clear_of_reserved [expr {$y - $top_half}] [expr {$y + $top_half}] $m5_first $m5_step $half $clearance]} {
            continue
          }
          set pad [list [expr {$x - $top_half}] [expr {$y - $top_half}] [expr {$x + $top_half}] [expr {$y + $top_half}]]
          set blocked 0
          foreach shape $nearby {
            if {[boxes_near $pad [lindex $shape 1] $m5_spacing]} {
              set blocked 1
              break
            }
          }
          if {!$blocked} {
            set landing [list pad $y]
            break
          }
        }
        if {$landing eq ""} {
          continue
        }
        lassign $landing kind y

        # Draw Via1 to Via3 on the rail, the Metal4 jog, Via4 and TopVia1 at the landing
        foreach via [list $via1 $via2 $via3] {
          odb::dbSBox_create $swire $via $x $rail_y STRIPE
        }
        set low [expr {min($rail_y, $y) - $pad_half_y}]
        set high [expr {max($rail_y, $y) + $pad_half_y}]
        odb::dbSBox_create $swire [$tech findLayer Metal4] [expr {$x - $pad_half_x}] $low \
          [expr {$x + $pad_half_x}] $high STRIPE
        odb::dbSBox_create $swire $via4 $x $y STRIPE
        if {$kind eq "pad"} {
          odb::dbSBox_create $swire $top_via $x $y STRIPE
        } else {
          incr strap_landings
        }
        set jog [format %.2f [expr {abs($y - $rail_y) / double($dbu)}]]
        if {![info exists jogs($jog)]} {
          set jogs($jog) 0
        }
        incr jogs($jog)
        incr stack_count
        incr rail_stacks
        if {$pass eq "other"} {
          incr other_straps
        }
      }
    }
    if {$rail_stacks == 0} {
      lappend unconnected [format "%s rail at y %.3f" $net_name [expr {$rail_y / double($dbu)}]]
    }
  }
}

# Report the stacks and stop on a rail left without one
puts "Rail stacks: $stack_count, $strap_landings of them into a Metal5 strap, $other_straps on rails joined at the other straps"
foreach jog [lsort -real [array names jogs]] {
  puts "  Metal4 jog $jog um: $jogs($jog)"
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] rails without a stack, first [lrange $unconnected 0 2]"
}
