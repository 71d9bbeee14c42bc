# ECO routing

# Unroute the nets whose pins changed, and route them from the incremental global route
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $trunks $name]} {
    if {[dict get $trunks $name] ne [net_pins $net]} {
      utl::error FLW 950 "The ECO changed the pins of the drawn trunk $name"
    }
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Nets to route anew: [llength $changed]"
global_route -end_incremental -allow_congestion

# Hold the drawn trunks as special nets while the router works
trunks_to_special

# Route, with the flow's antenna repair. The router also marks the held trunks' own
# shapes, which it cannot change, so it stops after five iterations as the release's
# own ECO does.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -droute_end_iter 5]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas

  # Move the new diodes out of the padded cells' padding, where the repair puts them,
  # with every other cell locked
  legalize_locked {{inst} {
    expr {[dict exists $::cells_before [$inst getName]] || ![string match sg13g2_antenna* [[$inst getMaster] getName]]}
  }}
  detailed_route {*}$route_args
}
check_antennas
trunks_to_signal

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
