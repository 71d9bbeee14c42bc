# Clock trunk and H of the top

source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl
source $::env(RFI_FLOW_DIR)/common/rules.tcl

set ::rfi_trunk_master [[ord::get_db] findMaster $::env(RFI_TRUNK_BUFFER)]
set ::rfi_trunk_step [expr {round($::env(RFI_TRUNK_STEP) * $dbu)}]
set ::rfi_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::rfi_strip_base [expr {round($strip_y0 * $dbu)}]
set ::rfi_core_base [expr {round($core_y0 * $dbu)}]
set ::rfi_trunk_cells {}
set ::rfi_trunk_nets {}

# Place a trunk buffer in the strip, kept inside the core
proc trunk_buffer {name input x y} {
  set master $::rfi_trunk_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::rfi_trunk_cells $name
  lappend ::rfi_trunk_nets [$output getName]
  return $output
}

# Buffer a straight run along the strip, one buffer every trunk step and one at the end
proc trunk_run {name input x0 x1 y} {
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / double($::rfi_trunk_step))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {round($x0 + ($x1 - $x0) * $stage / double($stages))}]
    set net [trunk_buffer ${name}_$stage $net $x $y]
  }
  return $net
}

# Move every sink of a clock except the kept pins onto a new net
proc detach_sinks {net} {
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend sinks $pin
      $pin disconnect
    }
  }
  return $sinks
}

# Snap a height in the strip to a row
proc strip_row {height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$::rfi_strip_base + round($height * $dbu)}]
  set row $::rfi_row_height
  return [expr {$::rfi_core_base + int(ceil(($y - $::rfi_core_base) / double($row))) * $row}]
}

# Rows of the trunk: the long runs highest, the last level and the pin drivers nearest the partitions
set run_y [strip_row $::env(RFI_TRUNK_HEIGHT)]
set branch_y [strip_row [expr {$::env(RFI_TRUNK_HEIGHT) / 2.0}]]
set driver_y [strip_row 4.0]

# Partition clock pins and the centre of the H between them
set pin_x {}
foreach index {0 1 2 3} {
  set inst [$block findInst u_partition$index]
  lassign [[$inst findITerm clk_core] getAvgXY] found x y
  lappend pin_x [expr {round($x)}]
}
set centre [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
set half [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2 - $centre}]
puts [format "H centre at x %.1f um, branches at %.1f and %.1f um" [expr {$centre / double($dbu)}] \
  [expr {($centre - $half) / double($dbu)}] [expr {($centre + $half) / double($dbu)}]]

# Take every sink off clk_core
set core_net [[$block findBTerm clk_core] getNet]
set core_sinks [detach_sinks $core_net]

# Run from the west port to the centre, then the H
set root [trunk_buffer clk_core_root $core_net [expr {round($core_x0 * $dbu)}] $run_y]
set middle [trunk_run clk_core_trunk $root [expr {round($core_x0 * $dbu)}] $centre $run_y]
set leaf_nets {}
foreach side {west east} sign {-1 1} {
  set branch [trunk_run clk_core_h_$side $middle $centre [expr {$centre + $sign * $half}] $run_y]
  foreach {arm index} [expr {$side eq "west" ? {0 0 1 1} : {0 2 1 3}}] {
    set x [lindex $pin_x $index]
    lappend leaf_nets [trunk_run clk_core_h_$index $branch [expr {$centre + $sign * $half}] $x $branch_y]
  }
}

# Drive each partition pin alone from its H leaf, down the channel beside it
set ::rfi_partition_drivers {}
foreach index {0 1 2 3} leaf $leaf_nets {
  set x [expr {[lindex $pin_x $index] - [$::rfi_trunk_master getWidth]}]
  set net [trunk_buffer clk_core_partition_$index $leaf $x $driver_y]
  [[$block findInst u_partition$index] findITerm clk_core] connect $net
  lappend ::rfi_partition_drivers clk_core_partition_$index
}

# Group the top's own flops by strip section, one tap buffer at each group's centre
set sections $::env(RFI_CLOCK_SECTIONS)
set section_width [expr {($core_x1 - $core_x0) * $dbu / $sections}]
set sram_pins {}
foreach pin $core_sinks {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] eq "rfi_partition"} {
    continue
  }
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins $pin
    continue
  }
  lassign [$pin getAvgXY] found x y
  set section [expr {min($sections - 1, int(($x - $core_x0 * $dbu) / $section_width))}]
  dict lappend section_pins $section $pin
}

