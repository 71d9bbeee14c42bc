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

# The nets that a net's buffers drive, all carrying the same signal, each with its depth
# in buffers from the source, nearest the source first
proc eco_copies {net} {
  set copies [list $net 0]
  for {set index 0} {$index < [llength $copies]} {incr index 2} {
    set depth [lindex $copies [expr {$index + 1}]]
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        lappend copies [[$inst findITerm X] getNet] [expr {$depth + 1}]
      }
    }
  }
  return $copies
}

# New loads of each released signal (register, macro or input port) that the patch reads
set eco_loads [dict create]
foreach cell $patch_cells {
  foreach {pin reference} [lindex $cell 3] {
    if {[lindex $reference 0] ne "net"} {
      dict incr eco_loads $reference
    }
  }
}
foreach register $patch_registers {
  set reference [lindex $register 3]
  if {[lindex $reference 0] ne "net"} {
    dict incr eco_loads $reference
  }
}
set eco_chosen [dict create]
set eco_taps 0

# Net of a reference in the patch: a new net, or an existing register's, macro's or input
# port's signal. A released signal's new loads all go on one new net behind a tap buffer
# of their own, on the first of the signal's copies with room under the fanout limit of 8,
# nearest the source first, so that the released net gains one load and the cone starts
# beside the signal's source. A port's own net is taken only when it has no buffer. On
# release 1.6's dev top p16d, spreading the loads over the copies' free room put the cone
# of u_vis_corrector.dump_passed on a copy of u_vis_corrector.head[64] four buffers and
# 1.5 mm from the register (3.9 ns from its clock pin to the cone's first gate, setup
# -0.943 ns), and in run p17a four loads on u_vis_corrector.head[78]'s own net, up to
# 660 um away, gave its sg13g2_sdfrbpq_1 188 fF and a released path -0.102 ns.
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
  if {[dict exists $::eco_chosen $reference]} {
    return [dict get $::eco_chosen $reference]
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
    if {[llength $copies] > 2} {
      set copies [lrange $copies 2 end]
    }
  } else {
    utl::error FLW 914 "Reference $reference is not a net, pin or port"
  }
  set needed [dict get $::eco_loads $reference]
  set source [lindex $copies 0]
  foreach {copy depth} $copies {
    if {[load_count $copy] < 8} {
      set source $copy
      break
    }
  }
  incr ::eco_taps
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_raw_tap_$::eco_taps]
  set tapped [odb::dbNet_create $block eco_raw_tap_net_$::eco_taps]
  [$tap findITerm A] connect $source
  [$tap findITerm X] connect $tapped
  odb::dbStringProperty_create $tap rfi_eco_role tap
  lappend ::added [list [$tap getName] sg13g2_buf_2 tap]
  puts "Tap: $needed new loads of [$source getName] behind [$tap getName]"
  dict set ::eco_chosen $reference $tapped
  return $tapped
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
puts "Added cone cells: [llength $patch_cells], tap buffers: $eco_taps"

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
