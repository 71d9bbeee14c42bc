# After the clock tree

set block [ord::get_db_block]

# Time port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)
set_propagated_clock [all_clocks]

# Net that feeds a net through buffers and inverters, or NULL at a port or another cell
proc clock_parent {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set master [[$pin getInst] getMaster]
      if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
        return [[[$pin getInst] findITerm A] getNet]
      }
      return NULL
    }
  }
  return NULL
}

# Inverters between a clock net and its root
proc clock_inversions {net} {
  set count 0
  while {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_inv* [[[$pin getInst] getMaster] getName]]} {
        incr count
      }
    }
    set net [clock_parent $net]
  }
  return $count
}

# Late rising arrival at a clock pin
proc clock_arrival {pin} {
  return [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
}

source $::env(RFI_FLOW_DIR)/common/leaf_buffers.tcl

# Take flops off the trunks. Where the tree builder left one far from the driver it
# is hung on a copy of a leaf buffer below: one in the north pin channel hung on a
# trunk in the shared channel, 1.2 mm of wire across the SRAM column, with a clock
# slew of 230 ps at the typical corner
if {![info exists ::rfi_macro_clocks]} {
  set ::rfi_macro_clocks {}
}
set trunk_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set trunk 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isOutputSignal]} {
      set driver $pin
    } elseif {!([$master isSequential] || [$master isBlock]) || [string match *lgcp* [$master getName]]} {
      set trunk 1
    }
  }
  if {$driver eq "" || !$trunk} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set root $net
  while {[clock_parent $root] ne "NULL"} {
    set root [clock_parent $root]
  }
  set near {}
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {![$pin isInputSignal] || ![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100000} {
      lappend ::rfi_macro_clocks [list [[$pin getInst] getName] [[$pin getMTerm] getName] [$root getName] \
        [expr {[clock_inversions $net] % 2}]]
      $pin disconnect
      puts [format "%s/%s taken off trunk %s, %.0f um from its driver" [[$pin getInst] getName] [[$pin getMTerm] getName] \
        [$net getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]]
    } else {
      lappend near [list $pin $x $y]
    }
  }

  incr trunk_leaves [leaf_buffers $net $near]
}
puts "Leaf buffers for flops left on trunks: $trunk_leaves"

# Find the leaf buffers, which drive only flops, with their flops' mean arrival
set leaves {}
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach load [$output getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} {
      set sinks {}
      break
    }
    lappend sinks [clock_arrival $load]
  }
  if {[llength $sinks]} {
    lassign [[$inst findITerm X] getAvgXY] found x y
    lappend leaves [list $inst $x $y [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]]
    set total [expr {$total + [tcl::mathop::+ {*}$sinks]}]
    incr count [llength $sinks]
  }
}
if {[llength $::rfi_macro_clocks] && !$count} {
  error "No leaf buffer drives flops"
}
if {$count} {
  set mean [expr {$total / $count}]
  puts [format "Mean late arrival at %d flops under %d leaf buffers: %.3f ns" $count [llength $leaves] $mean]
}

# Hang each detached clock pin on a copy of a leaf buffer near it, fed from that
# buffer's own input. Of the leaves within 150 um of the nearest, take the one
# whose flops see the arrival closest to the mean, so the pin is balanced with them.
# The copy goes beside the pin: the nearest leaf to SRAM 1 can be 580 um away, across
# the SRAM column, and that wire after the copy added 0.2 ns at the fast corner.
set attached 0
foreach entry $::rfi_macro_clocks {
  lassign $entry inst_name pin_name root_name inverted
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$pin getAvgXY] found pin_x pin_y
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf inst x y arrival

    # Keep to the tree and the clock edge that the pin was on
    set net [[$inst findITerm A] getNet]
    if {[clock_inversions $net] % 2 != $inverted} {
      continue
    }
    while {$net ne "NULL" && [$net getName] ne $root_name} {
      set net [clock_parent $net]
    }
    if {$net ne "NULL"} {
      lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst $arrival]
    }
  }
  if {![llength $candidates]} {
    error "No leaf buffer of $root_name for $inst_name/$pin_name"
  }
  set nearest [lindex [lsort -real -index 0 $candidates] 0 0]
  set best ""
  foreach candidate $candidates {
    lassign $candidate distance inst arrival
    if {$distance <= $nearest + 150000 && ($best eq "" || abs($arrival - $mean) < abs([lindex $best 2] - $mean))} {
      set best $candidate
    }
  }
  lassign $best distance leaf arrival

  # Copy the leaf buffer onto the pin
  set name [string map {. _ / _} $inst_name]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_copy_$name]
  set net [odb::dbNet_create $block clknet_copy_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on a copy of %s, %.0f um away, whose flops see %.3f ns" $inst_name $pin_name [$leaf getName] \
    [expr {$distance / 1000.0}] $arrival]
  incr attached
}
global_connect
estimate_parasitics -placement

# Feed a copy from higher up the tree where that brings its pin nearer the
# flops' mean: the leaves of the tree's far corners run late
foreach entry $::rfi_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  set buffer [$block findInst clkbuf_copy_[string map {. _ / _} $inst_name]]
  set input [$buffer findITerm A]
  set best_net [$input getNet]
  set best_error [expr {abs([clock_arrival $pin] - $mean)}]
  set net [clock_parent $best_net]
  while {$net ne "NULL" && [llength [$net getITerms]] <= 8 && [clock_inversions $net] == [clock_inversions $best_net]} {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set error [expr {abs([clock_arrival $pin] - $mean)}]
    if {$error < $best_error} {
      set best_net $net
      set best_error $error
    }
    if {[$net getName] eq $root_name} {
      break
    }
    set net [clock_parent $net]
  }
  $input disconnect
  $input connect $best_net
  estimate_parasitics -placement
  puts [format "%s/%s fed from %s, %+.3f ns from the flops' mean" $inst_name $pin_name [$best_net getName] \
    [expr {[clock_arrival $pin] - $mean}]]
}
puts "Clock pins hung on copies of leaf buffers: $attached"

# Split a clock buffer that drives more than eight loads, the kit's fanout limit, onto
# copies of itself fed from its own input, eight loads a copy in order of position. The
# tree builder gave the compact 64 flops behind one gate a root of 16 leaves (p16b), and
# a leaf copy above can make a ninth load. Copies leave the latency as it was.
set split 0
set changed 1
while {$changed} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[$pin isInputSignal]} {
        lassign [$pin getAvgXY] found x y
        lappend loads [list $pin $x $y]
      }
    }
    if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    set loads [lsort -real -index 1 $loads]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      set some [lrange $loads $first [expr {$first + 7}]]
      set name [string map {. _ / _ \\ {} [ _ ] _} [$net getName]]_$first
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$name]
      set part [odb::dbNet_create $block clknet_split_$name]
      $part setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $part
      set sum_x 0
      set sum_y 0
      foreach entry $some {
        lassign $entry pin x y
        $pin disconnect
        $pin connect $part
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $buffer setLocation [expr {round($sum_x / [llength $some])}] [expr {round($sum_y / [llength $some])}]
      $buffer setPlacementStatus PLACED
      incr split
      set changed 1
    }
  }
}
puts "Clock buffers split to eight loads: $split copies"
global_connect
estimate_parasitics -placement

# Give clock nets above the leaf level double width on Metal4 and Metal5
source $::env(RFI_FLOW_DIR)/common/clock_rule.tcl

# Repair with the tree's latencies, then legalize with the tree cells' own padding
repair_timing_helper
source $::env(RFI_FLOW_DIR)/common/tree_padding.tcl
detailed_placement
