# Cut spacing between nets, for sign-off's layout extraction
#
# Sign-off's LVS extracts the GDS with Magic and the kit's Magic technology. Its GDS
# reading of Via1 to Via4 grows every cut by 0.005 um, closes gaps with a grow and a
# shrink of 0.105 um and shrinks back, so that the cuts of a via array become one
# contact area with both metals on it. Two cuts of one of those layers 0.22 um apart or
# closer therefore become one contact, and two nets joined, although 0.22 um is the
# layers' own minimum cut spacing and the kit's DRC deck passes them (TopVia1: grow
# 0.1 um, closing 0.11 um, so 0.42 um, its minimum spacing). In s12's partition the
# router put the Via1 cuts of net8094 and _01330_ on the adjacent gate pins B and C of
# _20192_ (sg13g2_nor3_1) exactly 0.22 um apart, and sign-off's LVS reported the two
# nets shorted; it was the only such pair among 88,925 Via1 cuts, and s11's partition
# and s12's top, which had none, passed that item.
#
# So the router keeps the cuts of each of these layers RFI_CUT_SPACING_MARGIN (default
# 0.01 um, 0 in releases 1.1 and 1.2, which leaves the rules as they are) farther apart than the layer's minimum spacing: the plain spacing rule of
# each layer is raised from the minimum to the minimum plus the margin, for every net
# (same-net cuts too, which is stricter than needed). The rules with adjacent cuts keep
# their values. The pin access of global routing and the detailed router read these
# rules from the database, so the stages that run them source this file first, and
# scripts/cut_pairs.py checks the routed result.

proc rfi_cut_spacing {} {
  set margin 0.01
  if {[info exists ::env(RFI_CUT_SPACING_MARGIN)] && $::env(RFI_CUT_SPACING_MARGIN) ne ""} {
    set margin $::env(RFI_CUT_SPACING_MARGIN)
  }
  if {$margin == 0} {
    puts "Cut spacing: the kit's minimum (RFI_CUT_SPACING_MARGIN is 0)"
    return
  }
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  # The layers and the minimum spacing (um) that the kit's rules give them
  set minimum {Via1 0.22 Via2 0.22 Via3 0.22 Via4 0.22 TopVia1 0.42}
  foreach {name spacing} $minimum {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 911 "Cut layer $name is missing from the technology"
    }
    set target [expr {round(($spacing + $margin) * $dbu)}]
    set raised 0
    foreach rule [$layer getV54SpacingRules] {
      set value [$rule getSpacing]
      if {$value == round($spacing * $dbu)} {
        $rule setSpacing $target
        incr raised
      } elseif {$value == $target} {
        incr raised
      }
    }
    if {$raised != 1} {
      utl::error FLW 912 "Cut layer $name: expected one plain spacing rule of $spacing um, found $raised"
    }
    puts "Cut spacing on $name: [expr {double($target) / $dbu}] um"
  }
}
rfi_cut_spacing
