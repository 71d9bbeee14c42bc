# ECO netlist change

set db [ord::get_db]

# Find an instance by the synthesis name, whose brackets the database escapes
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Read the patch: cells of the cones, then the registers
set patch_cells {}
set patch_registers {}
proc eco_cell {name master role pins} {
  lappend ::patch_cells [list $name $master $role $pins]
}
proc eco_register {name master output data siblings} {
  lappend ::patch_registers [list $name $master $output $data $siblings]
}
source $::env(RFI_ECO_PATCH)
puts "Patch: [llength $patch_cells] cells, [llength $patch_registers] registers"

# Add the registers that the layout lacks as scan flops, on the reset net of a sibling
# register with the fewest loads
set added {}
foreach register $patch_registers {
  lassign $register name master output data siblings
  if {[eco_find_inst $name] ne "NULL"} {
    continue
  }
  regsub {^sg13g2_df} $master sg13g2_sdf scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  set reset ""
  foreach sibling $siblings {
    set other [eco_find_inst $sibling]
    if {$other eq "NULL"} {
      continue
    }
    set net [[$other findITerm RESET_B] getNet]
    if {$reset eq "" || [llength [$net getITerms]] < [llength [$reset getITerms]]} {
      set reset $net
    }
  }
  if {$reset eq ""} {
    utl::error FLW 910 "No sibling of $name is in the layout"
  }
  [$inst findITerm RESET_B] connect $reset
  if {[$block findNet $output] ne "NULL"} {
    utl::error FLW 911 "Net $output is already in the layout"
  }
  [$inst findITerm Q] connect [odb::dbNet_create $block $output]
  odb::dbStringProperty_create $inst rfi_eco_role register
  lappend added [list $name $scan_master register]
  puts "Added register $name ($scan_master), reset from [$reset getName]"
}

# The nets that a net's buffers drive, all carrying the same signal
proc eco_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend copies [[$inst findITerm X] getNet]
      }
    }
  }
  return $copies
}

# Net of a reference in the patch: a new net, or an existing register's, macro's or input
# port's signal. The first of the signal's buffered copies, nearest the source first, that
# has room under the fanout limit of 8 takes the new load, and a port's own net only when
# it has no buffer.
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  if {$kind eq "pin"} {
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 912 "No instance $name in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 913 "$name/$pin drives no net"
    }
    set copies [eco_copies $net]
  } elseif {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
    set copies [eco_copies $net]
    if {[llength $copies] > 1} {
      set copies [lrange $copies 1 end]
    }
  } else {
    utl::error FLW 914 "Reference $reference is not a net, pin or port"
  }
  foreach copy $copies {
    if {[load_count $copy] < 8} {
      return $copy
    }
  }
  return [lindex $copies 0]
}

# Add the cones' cells
foreach cell $patch_cells {
  lassign $cell name master role pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  odb::dbStringProperty_create $inst rfi_eco_role $role
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend added [list $name $master $role]
}
puts "Added cone cells: [llength $patch_cells]"

# Drive each register's D from its new cone, and note the old nets
set old_nets {}
foreach register $patch_registers {
  lassign $register name master output data siblings
  set pin [[eco_find_inst $name] findITerm D]
  set old [$pin getNet]
  if {$old ne "NULL"} {
    $pin disconnect
    lappend old_nets $old
  }
  $pin connect [eco_net $data]
}

# Sweep the gates that no longer drive anything, back from the old D nets
set removed {}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match sg13g2_*lgcp* [$master getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  lassign [$driver getLocation] x y
  lappend removed [list [$driver getName] [$master getName] $x $y]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "Removed cells that drove nothing: [llength $removed]"

# List the cells added and removed
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(RESULTS_DIR)/eco_removed.csv w]
puts $report "cell,master,x_um,y_um"
foreach cell $removed {
  lassign $cell name master x y
  puts $report "$name,$master,[format %.2f [expr {double($x) / $dbu}]],[format %.2f [expr {double($y) / $dbu}]]"
}
close $report
