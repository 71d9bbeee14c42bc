# Placement rules of the kit

# Pad one site each side of scan flops, clock gates and cells with five or more signal pins
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set name [$master getName]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5 || [string match sg13g2_sdf* $name] || [string match sg13g2_*lgcp* $name]} {
      lappend padded $name
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "Placement padding on [llength $padded] masters"
