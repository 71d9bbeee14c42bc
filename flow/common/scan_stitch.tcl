# Scan chains

# Chains are stitched by location, one clock to a chain: RFI_SCAN_PORTS lists
# index:clock for every scan_in/scan_out pair that the layout drives. A flop whose
# output feeds exactly one other flop and nothing else (a synchronizer stage or a
# plain shift stage) is kept right before that flop, so that a synchronizer's
# stages stay consecutive and no chain ends on a first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(20.0 * $dbu)}]

# Net behind a port's buffer, if buffer_ports gave it one
proc port_inner_net {net direction} {
  if {$direction eq "input"} {
    foreach load [$net getITerms] {
      if {[string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} {
        return [[[$load getInst] findITerm X] getNet]
      }
    }
  }
  return $net
}

# Clock of every scan flop
set clock_of [dict create]
foreach entry $::env(RFI_SCAN_PORTS) {
  lassign [split $entry :] index clock
  dict lappend chains_of $clock $index
}
foreach clock [dict keys $chains_of] {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set clock_of [$inst getName] $clock
    }
  }
}

# Direct successor of each flop: its output's only load is a flop's data pin on the same clock
set successor [dict create]
set has_predecessor [dict create]
dict for {name clock} $clock_of {
  set inst [$block findInst $name]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lsearch -all -inline -not [$net getITerms] [$inst findITerm Q]]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [[$load getInst] getName]
  if {[[$load getMTerm] getName] eq "D" && [dict exists $clock_of $next] && [dict get $clock_of $next] eq $clock} {
    dict set successor $name $next
    dict set has_predecessor $next 1
  }
}

foreach clock [dict keys $chains_of] {
  # Order the heads of flop groups along a serpentine of 20 um bands
  set heads {}
  set total 0
  dict for {name flop_clock} $clock_of {
    if {$flop_clock ne $clock} {
      continue
    }
    incr total
    if {[dict exists $has_predecessor $name]} {
      continue
    }
    set origin [[$block findInst $name] getOrigin]
    set row [expr {[lindex $origin 1] / $band}]
    set x [expr {$row % 2 ? -[lindex $origin 0] : [lindex $origin 0]}]
    lappend heads [list $row $x $name]
  }
  set order {}
  foreach head [lsort -integer -index 0 [lsort -integer -index 1 $heads]] {
    set name [lindex $head 2]
    while {1} {
      lappend order $name
      if {![dict exists $successor $name]} {
        break
      }
      set name [dict get $successor $name]
    }
  }
  if {[llength $order] != $total} {
    error "Scan order for $clock holds [llength $order] of $total flops: a group loops"
  }

  # Split the order into equal chains without breaking a group
  set indexes [dict get $chains_of $clock]
  set count [llength $indexes]
  set chain 0
  set chain_flops [dict create]
  set position 0
  foreach name $order {
    set limit [expr {($chain + 1) * double($total) / $count}]
    if {$position >= $limit && ![dict exists $has_predecessor $name] && $chain < $count - 1} {
      incr chain
    }
    dict lappend chain_flops $chain $name
    incr position
  }

  # Stitch each chain from its scan_in to its scan_out
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $indexes $chain]
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "Scan ports of chain $index not found"
    }
    set previous [port_inner_net [$in_port getNet] input]

    # Buffer a scan input that port buffering left bare, since it had no load before the chains
    if {$previous eq "NULL" || $previous eq [$in_port getNet]} {
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_${index}_port"]
        $in_port connect $previous
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_in_${index}_buffer]
      set inner [odb::dbNet_create $block scan_in_${index}_buffered]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $inner
      set pin [$in_port getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set previous $inner
    }
    foreach name [dict get $chain_flops $chain] {
      set inst [$block findInst $name]
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Drive scan_out from the last flop in place of the RTL's tie-off
    set out_net [$out_port getNet]
    set driver ""
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    set tie ""
    if {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_net [$buffer_input getNet]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      set tie_net $out_net
      if {$driver ne ""} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] scan_out_${index}_buffer]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $out_net
      $buffer setLocation {*}[[$block findInst [lindex [dict get $chain_flops $chain] end]] getLocation]
      $buffer setPlacementStatus PLACED
      if {$driver ne ""} {
        set tie [$driver getInst]
      }
    }

    # Remove the tie cell that no longer drives anything
    if {$tie eq "" && $tie_net ne "NULL"} {
      foreach pin [$tie_net getITerms] {
        if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
          set tie [$pin getInst]
        }
      }
    }
    if {$tie ne ""} {
      set loads 0
      foreach pin [$tie getITerms] {
        set net [$pin getNet]
        if {[$pin isOutputSignal] && $net ne "NULL"} {
          incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
    puts "Scan chain $index on $clock: [llength [dict get $chain_flops $chain]] flops"
  }
}
