# Final netlist for flat timing

# Keep the antenna diodes, whose pins the extracted SPEF loads, and leave out
# only cells without a signal pin (fill, decap, taps)
read_db $::env(RFI_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RFI_NETLIST)
puts "Wrote $::env(RFI_NETLIST) without [llength $physical] physical-only masters"
