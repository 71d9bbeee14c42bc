# Hold the clock tree's cells

# Fix every buffer, inverter, delay cell and clock gate of the clock tree in place
# (FIRM) before the global-route stage's repairs. The legalizer otherwise moves a
# few of them beside new cells, and the incremental global route that follows
# reroutes their trunks without the clock layer range: in s7 a trunk whose leaf
# buffer moved 4 um came back with 417 um of Metal3 (clknet_6_35_0_clk_core_regs).
set block [ord::get_db_block]
set tree_queue {}
foreach port {clk_core clk_ctrl} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend tree_queue [$bterm getNet]
  }
}
set tree_seen [dict create]
set tree_cells_held 0
while {[llength $tree_queue]} {
  set tree_queue [lassign $tree_queue net]
  if {[dict exists $tree_seen [$net getName]]} {
    continue
  }
  dict set tree_seen [$net getName] 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr tree_cells_held
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tree_queue [$output getNet]
      }
    }
  }
}
puts "Clock tree cells held in place: $tree_cells_held"
