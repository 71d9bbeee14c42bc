# Timing view and abstract of a placed or routed block, one corner a session

# Load the stage's database with the one corner's libraries
foreach lib $::env(RFI_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RFI_VIEW_ODB)

# Read the constraints on the built tree from the clock stage on, so that the
# view's arcs carry the block's own clock latency
set ::env(RFI_VIEWS) 1
set tree_built [regexp {/[456]_[^/]*\.odb$} $::env(RFI_VIEW_ODB)]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate wires from placement until the block is routed
if {[file exists $::env(RFI_VIEW_SPEF)]} {
  read_spef $::env(RFI_VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the view and, once, the abstract
file mkdir $::env(RFI_VIEW_DIR)
write_timing_model -library_name rfi_partition_$::env(RFI_VIEW_CORNER) \
  $::env(RFI_VIEW_DIR)/rfi_partition_$::env(RFI_VIEW_CORNER).lib
if {$::env(RFI_VIEW_CORNER) eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $::env(RFI_VIEW_DIR)/rfi_partition.lef
}
