# Clock rule

# Give every clock net above the leaf level double width and spacing on Metal4 and
# Metal5. The trunks are found from the clock ports through the tree's buffers,
# inverters, delay cells and clock gates: a net that feeds one of them, or a
# partition, is a trunk. The tree builder gives its root nets rules of its own
# (CTS_NDR_*) without the width, and the global router drops the rule from a few
# nets when it is congested (GRT-0273), so every trunk gets this rule again here,
# and the global-route hook runs this file once more.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_double_width] eq "NULL"} {
  create_ndr -name clock_double_width -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
}
set rule [$block findNonDefaultRule clock_double_width]

# Walk the tree from the clock ports
set tree_queue {}
foreach port {clk_core clk_ctrl} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend tree_queue [$bterm getNet]
  }
}
set tree_seen [dict create]
set trunks 0
set restored 0
while {[llength $tree_queue]} {
  set tree_queue [lassign $tree_queue net]
  if {[dict exists $tree_seen [$net getName]]} {
    continue
  }
  dict set tree_seen [$net getName] 1
  set trunk 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {![string match RM_IHPSG13_* $name]} {
        set trunk 1
      }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $name]} {
      set trunk 1
      foreach output [[$pin getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_queue [$output getNet]
        }
      }
    }
  }
  if {!$trunk} {
    continue
  }
  incr trunks
  $net setSigType CLOCK
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_double_width"} {
    $net setNonDefaultRule $rule
    incr restored
  }
}
puts "Double-width rule on $trunks clock nets above the leaf level, $restored newly assigned"
