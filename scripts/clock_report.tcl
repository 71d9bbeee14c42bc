# Clock insertion and skew over both levels

set max_insertion 5.1
set max_skew 0.7

# Read both levels, their parasitics and the functional constraints
source [file join [file dirname [info script]] flat_read.tcl]

# Arrivals carry the constraints' on-chip variation derates: the late arrival (max) sets
# the insertion, and skew is a late arrival less an early one (min)

# Collect every flop and SRAM clock pin; clock gates are part of the tree
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set srams 0
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins -quiet [get_full_name $cell]/A_CLK]
  if {![llength $pin]} {
    fail "[get_full_name $cell] has no A_CLK pin"
  }
  dict set sinks [get_full_name $pin] $pin
  incr srams
}
puts "Clock sinks: [dict size $sinks], of which $srams SRAMs"
report_checks -path_delay max -group_path_count 1 > /dev/null

# Late and early arrival of the rising edge at each sink, and the tree's drivers on its way
set latencies {}
set early_of {}
set drivers_of {}
set unclocked {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name $clocks]
  set vertex [lindex [$pin vertices] 0]
  set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late_path eq "NULL" || $early_path eq "NULL"} {
    lappend unclocked "$name (no arrival)"
    continue
  }
  dict lappend latencies $clock [list [sta::time_sta_ui [$late_path arrival]] $name]
  dict set early_of $name [sta::time_sta_ui [$early_path arrival]]
  set drivers {}
  foreach step [$late_path pins] {
    if {[get_property $step direction] ne "input" || ![llength $drivers]} {
      lappend drivers [get_full_name $step]
    }
  }
  dict set drivers_of $name $drivers
}
foreach entry [lrange $unclocked 0 9] {
  puts "  no single clock: $entry"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks without exactly one clock"
}

# Common-path pessimism: two sinks share the path up to the last driver on both their
# ways, where the late and early arrivals differ only by the derates. That difference
# is credited to the pair. The credit reads rising arrivals, so an inverting tree cell
# would make it wrong.
set credit_of {}
proc path_credit {driver} {
  global credit_of
  if {![dict exists $credit_of $driver]} {
    set pin [get_pins -quiet $driver]
    if {![llength $pin]} {
      set pin [get_ports $driver]
    } elseif {[string match *inv* [get_property [get_cells -of_objects $pin] ref_name]]} {
      fail "$driver is an inverting clock cell"
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "no clock arrival at $driver"
    }
    dict set credit_of $driver [expr {$late - $early}]
  }
  return [dict get $credit_of $driver]
}

# Worst pair of sinks of one clock with the shared path's credit: each driver of the tree
# pairs the latest sink of one branch with the earliest of another
proc crpr_skew {entries} {
  global early_of drivers_of
  set children {}
  set leaves {}
  foreach entry $entries {
    lassign $entry late name
    set drivers [dict get $drivers_of $name]
    set parent ""
    foreach driver $drivers {
      if {$parent ne ""} {
        dict set children $parent $driver 1
      }
      set parent $driver
    }
    dict lappend leaves $parent [list $late [dict get $early_of $name] $name $name]
  }
  set root [lindex [dict get $drivers_of [lindex $entries 0 1]] 0]
  set worst [list -1e9 "" ""]
  set order [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {[dict exists $children $node]} {
      lappend order {*}[dict keys [dict get $children $node]]
    }
  }
  set span {}
  foreach node [lreverse $order] {
    set branches {}
    if {[dict exists $leaves $node]} {
      set branches [dict get $leaves $node]
    }
    if {[dict exists $children $node]} {
      foreach child [dict keys [dict get $children $node]] {
        lappend branches [dict get $span $child]
      }
    }
    set by_late [lsort -real -decreasing -index 0 $branches]
    set by_early [lsort -real -index 1 $branches]
    if {[llength $branches] > 1} {
      set credit [path_credit $node]
      foreach latest [lrange $by_late 0 1] {
        foreach earliest [lrange $by_early 0 1] {
          if {$latest eq $earliest} {
            continue
          }
          set skew [expr {[lindex $latest 0] - [lindex $earliest 1] - $credit}]
          if {$skew > [lindex $worst 0]} {
            set worst [list $skew [lindex $latest 2] [lindex $earliest 3]]
          }
        }
      }
    }
    dict set span $node [list [lindex $by_late 0 0] [lindex $by_early 0 1] [lindex $by_late 0 2] [lindex $by_early 0 3]]
  }
  return $worst
}

