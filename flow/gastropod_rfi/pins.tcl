# Top-level pins

source $::env(RFI_FLOW_DIR)/gastropod_rfi/geometry.tcl
source $::env(RFI_FLOW_DIR)/common/pins.tcl

# Put a port straight across the die edge from the partition pin that it feeds
proc place_over_partition_pin {port offset mterm_name edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mterm [[[ord::get_db] findMaster rfi_partition] findMTerm $mterm_name]
  if {$mterm eq "NULL"} {
    error "rfi_partition has no pin $mterm_name for $port"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {$offset + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set die [$block getDieArea]
  set length 0.8
  if {$edge eq "south"} {
    set y [expr {[$die yMin] / double($dbu) + $length / 2}]
  } else {
    set y [expr {[$die yMax] / double($dbu) - $length / 2}]
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list 0.2 $length]
}

# Sample links under their partition, cleaned beams above it
for {set index 0} {$index < 4} {incr index} {
  foreach port [port_names "smp${index}_*"] {
    place_over_partition_pin $port $partition_x($index) [regsub "^smp${index}_" $port smp_] south
  }
  foreach port [port_names "bout${index}_*"] {
    place_over_partition_pin $port $partition_x($index) [regsub "^bout${index}_" $port bout_] north
  }
}

# Visibilities on the east edge of the strip
place_edge_pins east [port_names {vin_* vout_*}] $strip_y0 $core_y1 {Metal3}

# Clocks, resets, test and AXI4-Lite on the west edge of the strip. The clocks come
# first and on Metal5, so that their trunks need no wire below Metal4.
source $::env(RFI_FLOW_DIR)/gastropod_rfi/clock_pins.tcl
place_edge_pins west [port_names {rst_core_n rst_ctrl_n scan_en test_mode scan_in* scan_out* axi_*}] \
  [expr {$strip_y0 + 8.4}] $core_y1 {Metal3}
