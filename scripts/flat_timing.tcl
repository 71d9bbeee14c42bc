# Flat timing across the hierarchy

set mode $::env(RFI_MODE)
set path_count [expr {[info exists ::env(RFI_PATH_COUNT)] ? $::env(RFI_PATH_COUNT) : 5}]

# Read both levels, their parasitics and the mode's constraints
source [file join [file dirname [info script]] flat_read.tcl]

# Report slack of the whole die
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "SUMMARY %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns]
if {$setup_wns < 0} {
  lappend failures "setup WNS [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0} {
  lappend failures "hold WNS [format %.3f $hold_wns] ns"
}

# Report the worst paths that cross a partition boundary, clock pins aside
set boundary {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_name $pin] ne "clk_core"} {
      lappend boundary $pin
    }
  }
}
puts "Boundary pins: [llength $boundary]"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set ranked {}
  foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count $path_count \
      -endpoint_path_count 1] {
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    lappend ranked [list [sta::time_sta_ui [$path slack]] $start $end]
  }
  if {![llength $ranked]} {
    fail "no $check path crosses a partition boundary"
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
  puts [format "BOUNDARY %s %s %s: worst slack %.3f" $mode $corner $check [lindex $ranked 0 0]]
  foreach entry $ranked {
    puts [format "  %8.3f  %s -> %s" {*}$entry]
  }
  lassign [lindex $ranked 0] slack start end
  report_checks -from [pin_or_port $start] -through $boundary -to [pin_or_port $end] -path_delay $side \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 3
}

if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS: flat timing $mode $corner"
