# Flat reading of both levels at one corner

set corner $::env(RFI_CORNER)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3}
set failures {}

proc fail {message} {
  if {[info exists ::capturing] && $::capturing} {
    puts -nonewline [sta::redirect_string_end]
  }
  puts "FAIL: $message"
  exit 1
}

# Run a command, echo what it printed and fail on any warning in it
proc checked {label command} {
  sta::redirect_string_begin
  set ::capturing 1
  set status [catch {uplevel 1 $command} result]
  set ::capturing 0
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail "$label: $result"
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings} {
    fail "$label gave $warnings warnings"
  }
  return $text
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  return [expr {[llength $found] ? $found : [get_ports $name]}]
}

proc require_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# Load the corner's cells and SRAMs, one corner a session
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    fail "unknown corner $corner (slow or fast)"
  }
}
puts "Corner $corner, constraints $::env(RFI_SDC)"
foreach lib $libs {
  read_liberty [require_file $lib]
}

# Link the top with the partition's own netlist in place of its timing view
puts "Reading $::env(RFI_TOP_NETLIST) and $::env(RFI_PARTITION_NETLIST)"
checked "netlists" {
  read_verilog [require_file $::env(RFI_PARTITION_NETLIST)]
  read_verilog [require_file $::env(RFI_TOP_NETLIST)]
  link_design gastropod_rfi
}
foreach instance $partitions {
  set found [get_cells -quiet $instance]
  if {[llength $found] != 1 || [get_property $found ref_name] ne "rfi_partition"} {
    fail "$instance is not an instance of the partition's netlist"
  }
}
puts "Linked [llength [get_cells -hierarchical *]] instances"

# Annotate the top's parasitics and each partition's own
checked "parasitics" {
  read_spef [require_file $::env(RFI_TOP_SPEF)]
  foreach instance $partitions {
    read_spef -path $instance [require_file $::env(RFI_PARTITION_SPEF)]
  }
}

# Constrain the mode with the scan controls held and the clocks propagated
unset -nocomplain ::env(RFI_FLOW)
set ::clock_tree_built 1
checked "constraints" {
  read_sdc [require_file $::env(RFI_SDC)]
}
set_propagated_clock [all_clocks]

# Refuse a session in which a driven net lacks parasitics. Unread input ports have
# no wire and carry none.
set annotation [checked "annotation" {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> count names partial]} {
  fail "cannot read the parasitic annotation report"
}
set missing 0
foreach name [split [string trim $names] "\n"] {
  set pin [get_pins -quiet [string trim $name]]
  if {![llength $pin]} {
    set pin [get_ports -quiet [string trim $name]]
  }
  if {![llength $pin]} {
    fail "annotation report names $name, which is no pin"
  }
  if {[llength [get_fanout -from $pin -flat -pin_levels 1]] > 1} {
    incr missing
  }
}
if {$missing + $partial > 0} {
  lappend failures "$missing driven nets without parasitics, $partial partly annotated"
}
puts "Unannotated drivers: $count, of which $missing drive a load"
