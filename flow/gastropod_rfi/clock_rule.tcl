# Clock rule of the top

# Give every clock net that feeds a buffer, a delay cell or a partition double width
# and spacing on Metal4 and Metal5. The global router drops the rule from a few nets
# when it is congested (GRT-0273), so the global-route hook runs this again.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_double_width] eq "NULL"} {
  create_ndr -name clock_double_width -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
}
set trunks 0
set restored 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && ([$master getName] eq "rfi_partition" || \
        (![$master isBlock] && ![$master isSequential]))} {
      if {[$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_double_width -net [$net getName]
        incr restored
      }
      incr trunks
      break
    }
  }
}
puts "Double-width rule on $trunks clock nets above the leaf level, $restored newly assigned"
