# Partition supply joins

# Continue each top TopMetal1 strap over the partition edge until it meets the
# partition's own strap of the same net. The abstract blocks TopMetal1 over the
# whole partition and the chip's TopMetal2 is not ours, so pdngen stops the straps
# at the halo and leaves the partitions' supplies apart from the top's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set overlap [expr {round(2.0 * $dbu)}]
set joins 0

# Find the top's TopMetal1 straps of a net
proc top_straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfi_partition"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "[$inst getName] is not in R0"
  }
  lassign [$inst getOrigin] origin_x origin_y
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
    set straps [top_straps $net $layer]
    set swire [odb::dbSWire_create $net ROUTED]

    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne $layer} {
          continue
        }
        set x0 [expr {[$geometry xMin] + $origin_x}]
        set x1 [expr {[$geometry xMax] + $origin_x}]
        set y0 [expr {[$geometry yMin] + $origin_y}]
        set y1 [expr {[$geometry yMax] + $origin_y}]

        # Reach the nearest strap above and below the pin on the same centre line
        set north ""
        set south ""
        foreach strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 != $x0 || $sx1 != $x1} {
            continue
          }
          if {$sy0 >= $y1 && ($north eq "" || $sy0 < $north)} {
            set north $sy0
          }
          if {$sy1 <= $y0 && ($south eq "" || $sy1 > $south)} {
            set south $sy1
          }
        }
        if {$north eq "" && $south eq ""} {
          error "No top strap continues [$inst getName] [$net getName] at x [expr {$x0 / double($dbu)}]"
        }
        if {$north ne ""} {
          odb::dbSBox_create $swire $layer $x0 [expr {$y1 - $overlap}] $x1 [expr {$north + $overlap}] STRIPE
          incr joins
        }
        if {$south ne ""} {
          odb::dbSBox_create $swire $layer $x0 [expr {$south - $overlap}] $x1 [expr {$y0 + $overlap}] STRIPE
          incr joins
        }
      }
    }
  }
}
puts "Partition supply joins on TopMetal1: $joins"

# Block the reserved tracks
source $::env(RFI_FLOW_DIR)/common/reserve_tracks.tcl
