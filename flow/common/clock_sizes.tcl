# Clock tree cells by level

# Size the tree builder's last two levels to their loads. It puts sg13g2_buf_16 at every
# level: in release 1.4 the partition's 625 buffers took 10.25 of its 23.97 mW on the
# workload, and in release 1.5 the top's 934 took 22.7 of its own 47.7 mW. A leaf drives
# at most eight flops, and a branch buffer a few leaves nearby, so both get smaller cells.
# The levels above keep the tree builder's cells and their long wires, and the top's own
# trunk, H, feeds and taps (clock_pre.tcl) are not clkbuf cells, so the latency from a
# clock pin moves by about the same amount at every sink.
proc rfi_clock_loads {inst} {
  set loads {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  return $loads
}

# A leaf drives register and macro clock pins alone, no clock gate
proc rfi_clock_leaf {inst} {
  foreach load [rfi_clock_loads $inst] {
    set master [$load getMaster]
    if {!([$master isSequential] || [$master isBlock]) || [string match *lgcp* [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc rfi_size_clock_tree {leaf_cell branch_cell} {
  set block [ord::get_db_block]
  set tree_buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
      lappend tree_buffers $inst
    }
  }

  # Find the leaves and the branch buffers that drive leaves alone
  set sizes {}
  foreach inst $tree_buffers {
    if {[rfi_clock_leaf $inst]} {
      lappend sizes $inst $leaf_cell
      continue
    }
    set branch 1
    foreach load [rfi_clock_loads $inst] {
      if {![string match clkbuf* [$load getName]] || ![rfi_clock_leaf $load]} {
        set branch 0
      }
    }
    if {$branch} {
      lappend sizes $inst $branch_cell
    }
  }

  # Check both cells, then swap the masters, keeping each cell's dont_touch
  foreach cell [list $leaf_cell $branch_cell] {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      error "No master $cell for the clock tree"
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
}
