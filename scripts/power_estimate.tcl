# Power and clock latency estimate of a partition database

# Load one corner's cells and SRAMs
set corner $::env(RFI_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  typ {
    set cells $platform/sg13g2_stdcell_typ_1p20V_25C.lib
    set macro typ_1p20V_25C
  }
  slow {
    set cells $platform/sg13g2_stdcell_slow_1p08V_125C.lib
    set macro slow_1p08V_125C
  }
  fast {
    set cells $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
    set macro fast_1p32V_m55C
  }
  default {
    puts "FAIL: unknown corner $corner (typ, slow or fast)"
    exit 1
  }
}
read_liberty $cells
foreach size {512x64 256x32} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$macro.lib
}
read_db $::env(RFI_ODB)

# Try other tree cells on the database, leaves and branches as the flow sizes them
if {[info exists ::env(RFI_TRY_LEAF_CELL)] && $::env(RFI_TRY_LEAF_CELL) ne ""} {
  set ::env(RFI_CLOCK_LEAF_CELL) $::env(RFI_TRY_LEAF_CELL)
  set ::env(RFI_CLOCK_BRANCH_CELL) $::env(RFI_TRY_BRANCH_CELL)
  source [file join [file dirname [info script]] .. flow rfi_partition clock_sizes.tcl]
}

# Time the functional mode on the built tree, without the on-chip variation derates
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(RFI_SPEF)] && $::env(RFI_SPEF) ne ""} {
  read_spef $::env(RFI_SPEF)
  puts "Parasitics from $::env(RFI_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Measure the latency from the clock pin to every flop and SRAM clock pin
set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
foreach cell [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] {
  lappend latencies [get_property [get_pins [get_full_name $cell]/A_CLK] arrival_max_rise]
}
set count [llength $latencies]
puts [format "LATENCY %s: sinks %d, min %.3f mean %.3f max %.3f ns" $corner $count \
  [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / $count}] [tcl::mathfunc::max {*}$latencies]]
if {$corner ne "typ"} {
  exit 0
}

# Annotate the workload's activity by pin name and let the rest propagate
namespace eval ::so {}
source $::env(RFI_ACTIVITY)
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "internal"} {
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
puts "Pins with the workload's activity: $annotated of $pins"

# Sum the instances' power, the clock tree buffers apart
set total 0.0
set tree 0.0
set tree_cells 0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  if {[string match clkbuf* [get_full_name $inst]]} {
    set tree [expr {$tree + $power}]
    incr tree_cells
  }
}
puts [format "POWER: total %.3f mW, clock tree buffers %d cells %.3f mW" [expr {$total * 1e3}] $tree_cells [expr {$tree * 1e3}]]
