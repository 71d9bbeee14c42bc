# Clock tree cells by level

# Size the tree's last two levels to their loads. The tree builder puts sg13g2_buf_16
# at every level, and in release 1.4 its 625 buffers took 10.25 of the partition's
# 23.97 mW on the workload (runs/power_recovery.rst). A leaf drives at most eight
# flops, and a branch buffer a few leaves nearby, so both get smaller cells. The
# trunk levels above keep the tree builder's cells and their long wires, so the
# latency from the clock pin stays within a few picoseconds of release 1.4's.
proc rfi_clock_loads {inst} {
  set loads {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  return $loads
}

proc rfi_clock_leaf {inst} {
  foreach load [rfi_clock_loads $inst] {
    set master [$load getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [string match *lgcp* [$master getName]]} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
    lappend tree_buffers $inst
  }
}

# Find the leaves and the branch buffers that drive only leaves, then swap both
set sizes {}
foreach inst $tree_buffers {
  if {[rfi_clock_leaf $inst]} {
    lappend sizes $inst $::env(RFI_CLOCK_LEAF_CELL)
    continue
  }
  set branch 1
  foreach load [rfi_clock_loads $inst] {
    if {![string match clkbuf* [$load getName]] || ![rfi_clock_leaf $load]} {
      set branch 0
    }
  }
  if {$branch} {
    lappend sizes $inst $::env(RFI_CLOCK_BRANCH_CELL)
  }
}
set swapped [dict create]
foreach {inst cell} $sizes {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $cell]
  $inst setDoNotTouch $touch
  dict incr swapped $cell
}
puts "Clock tree buffers sized to their loads: [dict get $swapped] of [llength $tree_buffers]"
