# Timing of one sign-off mode at one corner, as sign-off reads it

# Load the corner's libraries and the level
foreach lib $::env(RFI_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RFI_CHECK_ODB)

# Read the mode's constraints with the scan controls held, on the built tree from the clock stage on
unset -nocomplain ::env(RFI_FLOW)
set tree_built [regexp {/[456]_[^/]*\.odb$} $::env(RFI_CHECK_ODB)]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(RFI_MODE_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Take extracted parasitics where the stage has them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(RFI_CHECK_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}

# Summarize, then show the worst setup and hold paths
puts [format "SUMMARY %s %s (%s, %s clocks): setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $::env(RFI_MODE) $::env(RFI_CORNER) \
  $parasitics [expr {$tree_built ? "propagated" : "ideal"}] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 3
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3
