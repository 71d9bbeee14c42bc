# Placement padding of the clock tree's cells
#
# Every buffer, inverter and delay cell of the clock tree, found from the clock ports as
# the rule report traces the trunks, has a trunk on its input and the trunk stage
# (common/draw_trunks.py) draws a pin stack from Via1 to Via4 on each of its clock pins,
# with the stack's Metal4 within 0.85 um of the pin. Abutted, such cells leave no Metal4
# position and no trunk row free between their stacks: in s11 the top's tap padding
# cells and the tree builder's first buffer stood side by side around each tap (six
# tree cells with twelve stacks around clk_core_tap_6), and one trunk could not be
# drawn (runs/trunk_layers.rst, release 1.3). RFI_TREE_PADDING sites on each side keep
# two tree cells at least twice that apart in a row when the tree is legalized. Clock
# gates keep the padding that the placement rules give them (common/rules.tcl), or
# this one where it is larger.

proc rfi_tree_cells {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk_core clk_ctrl} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  set seen [dict create]
  set cells {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
        continue
      }
      if {![dict exists $seen inst:[$inst getName]]} {
        dict set seen inst:[$inst getName] 1
        lappend cells $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cells
}

proc rfi_tree_padding {} {
  set sites [expr {[info exists ::env(RFI_TREE_PADDING)] ? $::env(RFI_TREE_PADDING) : 0}]
  if {$sites <= 0} {
    puts "Clock tree cells: no placement padding of their own"
    return
  }
  set cells [rfi_tree_cells]
  foreach inst $cells {
    dpl::set_padding_inst $inst $sites $sites
  }
  puts "Placement padding of $sites sites on each side of [llength $cells] clock tree cells"
}

rfi_tree_padding
