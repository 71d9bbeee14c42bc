# Routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc

# Cut spacing that sign-off's extraction reads as apart, for the ECO's pin access and routes
source $::env(RFI_FLOW_DIR)/common/cut_spacing.tcl
set block [ord::get_db_block]

# Read the constraints on the built tree and sign-off's extracted parasitics of each corner
set ::clock_tree_built 1
read_sdc $::env(RFI_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RFI_ECO_SPEF_SLOW)
read_spef -corner fast $::env(RFI_ECO_SPEF_FAST)
puts "Before the ECO:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -max_slew -violators

# Connect the supplies of held cells (the top's trunk), which global_connect skips while they are dont_touch
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
puts "Supplies connected on [llength $held] held cells"

# Ports whose routed wire reaches their pin: a segment of non-zero length on the pin's
# layer with an end in the pin's box, or a via inside the box. Returns the names of the
# ports that fail.
proc unconnected_ports {block} {
  set failed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set connected 0
    set layer ""
    set last ""
    while {!$connected} {
      set op [$decoder next]
      if {$op == 12} {
        break
      }
      if {$op == 0 || $op == 1 || $op == 2 || $op == 3} {
        set layer [[$decoder getLayer] getName]
        set last ""
        if {$op == 1} {
          set last [lrange [$decoder getPoint] 0 1]
        }
        continue
      }
      if {$op == 4 || $op == 5} {
        set point [lrange [$decoder getPoint] 0 1]
        set ends {}
        if {$last ne "" && $last ne $point} {
          set ends [list $last $point]
        }
        set last $point
      } elseif {$op == 6 || $op == 7} {
        set ends [list $last]
        set via_layers [list $layer]
        if {$op == 7} {
          set via [$decoder getTechVia]
          set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        }
        set layer [[$decoder getLayer] getName]
      } else {
        continue
      }
      foreach box $boxes {
        lassign $box box_layer x0 y0 x1 y1
        if {$op == 6 || $op == 7} {
          if {$box_layer ni $via_layers} {
            continue
          }
        } elseif {$box_layer ne $layer} {
          continue
        }
        foreach end $ends {
          lassign $end x y
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set connected 1
          }
        }
      }
    }
    if {!$connected} {
      lappend failed [$bterm getName]
    }
  }
  return $failed
}

# Note every cell's master and place and every net's pins, so that changed nets can be rerouted
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# Put the top's clock ports where the flow now puts them
proc port_boxes {} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}
set ports_before [port_boxes]
if {$::env(RFI_LEVEL) eq "gastropod_rfi"} {
  source $::env(RFI_FLOW_DIR)/gastropod_rfi/clock_pins.tcl
}
set ports_after [port_boxes]

# Keep the repairs off the drawn clock trunks and their buffers, inverters and delay cells,
# whose pins the drawing's stacks land on. Clock gates and partitions stay free, since
# their other pins' nets must stay repairable (RSZ-3006 on a held partition input).
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
set drawn_trunks [dict create]
foreach net [trunk_nets] {
  dict set drawn_trunks [$net getName] 1
  set_dont_touch [get_nets -quiet [$net getName]]
  foreach pin [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$pin getInst] getMaster] getName]]} {
      set_dont_touch [get_cells -quiet [[$pin getInst] getName]]
    }
  }
}
puts "Drawn clock trunks kept as they are: [dict size $drawn_trunks]"

# Free the fill sites and set the padding rules
remove_fillers
source $::env(RFI_FLOW_DIR)/common/rules.tcl

# Give the incremental global route the layers' whole capacity: it counts the routed wires
# of every net, and with the flow's derates it stopped at once with GRT-0232
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set_global_routing_layer_adjustment $layer 0.0
}
global_route -start_incremental
foreach inst $held {
  $inst setDoNotTouch 1
}

# Buffer each SRAM input over its slew limit right at the pin, on the extracted nets
# before the repair changes them. The repair cannot split the long nets across the
# SRAM column, where no cell can be placed, and the SRAM's limit is a quarter of the
# cells' (s1e: A_ADDR[8] of SRAM 1 at 1.357 ns against 0.595 ns after the repair).
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set pin_buffers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  incr pin_buffers
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_net_$pin_buffers
}
puts "Buffers at macro pins over the slew limit: $pin_buffers"

# Repair on the extracted parasitics. A level can bar its weakest buffers here
# (RFI_ECO_DONT_USE, the top's), because a buffer that this repair adds is timed by wire load.
if {[info exists ::env(RFI_ECO_DONT_USE)] && $::env(RFI_ECO_DONT_USE) ne ""} {
  set_dont_use $::env(RFI_ECO_DONT_USE)
}
repair_design_helper

