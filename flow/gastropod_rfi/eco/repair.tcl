# ECO repair

# Nets that the ECO made or whose pins it changed
set eco_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set eco_nets $name $net
  }
}
puts "Nets that the ECO made or changed: [dict size $eco_nets]"

# Put the new loads of a released net over the fanout limit of 8 behind a buffer of their
# own, with as many released loads as the net must give up, since the repair cannot
# buffer held loads. The moved loads keep their cells and places.
set fanout_buffers 0
dict for {name net} $eco_nets {
  set released {}
  set added_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $cells_before [[$iterm getInst] getName]]} {
      lappend released $iterm
    } else {
      lappend added_loads $iterm
    }
  }
  if {[llength $released] + [llength $added_loads] <= 8 || [llength $released] == 0} {
    continue
  }
  set moved_loads [concat $added_loads [lrange $released 7 end]]
  if {[llength $moved_loads] > 8} {
    utl::error FLW 941 "$name: [llength $moved_loads] loads do not fit behind one buffer"
  }
  incr fanout_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_raw_fanout_$fanout_buffers]
  set buffered [odb::dbNet_create $block eco_raw_fanout_net_$fanout_buffers]
  set sum_x 0
  set sum_y 0
  foreach iterm $moved_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation [expr {$sum_x / [llength $moved_loads]}] [expr {$sum_y / [llength $moved_loads]}]
  $buffer setPlacementStatus PLACED
  dict set eco_nets [$buffered getName] $buffered
  puts "Fanout: [llength $added_loads] new and [expr {[llength $moved_loads] - [llength $added_loads]}] released loads of $name behind [$buffer getName]"
}

# Hold every net that the ECO left alone and every released cell off the ECO's nets, so
# that the repair buffers the ECO's own nets only. Released cells on those nets stay free
# for the buffering, and a resize of one is listed.
set touching [dict create]
dict for {name net} $eco_nets {
  foreach iterm [$net getITerms] {
    dict set touching [[$iterm getInst] getName] 1
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![dict exists $touching [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
hold_for_repair $held_cells $held_nets

# Repair on placement parasitics, with the flow's margins
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)
set_propagated_clock [all_clocks]

# Estimate signal wires at the capacitance per micron that sign-off's extraction gives
# the ECO's nets. In run p17a the extraction of the first round's routes gave the ECO's
# nets over 5 fF 1.26 times the wire capacitance of this placement estimate at the
# platform's 0.173 fF/um (1.29 on those over 40 fF), and the cone into
# u_vis_corrector.dump_passed, estimated here at +0.423 ns, read -0.862 ns extracted.
if {![info exists ::env(RFI_ECO_WIRE_RC)] || [llength $::env(RFI_ECO_WIRE_RC)] != 2} {
  utl::error FLW 942 "RFI_ECO_WIRE_RC must give the signal wires' resistance and capacitance per micron"
}
set_wire_rc -signal -resistance [lindex $::env(RFI_ECO_WIRE_RC) 0] -capacitance [lindex $::env(RFI_ECO_WIRE_RC) 1]
estimate_parasitics -placement
puts "Before the ECO's repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -max_slew -max_fanout -violators
repair_design_helper

# Keep the released cells on the ECO's nets at their size for the timing repair, and swap
# no pins. On release 1.6's top the repair sized up a released buffer beside locked cells,
# which the legalizer then could not place (DPL-0033), and a swap on an ECO gate with a
# held input net stopped it (ODB-0372).
set sized_held {}
dict for {name found} $touching {
  set inst [$block findInst $name]
  if {[dict exists $cells_before $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend sized_held $inst
  }
}
repair_timing_helper -setup -skip_pin_swap
repair_timing_helper -hold
foreach inst $sized_held {
  $inst setDoNotTouch 0
}
puts "After the ECO's repair:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -max_slew -max_fanout -violators

# Legalize the repair's cells with the released cells locked
legalize_locked {{inst} {dict exists $::cells_before [$inst getName]}}
free_after_repair $held_cells $held_nets

# List the cells that the ECO added, with their places
set report [open $::env(RESULTS_DIR)/eco_added.csv w]
puts $report "cell,master,role,x_um,y_um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    continue
  }
  set property [odb::dbStringProperty_find $inst rfi_eco_role]
  set role [expr {$property eq "NULL" ? "repair" : [$property getValue]}]
  lassign [$inst getLocation] x y
  puts $report "$name,[[$inst getMaster] getName],$role,[format %.2f [expr {double($x) / $dbu}]],[format %.2f [expr {double($y) / $dbu}]]"
}
close $report
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$location ne [$inst getLocation]} {
    incr moved
    puts "Released cell moved: $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    puts "Released cell resized: $name from $master to [[$inst getMaster] getName]"
  }
}
if {$moved > 0} {
  utl::error FLW 940 "The repair moved $moved released cells"
}
