# Slack at the ECO's changed and added registers

# Read one layout with sign-off's extraction of one corner, the libraries of that corner
# and the functional constraints, as sign-off's timing does for the top
foreach lib $::env(RFI_LIBS) {
  read_liberty $lib
}
read_db $::env(RFI_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RFI_SPEF)] 1]
read_spef $::env(RFI_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)

# Report the worst path to each register's D pin, or say that the layout has none
set check [expr {$::env(RFI_CORNER) eq "slow" ? "max" : "min"}]
foreach register $::env(RFI_REGISTERS) {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $register]/D]
  if {![llength $pins]} {
    puts "PATH $::env(RFI_CORNER) $check $register: not in this layout"
    continue
  }
  sta::redirect_string_begin
  report_checks -to $pins -path_delay $check -format summary -digits 3
  set summary [sta::redirect_string_end]
  if {![regexp -line {^(\S+) \([^)]*\)\s+\S+/D \([^)]*\)\s+(-?[0-9.]+)$} $summary -> start slack]} {
    puts "PATH $::env(RFI_CORNER) $check $register: no timed path"
    continue
  }
  puts [format "PATH %s %s %s: slack %.3f ns from %s" $::env(RFI_CORNER) $check $register $slack $start]
}