# Resize alone first. A pin swap or a new buffer changes a net that the SPEF no longer
# describes, and the repair then times that net by wire load (EST-0027), without its wire:
# in s9 two pin swaps on the smp_ready path counted for 0.087 ns, the repair stopped at
# +0.103 ns, and sign-off measured +0.0045 ns on the result. A resized cell keeps its
# nets' extracted parasitics, so the whole sequence below gets only what sizing left.
if {[env_var_equals RFI_ECO_RESIZE_FIRST 1]} {
  repair_timing_helper -setup -sequence sizeup
}
repair_timing_helper

# The repair times the nets that it makes by wire load (EST-0027), since sign-off's
# extraction has none for them, and on s5's top it left 13 of its new buffers over the
# capacitance limit once routed (wire20297/X 426.4 fF, limit 300). A second design
# repair on placement estimates, which stand for every net from here on, buffers and
# sizes those nets (on s5's top: 16 capacitance and 11 slew violations, 26 buffers).
estimate_parasitics -placement
repair_design_helper

# Legalize with the padding rules, moving only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && \
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Legalize once more with every cell free. The routed database can hold cells that
# break the padding rule beside antenna diodes (t4: four), and only this pass moves them.
detailed_placement
check_placement -verbose

# Unroute every net whose pins changed or whose cells were replaced or moved
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $drawn_trunks [$net getName]]} {
    continue
  }
  set name [$net getName]
  set reroute [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  # The detailed router drops the pin's own segment from a port net with the
  # double-width rule that it finds routed (t4d, s5, and d1 on t4: clk_core's Metal5 run
  # from the west edge, with guides or without, and no marker there), so those nets are
  # routed again from their guides, as in the first detailed route.
  if {[llength [$net getBTerms]] > 0 && [$net getNonDefaultRule] ne "NULL"} {
    set reroute 1
  }
  foreach bterm [$net getBTerms] {
    if {[dict get $ports_before [$bterm getName]] ne [dict get $ports_after [$bterm getName]]} {
      set reroute 1
    }
  }
  foreach pin [$net getITerms] {
    set cell [[$pin getInst] getName]
    if {![dict exists $cells_before $cell] || \
        [dict get $cells_before $cell] ne [list [[[$pin getInst] getMaster] getName] [[$pin getInst] getLocation]]} {
      set reroute 1
    }
  }
  if {$reroute} {
    lappend changed $net
  }
}

# Boxes of a wire's segments on Metal1 and Metal2 and of its vias to them, without width
proc low_wire_boxes {wire} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op == 0 || $op == 1 || $op == 2 || $op == 3} {
      set layer [[$decoder getLayer] getName]
      set last [expr {$op == 1 ? [lrange [$decoder getPoint] 0 1] : ""}]
    } elseif {$op == 4 || $op == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer in {Metal1 Metal2}} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend boxes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last $point
    } elseif {$op == 6 || $op == 7} {
      set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      if {$last ne "" && ([[$via getBottomLayer] getName] in {Metal1 Metal2})} {
        lassign $last x y
        lappend boxes [list $x $y $x $y]
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  return $boxes
}

# A held trunk whose wire runs on Metal1 or Metal2 over a new, resized or moved cell, or
# has a via there, can block that cell's pins, and the router cannot move it: in s5 two
# new buffers' nets stayed shorted on Metal2 to held leaf nets (net20262 to
# clknet_leaf_53_clk_core_tap_3_net, net20278 to clknet_leaf_103_clk_core_tap_6_net).
# Such trunks are routed anew as well, from their guides.
set dbu [$block getDbUnitsPerMicron]
set halo $dbu
set bin [expr {20 * $dbu}]
set cell_bins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && \
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  for {set bx [expr {[lindex $cell 0] / $bin}]} {$bx <= [lindex $cell 2] / $bin} {incr bx} {
    for {set by [expr {[lindex $cell 1] / $bin}]} {$by <= [lindex $cell 3] / $bin} {incr by} {
      dict lappend cell_bins $bx,$by $cell
    }
  }
}
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
set trunks_over_cells 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL" || \
      [dict exists $changed_names [$net getName]] || [dict exists $drawn_trunks [$net getName]]} {
    continue
  }
  set over 0
  foreach box [low_wire_boxes [$net getWire]] {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin && !$over} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin && !$over} {incr by} {
        if {![dict exists $cell_bins $bx,$by]} {
          continue
        }
        foreach cell [dict get $cell_bins $bx,$by] {
          lassign $cell cx0 cy0 cx1 cy1
          if {$x0 <= $cx1 && $x1 >= $cx0 && $y0 <= $cy1 && $y1 >= $cy0} {
            set over 1
            break
          }
        }
      }
    }
    if {$over} {
      break
    }
  }
  if {$over} {
    lappend changed $net
    incr trunks_over_cells
  }
}
puts "Held trunks over new, resized or moved cells, routed anew: $trunks_over_cells"

