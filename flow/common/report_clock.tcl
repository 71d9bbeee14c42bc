# Clock tree latencies at one corner

# Load the corner's libraries and the level with its functional constraints
foreach lib $::env(RFI_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RFI_CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(RFI_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(RFI_CHECK_SPEF)] && [file exists $::env(RFI_CHECK_SPEF)]} {
  read_spef $::env(RFI_CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Rising arrival at a clock pin, in ns
proc clock_arrival {pin side} {
  return [get_property [get_pins $pin] [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# Latency of every register and macro clock pin, by clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set late [clock_arrival [get_full_name $pin] max]
    set early [clock_arrival [get_full_name $pin] min]
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros [list [get_full_name $pin] $early $late]
    } else {
      lappend registers [list [get_full_name $pin] $early $late]
    }
  }
  if {![llength $registers]} {
    puts "CLOCK $name: no register clock pins"
    continue
  }
  set lates [lmap entry $registers {lindex $entry 2}]
  set earlies [lmap entry $registers {lindex $entry 1}]
  set mean [expr {([tcl::mathop::+ {*}$lates] + [tcl::mathop::+ {*}$earlies]) / (2.0 * [llength $registers])}]
  puts [format "CLOCK %s %s: %d registers, latency min %.3f mean %.3f max %.3f, spread %.3f ns" $name \
    $::env(RFI_CORNER) [llength $registers] [tcl::mathfunc::min {*}$earlies] $mean [tcl::mathfunc::max {*}$lates] \
    [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]]
  foreach entry $macros {
    lassign $entry pin early late
    puts [format "MACRO %s %s: latency %.3f to %.3f, %+.3f ns from the registers' mean" $pin $::env(RFI_CORNER) \
      $early $late [expr {($early + $late) / 2 - $mean}]]
  }
}

# Tree size and the worst clock pin slew
set buffers 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr buffers
  } elseif {[string match *lgcp* $master]} {
    incr gates
  }
}
puts "TREE $::env(RFI_CORNER): $buffers tree cells, $gates clock gates"
report_clock_skew
report_clock_min_period
