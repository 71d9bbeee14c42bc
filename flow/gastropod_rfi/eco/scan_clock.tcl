# ECO scan and clock

set fanout_limit 8
set new_registers {}
foreach cell $added {
  if {[lindex $cell 2] eq "register"} {
    lappend new_registers [$block findInst [lindex $cell 0]]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# The flop whose SCD a net reaches through the chain's buffers and delay cells, which
# hold repair put on the shift paths, with the net at that SCD
proc chain_next {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst [lindex $nets $index]]
      }
      if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Chains of the top's clk_core ports, from each scan_in through the flops
set chain_of [dict create]
set next_of [dict create]
set chain_length [dict create]
foreach entry $::env(RFI_SCAN_PORTS) {
  lassign [split $entry :] index clock
  if {$clock ne "clk_core"} {
    continue
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous ""
  set length 0
  while {[set found [chain_next $net]] ne ""} {
    set next [lindex $found 0]
    if {$previous ne ""} {
      dict set next_of [$previous getName] $next
    }
    dict set chain_of [$next getName] $index
    incr length
    set previous $next
    set net [[$next findITerm Q] getNet]
  }
  dict set chain_length $index $length
  puts "Chain $index (clk_core): $length flops before the ECO"
}

# Stitch each new flop after the nearest chained flop that has a successor and is not a
# synchronizer's first stage (its Q loading one flop's D alone). The new flop takes the
# net at the successor's SCD, so the shift path keeps its delay cells.
foreach register $new_registers {
  lassign [$register getLocation] x y
  set best ""
  dict for {name index} $chain_of {
    if {![dict exists $next_of $name]} {
      continue
    }
    set inst [$block findInst $name]
    set data_loads 0
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        incr data_loads
      }
    }
    if {$data_loads == 1 && [load_count [[$inst findITerm Q] getNet]] == 2} {
      continue
    }
    if {$best eq "" || [distance $inst $x $y] < [distance $best $x $y]} {
      set best $inst
    }
  }
  lassign [chain_next [[$best findITerm Q] getNet]] next shift_net
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$register findITerm Q] getNet]
  [$register findITerm SCD] connect $shift_net
  set index [dict get $chain_of [$best getName]]
  dict incr chain_length $index
  dict set next_of [$register getName] $next
  dict set next_of [$best getName] $register
  dict set chain_of [$register getName] $index
  puts "Scan: [$register getName] after [$best getName] in chain $index, now [dict get $chain_length $index] flops"

  # Scan enable from the nearest chained flop whose enable net has room
  set nearest {}
  dict for {name index} $chain_of {
    set inst [$block findInst $name]
    if {$inst ne $register} {
      lappend nearest [list [distance $inst $x $y] $inst]
    }
  }
  set enable ""
  foreach entry [lsort -integer -index 0 $nearest] {
    set net [[[lindex $entry 1] findITerm SCE] getNet]
    if {$net ne "NULL" && [load_count $net] < $fanout_limit} {
      set enable $net
      break
    }
  }
  if {$enable eq ""} {
    utl::error FLW 931 "No scan enable net has room for [$register getName]"
  }
  [$register findITerm SCE] connect $enable
  puts "Scan enable: [$register getName] on [$enable getName], [load_count $enable] loads"
}

# Clock each new flop from the nearest clk_core leaf net below no clock gate, with fewer
# loads than the fanout limit. A leaf drives register clock pins alone.
proc clock_source {net} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return "gated"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
foreach register $new_registers {
  lassign [$register getLocation] x y
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $trunks [$net getName]] || [load_count $net] >= $fanout_limit} {
      continue
    }
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    if {$best eq "" || [distance $driver $x $y] < $best_distance} {
      if {[clock_source $net] eq "clk_core"} {
        set best $net
        set best_distance [distance $driver $x $y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 930 "No clk_core leaf has room for [$register getName]"
  }
  [$register findITerm CLK] connect $best
  puts "Clock: [$register getName] on [$best getName], now [load_count $best] loads, driver [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}
foreach index [lsort -integer [dict keys $chain_length]] {
  puts "Chain $index (clk_core): [dict get $chain_length $index] flops after the ECO"
}