foreach net $changed {
  odb::dbWire_destroy [$net getWire]
}
puts "Nets rerouted after the repair: [llength $changed]"
global_route -end_incremental -allow_congestion

# Keep the routed clock trunks (the nets with the double-width rule) as they are. The
# incremental global route leaves guides on every net, and the detailed router
# reroutes the design from them: in t2e, 25 trunk nets came out partly routed. Without
# guides a net keeps its wires. Leaf clock nets and signal nets keep their guides, so
# that the router can move them around the new cells (t4d: with the leaf nets held
# too, a leaf net stayed shorted to a rerouted signal net). The trunk's port nets were
# unrouted above.
set changed_names [dict create]
foreach net $changed {
  dict set changed_names [$net getName] 1
}
# The geometry of a wire: its paths' layers and points and its vias, without flags
proc wire_geometry {wire} {
  set geometry {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 12} {
      break
    }
    if {$op <= 8} {
      set point ""
      catch {set point [$decoder getPoint]}
      lappend geometry [list $op [[$decoder getLayer] getName] $point]
    }
  }
  return $geometry
}

# Clear the guides of the held trunks, and note their wires
proc hold_trunks {block changed_names} {
  set held_wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_names [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL" && [llength [$net getBTerms]] == 0} {
      $net clearGuides
      dict set held_wires [$net getName] [wire_geometry [$net getWire]]
    }
  }
  return $held_wires
}
foreach name [dict keys $drawn_trunks] {
  dict set changed_names $name 1
}
set held_wires [hold_trunks $block $changed_names]
puts "Clock trunks kept with their wires: [dict size $held_wires]"

# The drawn trunks are special nets while the router and the antenna repair work
trunks_to_special

# Route the changes, with the flow's antenna repair. A repair that changed nothing
# leaves the routing as it is.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "Nets to route: $unrouted"
# The router also marks the held trunks' own shapes, which it cannot change and which
# the sign-off routing check passed before the ECO, and iterates on them for long
# (s1e: 82 markers at the fourth iteration, 80 at the eighth, each later iteration
# 3 to 10 minutes), so it stops after five iterations unless RFI_ECO_ROUTE_ITERATIONS
# says otherwise. The flow's DETAILED_ROUTE_END_ITERATION always has a value (64).
set iterations 5
if {[env_var_exists_and_non_empty RFI_ECO_ROUTE_ITERATIONS]} {
  set iterations $::env(RFI_ECO_ROUTE_ITERATIONS)
}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 -droute_end_iter $iterations]

# Held trunks whose wire is gone or differs from the one noted
proc changed_trunks {block held_wires} {
  set changed {}
  dict for {name geometry} $held_wires {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_geometry [$net getWire]] ne $geometry} {
      lappend changed $name
    }
  }
  return $changed
}

# The antenna repair removes the wires of some held trunks beside its diodes: in s7's
# partition those of delaynet_1_clk_core and delaynet_4_clk_core (x2c: gone right after
# repair_antennas). The incremental global route gives such a trunk no guide (x2f, x2h:
# none, whether its pin is connected again, its type is signal or its rule removed), so
# the detailed router left both open. Their wires are kept as wire graphs across the
# repair and put back.
proc route_with_antennas {route_args} {
  upvar held_wires held_wires
  set block [ord::get_db_block]
  detailed_route {*}$route_args
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    set graphs [dict create]
    foreach name [dict keys $held_wires] {
      set graph [odb::dbWireGraph]
      $graph decode [[$block findNet $name] getWire]
      dict set graphs $name $graph
    }
    repair_antennas
    set restored [changed_trunks $block $held_wires]
    foreach name $restored {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      [dict get $graphs $name] encode [odb::dbWire_create $net]
      $net clearGuides
      dict set held_wires $name [wire_geometry [$net getWire]]
    }
    puts "Held trunks whose wire the antenna repair removed or changed, put back: [llength $restored] $restored"
    detailed_route {*}$route_args
  }
  check_antennas
}
if {$unrouted > 0} {
  route_with_antennas $route_args
}

trunks_to_signal
foreach name [dict keys $drawn_trunks] {
  unset_dont_touch [get_nets -quiet $name]
}

# The log names every held trunk whose wire the router changed, for sign-off's routing
# and LVS checks to judge
set touched [changed_trunks $block $held_wires]
puts "Held trunks whose wire the router changed: [llength $touched] $touched"

# Every routed port must reach its pin, or the extraction of the final report stops
set open_ports [unconnected_ports $block]
if {[llength $open_ports] > 0} {
  utl::error FLW 901 "Ports whose wire does not reach their pin after the ECO: $open_ports"
}
puts "Routed ports reaching their pins: [llength [$block getBTerms]] checked, none open"

# Fill, connect and save as the fill stage of this variant
filler_placement $::env(FILL_CELLS)
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
