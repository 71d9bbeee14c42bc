# Placement timing of one sign-off mode at one corner, as sign-off reads it

# Load the corner's libraries and the placed level
foreach lib $::env(RFI_CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(RFI_CHECK_ODB)

# Read the mode's constraints with the scan controls held
unset -nocomplain ::env(RFI_FLOW)
read_sdc $::env(RFI_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize, then show the worst setup and hold paths
puts [format "SUMMARY %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $::env(RFI_MODE) $::env(RFI_CORNER) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout capacitance slew input_pin} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
