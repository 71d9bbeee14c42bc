# ECO timing round on sign-off's extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_5_routed.odb eco_0_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(RFI_FLOW_DIR)/common/cut_spacing.tcl

# Time the routed ECO on sign-off's parasitics of each corner
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RFI_ECO_SPEF_SLOW)
read_spef -corner fast $::env(RFI_ECO_SPEF_FAST)
puts "Before the ECO's timing round:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The ECO's own cells, from the report of the first round, and the nets that touch them
set eco_cells [dict create]
set report [open $::env(RFI_ECO_CELLS) r]
while {[gets $report line] >= 0} {
  if {[string match "#*" $line] || [string match "cell,*" $line]} {
    continue
  }
  lassign [split $line ,] name master change
  if {$change eq "added"} {
    dict set eco_cells $name 1
  }
}
close $report
set eco_nets [dict create]
dict for {name flag} $eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO cell $name is not in the routed database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco_nets [$net getName] $net
    }
  }
}
puts "ECO cells: [dict size $eco_cells], their nets: [dict size $eco_nets]"

# Note this round's start, as the first round noted the release's
source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/procs.tcl
start_round

# Hold every net but the ECO's and every cell but the ECO's own, since a released cell
# resized in place would overlap its neighbours
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
hold_for_repair $held_cells $held_nets

# Size up the ECO's gates alone. Buffering would need global routes for nets that the
# first round routed in detail, which the incremental global route does not rebuild
# (RSZ-0074 on a new load's net). Pins are not swapped, as in the first round.
repair_timing_helper -setup -sequence sizeup
repair_timing_helper -hold
puts "After the ECO's timing round, on the extracted parasitics of unchanged nets:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Legalize the round's new and resized ECO cells with every other cell locked, released
# cells whatever their size
legalize_locked {{inst} {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} {
    return 0
  }
  expr {![dict exists $::eco_cells $name] || [lindex [dict get $::cells_before $name] 0] eq [[$inst getMaster] getName]}
}}
free_after_repair $held_cells $held_nets
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict exists $eco_cells $name]} {
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$location ne [$inst getLocation]} {
    utl::error FLW 961 "The timing round moved the released cell $name"
  }
  if {$master ne [[$inst getMaster] getName]} {
    puts "Released cell resized: $name from $master to [[$inst getMaster] getName]"
  }
}
orfs_write_db $::env(RESULTS_DIR)/eco_6_timing.odb

# Route the nets that the round changed, as the first round did
source $::env(RFI_FLOW_DIR)/gastropod_rfi/eco/route.tcl
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
