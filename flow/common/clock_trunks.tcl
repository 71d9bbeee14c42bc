# Clock trunks routed first

# Route the nets with the clock rule alone before all others, so that each trunk
# climbs from its pins to Metal4 and Metal5 while those layers are still free.
# Routed with the rest, the router ran them up to 10 um along Metal2 and Metal3
# beside their pins to reach a free track. Every other net is made special for
# this pass, without its guides, so that the router leaves it alone.
set block [ord::get_db_block]
set held {}
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunks
  } elseif {![$net isSpecial]} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend held [list $net $guides]
    $net clearGuides
    $net setSpecial
  }
}
puts "Routing $trunks clock trunks first, [llength $held] nets held"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trunks_drc.rpt -droute_end_iter 20 -verbose 1

# Give the held nets back their guides
foreach entry $held {
  lassign $entry net guides
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $term
  }
}
puts "Guides restored on [llength $held] nets"
