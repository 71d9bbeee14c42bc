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
proc checked {label command {echo 1}} {
  sta::redirect_string_begin
  set ::capturing 1
  set status [catch {uplevel 1 $command} result]
  set ::capturing 0
  set text [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $text
  }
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

# Load the corner's cells and SRAMs, one corner a session. The cells are the flow
# platform's copy (revision 0.1.3), which the flow and sign-off time with, because
# the kit's own (0.1.4) is slower by about 2% a stage.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set libs [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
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

# Refuse a SPEF of another level or of the wrong RC corner. The kit's extraction
# rules are nominal only, so the corner SPEFs are nominal ones whose capacitance
# unit is scaled (1.12 pF at maximum RC, 0.88 pF at minimum RC).
proc spef_corner {path design} {
  set channel [open [require_file $path]]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN "([^"]+)"} $header -> name] || $name ne $design} {
    fail "$path is not a SPEF of $design"
  }
  if {![regexp {\*C_UNIT ([0-9.]+) (PF|FF)} $header -> value unit]} {
    fail "cannot read the capacitance unit of $path"
  }
  set scale [expr {$unit eq "PF" ? $value : $value / 1000.0}]
  set wanted [expr {$::corner eq "slow" ? "maximum" : "minimum"}]
  if {($::corner eq "slow" && $scale <= 1.0) || ($::corner eq "fast" && $scale >= 1.0)} {
    fail "$path has C_UNIT $value $unit, not the $wanted RC that the $::corner corner needs"
  }
  puts "SPEF $path: $design, C_UNIT $value $unit ($wanted RC)"
}

# Annotate the top's parasitics and each partition's own
spef_corner $::env(RFI_TOP_SPEF) gastropod_rfi
spef_corner $::env(RFI_PARTITION_SPEF) rfi_partition
checked "parasitics" {
  read_spef $::env(RFI_TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(RFI_PARTITION_SPEF)
  }
}

# Constrain the mode with the scan controls held and the clocks propagated
unset -nocomplain ::env(RFI_FLOW)
set ::clock_tree_built 1
checked "constraints" {
  read_sdc [require_file $::env(RFI_SDC)]
}
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "Port budgets of $clock count from $pin"
  }
}

# Refuse unclocked registers, registers on two clocks and combinational loops. Unconstrained
# endpoints are left out, because the reset synchronizers' first stages have setup bounds only.
checked "clocking" {check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks}

# Refuse a session in which a driven net lacks parasitics. Unread input ports have
# no wire and carry none.
set annotation [checked "annotation" {report_parasitic_annotation -report_unannotated} 0]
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
    if {[incr missing] <= 10} {
      puts "  no parasitics: [string trim $name]"
    }
  }
}
if {$missing + $partial > 0} {
  lappend failures "$missing driven nets without parasitics, $partial partly annotated"
}
puts "Unannotated drivers: $count, of which $missing drive a load"
