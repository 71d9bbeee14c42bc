# Scan flops

# Swap every flop for its scan twin before the grid is built
scan_replace

# Tie every scan enable to the scan_en port
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $enable
    incr replaced
  }
}
puts "Scan flops on scan_en: $replaced"