# Feed each tap from the nearest H leaf; clock_post.tcl pads the feed to the partitions' latency
set ::rfi_tap_nets {}
set ::rfi_tap_feeds {}
set ::rfi_tree_gap [expr {[info exists ::env(RFI_TREE_GAP)] ? round($::env(RFI_TREE_GAP) * $dbu) : 0}]
set feeds_of [dict create]
dict for {section pins} $section_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set tap_x [expr {$sum_x / [llength $pins]}]
  set tap_y [expr {$sum_y / [llength $pins]}]
  set nearest 0
  foreach index {1 2 3} {
    if {abs([lindex $pin_x $index] - $tap_x) < abs([lindex $pin_x $nearest] - $tap_x)} {
      set nearest $index
    }
  }
  # The feeds of one H leaf stand in a line east of its partition's pin driver, a gap
  # apart: placed at one point, the legalizer packed them round the driver (s11: three
  # feeds and the driver of partition 0 abutted)
  dict incr feeds_of $nearest
  set feed_x [lindex $pin_x $nearest]
  if {$::rfi_tree_gap > 0} {
    set feed_x [expr {$feed_x + [dict get $feeds_of $nearest] * $::rfi_tree_gap + \
      ([dict get $feeds_of $nearest] - 1) * [$::rfi_trunk_master getWidth]}]
  }
  set feed [trunk_buffer clk_core_feed_$section [lindex $leaf_nets $nearest] $feed_x $driver_y]
  set feed [trunk_run clk_core_feed_${section}_run $feed [lindex $pin_x $nearest] $tap_x $branch_y]
  lappend ::rfi_tap_feeds [lindex $::rfi_trunk_nets end]
  set tap [trunk_buffer clk_core_tap_$section $feed $tap_x [strip_row [expr {$tap_y / double($dbu) - $strip_y0}]]]
  foreach pin $pins {
    $pin connect $tap
  }
  lappend ::rfi_tap_nets [$tap getName]
  puts [format "Tap %d at %.0f %.0f: %d flops, fed from the H leaf of partition %d" $section \
    [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] [llength $pins] $nearest]
}

# Hang the SRAM on a buffer of its own beside its clock pin, fed like a tap
set ::rfi_sram_clocks {}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  set section [expr {min($sections - 1, int(($x - $core_x0 * $dbu) / $section_width))}]
  set tap [$block findInst clk_core_tap_$section]
  if {$tap eq "NULL"} {
    error "No tap in section $section for [[$pin getInst] getName]"
  }
  set name clk_core_sram_[llength $::rfi_sram_clocks]
  set net [trunk_buffer $name [[$tap findITerm A] getNet] $x $y]
  $pin connect $net
  lappend ::rfi_sram_clocks $name
}
puts "Clock pins of SRAMs on their own buffers: [llength $::rfi_sram_clocks]"

# Run clk_ctrl from its port to one tap at its flops' centre
set ctrl_net [[$block findBTerm clk_ctrl] getNet]
set ctrl_sinks [detach_sinks $ctrl_net]
set sum_x 0
set sum_y 0
foreach pin $ctrl_sinks {
  lassign [$pin getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set tap_x [expr {$sum_x / [llength $ctrl_sinks]}]
set tap_y [expr {$sum_y / [llength $ctrl_sinks]}]
set feed [trunk_buffer clk_ctrl_root $ctrl_net [expr {round($core_x0 * $dbu)}] [expr {$run_y - $::rfi_row_height}]]
set feed [trunk_run clk_ctrl_feed_run $feed [expr {round($core_x0 * $dbu)}] $tap_x [expr {$run_y - $::rfi_row_height}]]
lappend ::rfi_tap_feeds [lindex $::rfi_trunk_nets end]
set tap [trunk_buffer clk_ctrl_tap $feed $tap_x [strip_row [expr {$tap_y / double($dbu) - $strip_y0}]]]
foreach pin $ctrl_sinks {
  $pin connect $tap
}
lappend ::rfi_tap_nets [$tap getName]
puts [format "clk_ctrl tap at %.0f %.0f: %d flops" [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}] \
  [llength $ctrl_sinks]]
puts "Trunk cells: [llength $::rfi_trunk_cells], tap nets: [llength $::rfi_tap_nets]"

# Build the leaf trees under the taps only; the stock flags repeated, since CTS_ARGS replaces them.
# No dummy loads: an inverter hung on a leaf net to balance it made that net a trunk
# by the rule (370 such nets in s7, with Metal2 and Metal3 on them).
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -dont_use_dummy_load -clk_nets $::rfi_tap_nets]
