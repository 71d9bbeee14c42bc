# Clock rule

# Give every clock net that feeds a buffer, an inverter or a clock gate double
# width and spacing on Metal4 and Metal5. The global router drops the rule from
# a few nets when it is congested (GRT-0273), so the global-route hook runs this again.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_double_width] eq "NULL"} {
  create_ndr -name clock_double_width -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
}
set trunks 0
set restored 0
foreach net [$block getNets] {
  set port_net 0
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact {clk_core clk_ctrl} [$bterm getName]] >= 0} {
      set port_net 1
    }
  }
  if {[$net getSigType] ne "CLOCK" && !$port_net} {
    continue
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isInputSignal] && ![$master isBlock] && (![$master isSequential] || [string match *lgcp* [$master getName]])} {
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
