# Flat timing across the hierarchy

set mode $::env(RFI_MODE)
set path_count [expr {[info exists ::env(RFI_PATH_COUNT)] ? $::env(RFI_PATH_COUNT) : 5}]

# Read both levels, their parasitics and the mode's constraints
source [file join [file dirname [info script]] flat_read.tcl]

# Slack, start and end of a path, by name and by object
proc path_ends {path} {
  set start [[[$path path] start_path] pin]
  set end [$path pin]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name $start] [get_full_name $end] $start $end]
}

# Report slack of the whole die and its worst paths
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set wns($check) [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns($check) [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set misses($check) [sta::endpoint_violation_count $side]
}
puts [format "SUMMARY %s %s: setup WNS %.3f TNS %.3f (%d endpoints), hold WNS %.3f TNS %.3f (%d endpoints)" \
  $mode $corner $wns(setup) $tns(setup) $misses(setup) $wns(hold) $tns(hold) $misses(hold)]
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $worst]} {
    fail "no $check path is timed"
  }
  puts [format "WORST %s %s %s: %.3f  %s -> %s" $mode $corner $check {*}[lrange [path_ends [lindex $worst 0]] 0 2]]
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
  if {$wns($check) < 0} {
    lappend failures [format "%s WNS %.3f ns" $check $wns($check)]
  }
}

# Report the worst slack at each level's own endpoints, to set beside each level's sign-off
set level_ends [dict create top [all_outputs]]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_partition\d+)/} $name -> instance] ? $instance : "top"}]
  dict lappend level_ends $level $pin
}
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach level [lsort [dict keys $level_ends]] {
    set worst [find_timing_paths -to [dict get $level_ends $level] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
      fail "no $check path ends in $level"
    }
    lassign [path_ends [lindex $worst 0]] slack start end
    set failing 0
    if {$slack < 0} {
      foreach path [find_timing_paths -to [dict get $level_ends $level] -path_delay $side -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        if {[sta::time_sta_ui [$path slack]] < 0} {
          incr failing
        }
      }
    }
    puts [format "LEVEL %s %s %s %s: %.3f (%d endpoints below zero)  %s -> %s" $mode $corner $check $level \
      $slack $failing $start $end]
  }
}

# Sort the partition pins by direction, clock pins aside
set into {}
set out_of {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] eq "clk_core"} {
      continue
    }
    switch [get_property $pin direction] {
      input {lappend into $pin}
      output {lappend out_of $pin}
      default {fail "[get_full_name $pin] is neither input nor output"}
    }
  }
}
puts "Boundary pins: [llength $into] into the partitions, [llength $out_of] out of them"
if {![llength $into] || ![llength $out_of]} {
  fail "a direction across the partition boundary has no pin"
}
set register_clocks [all_registers -clock_pins]
set register_data [all_registers -data_pins]

# Report the worst paths each way across the boundary, and those between registers
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach direction {into out_of} {
    set label [expr {$direction eq "into" ? "top to partition" : "partition to top"}]
    set pins [set $direction]
    foreach scope {all registers} {
      if {$scope eq "all"} {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count $path_count \
          -endpoint_path_count 1 -sort_by_slack]
      } else {
        set paths [find_timing_paths -from $register_clocks -through $pins -to $register_data \
          -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
      }
      if {![llength $paths]} {
        fail "no $check path runs $label ($scope)"
      }
      set ranked {}
      foreach path $paths {
        lappend ranked [path_ends $path]
      }
      set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
      set scope_label [expr {$scope eq "all" ? "any path" : "register to register"}]
      puts [format "BOUNDARY %s %s %s %s, %s: worst slack %.3f" $mode $corner $check $label $scope_label \
        [lindex $ranked 0 0]]
      foreach entry $ranked {
        puts [format "  slack %7.3f  %s -> %s" {*}[lrange $entry 0 2]]
      }
      if {$scope eq "registers"} {
        report_checks -from [lindex $ranked 0 3] -through $pins -to [lindex $ranked 0 4] \
          -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
      }
    }
  }
}

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS: flat timing $mode $corner"
