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

# Hard blocks of the level, one view a corner (the partitions under the top)
set block_libs {}
if {[info exists ::env(RFI_BLOCK_VIEWS)] && $::env(RFI_BLOCK_VIEWS) ne ""} {
  set block_libs [glob -nocomplain $::env(RFI_BLOCK_VIEWS)/*_$corner.lib]
  if {![llength $block_libs]} {
    puts "FAIL: no $corner view in $::env(RFI_BLOCK_VIEWS)"
    exit 1
  }
  foreach lib $block_libs {
    read_liberty $lib
  }
}
read_db $::env(RFI_ODB)
set design [[ord::get_db_block] getName]

# Try other tree cells on the database, leaves and branches as the level's flow sizes them
if {[info exists ::env(RFI_TRY_LEAF_CELL)] && $::env(RFI_TRY_LEAF_CELL) ne ""} {
  source [file join [file dirname [info script]] .. flow common clock_sizes.tcl]
  rfi_size_clock_tree $::env(RFI_TRY_LEAF_CELL) $::env(RFI_TRY_BRANCH_CELL)
}

# Time the functional mode on the built tree, without the on-chip variation derates
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(RFI_CLOCK_WIRE_RC)] && $::env(RFI_CLOCK_WIRE_RC) ne ""} {
  lassign $::env(RFI_CLOCK_WIRE_RC) resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  puts "Clock wires at $resistance ohm and $capacitance pF per um"
}
if {[info exists ::env(RFI_SPEF)] && $::env(RFI_SPEF) ne ""} {
  read_spef $::env(RFI_SPEF)
  puts "Parasitics from $::env(RFI_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Parasitics estimated from placement"
}

# Measure the latency from the clock pin to every flop and SRAM clock pin
if {![llength $block_libs]} {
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
} else {
  # Latency inside each hard block from its Liberty view, rising edge
  set inside [dict create]
  foreach lib $block_libs {
    set stream [open $lib]
    set pin ""
    set kind ""
    set rising 0
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
        set kind ""
      } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind]} {
        set rising 0
      } elseif {[regexp {^\s*cell_(rise|fall)} $line -> edge]} {
        set rising [expr {$edge eq "rise"}]
      } elseif {$kind ne "" && $rising && [regexp {values\s*\(\s*"([-0-9.eE+]+)"} $line -> value]} {
        dict set inside $cell/$pin $kind $value
        set kind ""
      }
    }
    close $stream
  }
  if {![dict size $inside]} {
    puts "FAIL: no clock tree path in [join $block_libs]"
    exit 1
  }

  # Own sinks of each clock and the hard blocks' clock pins, flat range and skew
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set own {}
    set slews {}
    set pin_arrivals {}
    set flat_min {}
    set flat_max {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set key [get_property $cell ref_name]/[get_property $pin lib_pin_name]
      set arrival [get_property $pin arrival_max_rise]
      if {[string match *lgcp* [get_property $cell ref_name]]} {
        continue
      } elseif {[dict exists $inside $key]} {
        lappend pin_arrivals $arrival
        lappend flat_min [expr {$arrival + [dict get $inside $key min]}]
        lappend flat_max [expr {$arrival + [dict get $inside $key max]}]
      } else {
        lappend own $arrival
        lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
      }
    }
    foreach cell [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] {
      set pin [get_pins [get_full_name $cell]/A_CLK]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $name] >= 0} {
        lappend own [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
      }
    }
    if {![llength $own]} {
      puts "FAIL: no register clock pins on $name"
      exit 1
    }
    set low [tcl::mathfunc::min {*}$own {*}$flat_min]
    set high [tcl::mathfunc::max {*}$own {*}$flat_max]
    set line [format "LATENCY %s %s: own sinks %d, min %.3f mean %.3f max %.3f ns, slew up to %.3f ns" $corner $name \
      [llength $own] [tcl::mathfunc::min {*}$own] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] \
      [tcl::mathfunc::max {*}$own] [tcl::mathfunc::max {*}$slews]]
    if {[llength $pin_arrivals]} {
      append line [format "; block pins %d at %.3f to %.3f ns, their sinks %.3f to %.3f ns" [llength $pin_arrivals] \
        [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] \
        [tcl::mathfunc::min {*}$flat_min] [tcl::mathfunc::max {*}$flat_max]]
    }
    puts [format "%s; flat %.3f to %.3f ns, skew %.3f ns" $line $low $high [expr {$high - $low}]]
  }

  # Measure the padding delay that each tap needs on this tree. The flow pads at the slow
  # corner with the SDC's derates, so they are read again here.
  if {$corner eq "slow"} {
    read_sdc $::env(RFI_SDC)
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set pins {}
    foreach inst [get_cells * -filter "ref_name == rfi_partition"] {
      lappend pins [get_property [get_pins [get_full_name $inst]/clk_core] arrival_max_rise]
    }
    set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $::env(RFI_PARTITION_LATENCY_SLOW)}]
    set cells 0
    set worst 0.0
    set heads 0
    set delay_now 0.0
    set delay_needed 0.0
    foreach inst [$block getInsts] {
      if {![regexp {^clk_(core_tap_[0-9]+|ctrl_tap|core_sram_[0-9]+)$} [$inst getName]]} {
        continue
      }
      incr heads

      # Walk the chain back from the head, then the sinks down from it
      set chain {}
      set net [[$inst findITerm A] getNet]
      while {1} {
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
          break
        }
        lappend chain [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise] \
          - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
        set net [[$driver findITerm A] getNet]
      }
      set sinks {}
      set queue [list [[$inst findITerm X] getNet]]
      while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach pin [$current getITerms] {
          if {![$pin isInputSignal]} {
            continue
          }
          set master [[$pin getInst] getMaster]
          if {[$master isSequential] || [$master isBlock]} {
            lappend sinks [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise]
          } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            lappend queue [[[$pin getInst] findITerm X] getNet]
          }
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]

      set padding [tcl::mathop::+ 0.0 {*}$chain]
      set needed [expr {max(0.0, $target - ($mean - $padding))}]
      puts [format "Head %s: %d sinks, mean %+.3f ns from the target, %d padding cells of %.3f ns, %.3f ns needed" \
        [$inst getName] [llength $sinks] [expr {$mean - $target}] [llength $chain] $padding $needed]
      incr cells [llength $chain]
      set delay_now [expr {$delay_now + $padding}]
      set delay_needed [expr {$delay_needed + $needed}]
      set worst [expr {max($worst, abs($mean - $target))}]
    }
    if {!$heads} {
      puts "FAIL: no tap or SRAM buffer heads found"
      exit 1
    }
    puts [format "PADDING %s: target %.3f ns, %d heads, mean up to %.3f ns off the target; padding %d cells of %.3f ns in all, %.3f ns needed" \
      $corner $target $heads $worst $cells $delay_now $delay_needed]
  }
}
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
set groups [dict create blocks 0.0 sram 0.0 trunk 0.0 padding 0.0 hold 0.0 repair 0.0]
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set total [expr {$total + $power}]
  set name [get_full_name $inst]
  if {[string match clkbuf* $name]} {
    set tree [expr {$tree + $power}]
    incr tree_cells
  }

  # Group the top's own cells by the step that made them
  set group ""
  if {[get_property $inst ref_name] eq "rfi_partition"} {
    set group blocks
  } elseif {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    set group sram
  } elseif {[regexp {^clk_(core|ctrl)_} $name]} {
    set group trunk
  } elseif {[string match clk_pad_* $name]} {
    set group padding
  } elseif {[string match hold* $name]} {
    set group hold
  } elseif {[regexp {^(place|wire|split|rebuffer)[0-9]} $name]} {
    set group repair
  }
  if {$group ne ""} {
    dict set groups $group [expr {[dict get $groups $group] + $power}]
  }
}
puts [format "POWER: total %.3f mW, clock tree buffers %d cells %.3f mW" [expr {$total * 1e3}] $tree_cells [expr {$tree * 1e3}]]
if {[llength $block_libs]} {
  set mw [dict map {group power} $groups {expr {$power * 1e3}}]
  puts [format "POWER own: %.3f mW without the blocks' %.3f mW; SRAM %.3f, trunk and taps %.3f, padding %.3f, hold buffers %.3f, repair buffers %.3f mW" \
    [expr {$total * 1e3 - [dict get $mw blocks]}] [dict get $mw blocks] [dict get $mw sram] [dict get $mw trunk] \
    [dict get $mw padding] [dict get $mw hold] [dict get $mw repair]]
}
