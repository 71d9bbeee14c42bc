# Clock insertion and skew over both levels

set max_insertion 5.1
set max_skew 0.7

# Read both levels, their parasitics and the functional constraints
source [file join [file dirname [info script]] flat_read.tcl]

# Measure the tree itself, without the on-chip variation derates
unset_timing_derate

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

# Arrival of the rising clock edge at each sink
set latencies {}
set unclocked {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name $clocks]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    lappend unclocked "$name (no arrival)"
    continue
  }
  dict lappend latencies $clock [list [sta::time_sta_ui [$path arrival]] $name]
}
foreach entry [lrange $unclocked 0 9] {
  puts "  no single clock: $entry"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks without exactly one clock"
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
  foreach entry $sorted {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set skew [expr {$latest - $earliest}]
  puts [format "CLOCK %s %s: sinks %d, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $clock $corner $count $earliest [expr {$total / $count}] $latest $skew]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"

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

# Latency inside each partition: its sinks' arrival less the arrival at the first cells
# that its clock pin drives, the nearest timed point to the pin. RFI_PARTITION_LATENCY
# gives a reference per corner as {corner {min mean max} ...}, such as the release whose
# top is balanced to the partition, and each figure must stay within 0.1 ns of it.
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
  dict for {clock entries} $latencies {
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
# the chip balances its neighbours to one insertion figure for the block.
set all {}
dict for {clock entries} $latencies {
  foreach entry $entries {
    lappend all $entry
  }
}
if {[llength $all]} {
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest earliest_pin
  lassign [lindex $all end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  puts [format "BOTH %s: sinks %d, insertion %.3f to %.3f ns, skew %.3f ns" $corner [llength $all] \
    $earliest $latest $spread]
  puts "  earliest $earliest_pin"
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
