# After the clock tree of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)
set_propagated_clock [all_clocks]

# Size the leaf trees first, so that the taps are padded on the sized tree. An empty
# leaf cell leaves the tree as built, as in release 1.5.
source $::env(RFI_FLOW_DIR)/common/clock_sizes.tcl
if {$::env(RFI_TOP_CLOCK_LEAF_CELL) ne ""} {
  rfi_size_clock_tree $::env(RFI_TOP_CLOCK_LEAF_CELL) $::env(RFI_TOP_CLOCK_BRANCH_CELL)
}

# Take flops off the trunks that the tree builder left them on
source $::env(RFI_FLOW_DIR)/common/leaf_buffers.tcl
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 0
  set flops {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {[$master getName] eq "rfi_partition" || [regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [$master getName]]} {
      set trunk 1
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lassign [$pin getAvgXY] found x y
      lappend flops [list $pin $x $y]
    }
  }
  if {$trunk && [llength $flops]} {
    incr trunk_leaves [leaf_buffers $net $flops]
  }
}
puts "Leaf buffers for flops left on trunks: $trunk_leaves"

# Estimate clock wires as the double-width Metal4 and Metal5 that they are routed on
set_wire_rc -clock -resistance [lindex $::env(RFI_CLOCK_WIRE_RC) 0] -capacitance [lindex $::env(RFI_CLOCK_WIRE_RC) 1]
estimate_parasitics -placement

# Late rising arrival at a pin of the database. Both corners are loaded, so this is the slow one.
proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

# Register and macro clock pins under a net, through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend sinks $pin
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Target: the partitions' registers, at their pin's arrival plus their own latency
set pins {}
foreach index {0 1 2 3} {
  lappend pins [[$block findInst u_partition$index] findITerm clk_core]
}
set pin_mean [mean_arrival $pins]
set target [expr {$pin_mean + $::env(RFI_PARTITION_LATENCY_SLOW)}]
foreach pin $pins {
  puts [format "Partition pin %s/clk_core at %.3f ns" [[$pin getInst] getName] [pin_arrival $pin]]
}
puts [format "Target register latency %.3f ns: partition pins %.3f plus %.3f inside" $target $pin_mean \
  $::env(RFI_PARTITION_LATENCY_SLOW)]

# Pad each tap and SRAM buffer from its input until its sinks reach the target, largest
# cell first. Delays are guessed, then taken from the cells inserted so far.
set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set pad_delay [dict create sg13g2_dlygate4sd3_1 0.50 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.08]
set tolerance $::env(RFI_CLOCK_PAD_TOLERANCE)
set padded_cells {}
set heads {}
foreach net $::rfi_tap_nets {
  foreach pin [[$block findNet $net] getITerms] {
    if {[$pin isOutputSignal]} {
      lappend heads [list [$pin getInst] [tree_sinks [$block findNet $net]]]
    }
  }
}
foreach name $::rfi_sram_clocks {
  set inst [$block findInst $name]
  lappend heads [list $inst [tree_sinks [[$inst findITerm X] getNet]]]
}