# Summarize each clock and compare with the limits
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock [lsort $clock_names] {
  if {![dict exists $latencies $clock]} {
    lappend failures "$clock reaches no sink"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $latencies $clock]]
  set count [llength $sorted]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set total 0.0
  set early_min 1e9
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
    set early [dict get $early_of [lindex $entry 1]]
    if {$early < $early_min} {
      set early_min $early
      set early_pin [lindex $entry 1]
    }
  }
  lassign [crpr_skew $sorted] skew skew_late skew_early
  set spread [expr {$latest - $early_min}]
  puts [format "CLOCK %s %s: sinks %d, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns (late less early, common path credited; %.3f without)" \
    $clock $corner $count $earliest [expr {$total / $count}] $latest $skew $spread]
  puts "  latest   $latest_pin"
  puts "  earliest $early_pin (early arrival [format %.3f $early_min] ns)"
  puts "  skew pair $skew_late (late) and $skew_early (early)"

  # Show each level's share, to tell the top's tree from a partition's
  set levels {}
  foreach entry $sorted {
    lassign $entry latency name
    set level [expr {[regexp {^(u_partition\d+)/} $name -> instance] ? $instance : "top"}]
    dict lappend levels $level $latency
  }
  foreach level [lsort [dict keys $levels]] {
    set values [dict get $levels $level]
    puts [format "  %-13s sinks %5d, insertion %.3f to %.3f ns" $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  if {$latest > $max_insertion} {
    lappend failures [format "%s insertion %.3f ns over %.1f ns" $clock $latest $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $max_skew]
  }
}

# Latency inside each partition, without the derates, as the reference was measured: its
# sinks' arrival less the arrival at the first cells that its clock pin drives, the
# nearest timed point to the pin. RFI_PARTITION_LATENCY
# gives a reference per corner as {corner {min mean max} ...}, such as the release whose
# top is balanced to the partition, and each figure must stay within 0.1 ns of it.
unset_timing_derate
report_checks -path_delay max -group_path_count 1 > /dev/null
set nominal {}
dict for {clock entries} $latencies {
  foreach entry $entries {
    set name [lindex $entry 1]
    if {[string match u_partition* $name]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [[dict get $sinks $name] vertices] 0] rise max]
      dict lappend nominal $clock [list [sta::time_sta_ui [$path arrival]] $name]
    }
  }
}
set inside [dict create]
foreach instance $partitions {
  set inputs {}
  foreach pin [get_pins -of_objects [get_nets $instance/clk_core]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend inputs [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $inputs]} {
    fail "no cell of $instance is on its clk_core pin"
  }
  set input [tcl::mathfunc::min {*}$inputs]
  set values {}
  dict for {clock entries} $nominal {
    foreach entry $entries {
      if {[string match $instance/* [lindex $entry 1]]} {
        lappend values [expr {[lindex $entry 0] - $input}]
      }
    }
  }
  if {![llength $values]} {
    fail "$instance has no clocked sink"
  }
  set figures [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
  dict set inside $instance $figures
  puts [format "PARTITION %s %s: clock input %.3f ns, sinks %d, latency min %.3f mean %.3f max %.3f ns" \
    $instance $corner $input [llength $values] {*}$figures]
}
if {[info exists ::env(RFI_PARTITION_LATENCY)] && $::env(RFI_PARTITION_LATENCY) ne ""} {
  if {![dict exists $::env(RFI_PARTITION_LATENCY) $corner]} {
    fail "RFI_PARTITION_LATENCY has no reference for $corner"
  }
  set reference [dict get $::env(RFI_PARTITION_LATENCY) $corner]
  dict for {instance figures} $inside {
    foreach name {min mean max} value $figures wanted $reference {
      if {abs($value - $wanted) > 0.1} {
        lappend failures [format "%s latency %s %.3f ns, over 0.1 ns from the reference %.3f ns" $instance $name $value $wanted]
      }
    }
  }
  puts [format "REFERENCE %s: latency min %.3f mean %.3f max %.3f ns, each partition within 0.1 ns" $corner {*}$reference]
}

# Judge the skew over both clocks too. They leave one source with aligned edges, and
# the chip balances its neighbours to one insertion figure for the block. The two trees
# share no path inside the block, so no pessimism is credited.
set all {}
dict for {clock entries} $latencies {
  foreach entry $entries {
    lappend all $entry
  }
}
if {[llength $all]} {
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest
  lassign [lindex $all end] latest latest_pin
  set early_min 1e9
  foreach entry $all {
    set early [dict get $early_of [lindex $entry 1]]
    if {$early < $early_min} {
      set early_min $early
      set early_pin [lindex $entry 1]
    }
  }
  set spread [expr {$latest - $early_min}]
  puts [format "BOTH %s: sinks %d, insertion %.3f to %.3f ns, skew %.3f ns (late less early)" $corner [llength $all] \
    $earliest $latest $spread]
  puts "  earliest $early_pin (early arrival [format %.3f $early_min] ns)"
  puts "  latest   $latest_pin"
  if {$spread > $max_skew} {
    lappend failures [format "skew over both clocks %.3f ns over %.1f ns" $spread $max_skew]
  }
}

# Name the sinks that match the patterns asked for, such as an ECO's new registers
if {[info exists ::env(RFI_CLOCK_NAMED)]} {
  foreach wanted $::env(RFI_CLOCK_NAMED) {
    set found 0
    dict for {clock entries} $latencies {
      foreach entry $entries {
        if {[string match $wanted [lindex $entry 1]]} {
          puts [format "NAMED %s %s: insertion %.3f ns" $corner $wanted [lindex $entry 0]]
          set found 1
        }
      }
    }
    if {!$found} {
      lappend failures "no clocked sink matches $wanted"
    }
  }
}

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS: clock insertion and skew at $corner"
