# After the clock tree

# Time port budgets from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)

# Give clock nets above the leaf level double width on Metal4 and Metal5
if {[[ord::get_db_block] findNonDefaultRule clock_double_width] eq "NULL"} {
  create_ndr -name clock_double_width -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && ![$master isBlock] && (![$master isSequential] || [string match *lgcp* [$master getName]])} {
      assign_ndr -ndr clock_double_width -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "Double-width rule on $trunks clock nets above the leaf level"

# Repair with the tree's latencies, then legalize
repair_timing_helper
detailed_placement