for {set round 1} {$round <= 12} {incr round} {
  set inserted 0
  foreach head $heads {
    lassign $head inst sinks
    set deficit [expr {$target - [mean_arrival $sinks]}]
    if {$deficit <= $tolerance} {
      continue
    }
    set choice ""
    foreach cell $pad_cells {
      if {[dict get $pad_delay $cell] <= $deficit + $tolerance} {
        set choice $cell
        break
      }
    }
    if {$choice eq ""} {
      continue
    }

    # Insert the cell between the feed and the head buffer
    set input [$inst findITerm A]
    set feed [$input getNet]
    set name clk_pad_[llength $padded_cells]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $choice] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    [$cell findITerm A] connect $feed
    [$cell findITerm X] connect $net
    $input connect $net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    lappend padded_cells $name
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement

  # Learn each cell's delay from those placed so far
  foreach cell $pad_cells {
    set delays {}
    foreach name $padded_cells {
      set inst [$block findInst $name]
      if {[[$inst getMaster] getName] eq $cell} {
        lappend delays [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
      }
    }
    if {[llength $delays]} {
      dict set pad_delay $cell [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
  puts "Padding round $round: $inserted cells, delays $pad_delay"
}

# Report each group against the target
foreach head $heads {
  lassign $head inst sinks
  set arrivals [lmap pin $sinks {pin_arrival $pin}]
  puts [format "%s: %d sinks, %.3f to %.3f ns, mean %+.3f ns from the target" [$inst getName] [llength $sinks] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $target}]]
}
puts "Clock padding cells: [llength $padded_cells]"

# Lay each padding chain out along its head's row, away from the head, a gap between
# cells, on free sites, and hold it there while the legalizer moves the logic cells it
# lands on. Each cell was inserted at its head's own place, and the legalizer packed the
# chains of up to five cells round their heads, in the head's row and the rows above
# and below, so that the trunk stage found no way out for one of their twelve pin
# stacks (s11, clk_core_tap_6_net); padding alone still let the legalizer put the
# chain's cells in the rows above and below (runs/trunk_layers.rst, release 1.3).
set pad_gap [expr {[info exists ::env(RFI_TREE_GAP)] ? round($::env(RFI_TREE_GAP) * $dbu) : 0}]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Occupied spans of each row: fixed cells, and the trunk's cells and the heads with the
# gap around them
proc take_span {y x0 x1} {
  dict lappend ::rfi_taken $y [list $x0 $x1]
}
set ::rfi_taken [dict create]
set tree_names [concat $::rfi_trunk_cells [lmap head $heads {[lindex $head 0] getName}]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    take_span [$box yMin] [$box xMin] [$box xMax]
  } elseif {[lsearch -exact $tree_names [$inst getName]] >= 0} {
    take_span [$box yMin] [expr {[$box xMin] - $pad_gap}] [expr {[$box xMax] + $pad_gap}]
  }
}
# Row segment at y that holds a cell at x of the given width, or NULL
proc row_at {y x width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Whether a cell fits at x in the row at y, inside one row segment and clear of every span
proc span_free {y x width} {
  if {[row_at $y $x $width] eq "NULL"} {
    return 0
  }
  if {[dict exists $::rfi_taken $y]} {
    foreach span [dict get $::rfi_taken $y] {
      lassign $span a b
      if {$x < $b && $a < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

# Orientation in the row of a given one whose input pin A lies on the side asked for: the
# kit's buffers have A on their east side unmirrored, its delay cells on their west side.
# Each cell of a chain and the head then take their input from the side that the chain
# comes from, so that no net of the chain runs over its neighbour's pins (a2: the chain
# of buf_2 cells, A on the far side, crossed its nets).
proc input_facing {orient master west} {
  set box [[$master findMTerm A] getBBox]
  set unmirrored_west [expr {[$box xMin] + [$box xMax] < [$master getWidth]}]
  set flip [expr {$unmirrored_west != $west}]
  if {$orient in {R0 MY}} {
    return [expr {$flip ? "MY" : "R0"}]
  }
  return [expr {$flip ? "R180" : "MX"}]
}

set chains_laid 0
set chain_cells 0
foreach head [expr {$pad_gap > 0 ? $heads : {}}] {
  lassign $head inst sinks
  set chain {}
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [lsearch -exact $padded_cells [$driver getName]] < 0} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} {
    continue
  }
  # The head's box as numbers: the box object follows the cell when its orientation changes
  set box [$inst getBBox]
  set y [$box yMin]
  set head_x0 [$box xMin]
  set head_x1 [$box xMax]
  set length 0
  foreach cell $chain {
    incr length [expr {[[$cell getMaster] getWidth] + $pad_gap}]
  }
  set step [expr {$head_x0 - $length >= [$core xMin] + 20 * $site_width ? -$site_width : $site_width}]
  set edge [expr {$step < 0 ? $head_x0 - $pad_gap : $head_x1 + $pad_gap}]
  # Orientations of the row's own family, each set before the location: setOrient keeps
  # the origin and so moves a mirrored cell's box (a1: chains a row off the head's,
  # mirrored against their rows' supply rails, broke the final report's supply check)
  set row [row_at $y $head_x0 [expr {$head_x1 - $head_x0}]]
  if {$row eq "NULL"} {
    error "No row under [$inst getName]"
  }
  set row_orient [$row getOrient]
  # The head is held too: left free, the legalizer moved it a row off its chain to give it
  # its padding (a3: clk_core_tap_5, and one trunk not drawn)
  $inst setOrient [input_facing $row_orient [$inst getMaster] [expr {$step < 0}]]
  $inst setLocation $head_x0 $y
  $inst setPlacementStatus FIRM
  foreach cell $chain {
    set width [[$cell getMaster] getWidth]
    # The nearest free sites beyond the last cell, on the site grid
    set x [expr {$step < 0 ? $edge - $width : $edge}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set tries 0
    while {![span_free $y $x $width] && $tries < 400} {
      incr x $step
      incr tries
    }
    if {$tries >= 400} {
      error "No free sites in row [expr {$y / double($dbu)}] um for padding cell [$cell getName]"
    }
    $cell setOrient [input_facing $row_orient [$cell getMaster] [expr {$step < 0}]]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    take_span $y [expr {$x - $pad_gap}] [expr {$x + $width + $pad_gap}]
    set edge [expr {$step < 0 ? $x - $pad_gap : $x + $width + $pad_gap}]
    incr chain_cells
  }
  incr chains_laid
}
puts "Padding chains laid out along their heads' rows: $chains_laid, $chain_cells cells held there"

# Give clock nets above the leaf level double width on Metal4 and Metal5
source $::env(RFI_FLOW_DIR)/common/clock_rule.tcl

# Legalize with the padding rules and the tree cells' own padding, hold the trunk, then
# repair with the tree's latencies. Connect the supplies first: global_connect skips
# dont_touch cells.
source $::env(RFI_FLOW_DIR)/common/rules.tcl
source $::env(RFI_FLOW_DIR)/common/tree_padding.tcl
detailed_placement
global_connect
foreach name [concat $::rfi_trunk_cells $padded_cells] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
