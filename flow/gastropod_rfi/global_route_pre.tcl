# Before global routing of the top

source $::env(RFI_FLOW_DIR)/common/rules.tcl
source $::env(FASTROUTE_TCL)

# Cut spacing that sign-off's extraction reads as apart, before the pin access
source $::env(RFI_FLOW_DIR)/common/cut_spacing.tcl

# Protect the partition edge with diodes: the abstract has no antenna values, so a
# long top wire into a partition input, or out of a partition to a top gate, passes
# check_antennas here and can still break the rule in the assembled GDS
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {net x y} {
  upvar diode_master master diodes count block block
  set inst [odb::dbInst_create $block $master partition_diode_$count]
  [$inst findITerm A] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  incr count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rfi_partition"} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
      continue
    }

    # A drawn clock trunk joins the partition's pin on Metal5 together with its driver,
    # whose diffusion protects it, and a diode would lie off the drawn wire
    if {[odb::dbStringProperty_find $net rfi_trunk_wire] ne "NULL"} {
      continue
    }

    # Beside each partition input, or at the cell that drives it where the pin has no row near it
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {[$net getSigType] eq "CLOCK"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            lassign [$driver getAvgXY] found x y
          }
        }
      }
      place_diode $net $x $y
      continue
    }

    # Beside each top gate that the partition drives
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lassign [$load getAvgXY] found x y
        place_diode $net $x $y
      }
    }
  }
}
puts "Antenna diodes at the partition edge: $diodes"
global_connect
detailed_placement
source $::env(RFI_FLOW_DIR)/common/hold_tree.tcl

# Route the drawn clock trunks globally like any net for this stage
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
trunks_unrouted
