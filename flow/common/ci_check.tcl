# Constraint, macro and supply checks of a placed level

# Load the level at both corners with its functional constraints
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RFI_CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set failures 0

# Unconstrained endpoints, unclocked registers, loops and clock faults
sta::redirect_string_begin
set clean [check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks]
set findings [split [string trim [sta::redirect_string_end]] "\n"]
foreach line [lrange $findings 0 29] {
  puts "  $line"
}
puts "check_setup: [expr {$clean ? {clean} : "[llength $findings] lines of findings"}]"
if {!$clean} {
  incr failures
}

# Inputs without a delay, except the asynchronous resets that set_max_delay bounds
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set missing {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && $name ni $::env(RFI_ASYNC_INPUTS)} {
    lappend missing $name
  }
}
puts "Inputs without a delay: [llength $missing] [lrange $missing 0 9]"
if {[llength $missing]} {
  incr failures
}

# Macros fixed inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  puts "Macro [$inst getName] [$inst getOrient] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]: [expr {[llength $problems] ? [join $problems {, }] : {legal}}]"
  if {[llength $problems]} {
    incr failures
  }
}

# Every supply pin on its net and every net joined to the grid
set loose 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr loose
    }
  }
}
puts "Supply pins on no net: $loose"
if {$loose} {
  incr failures
}
foreach net {VDD VSS} {
  # Cells are legalized only after global placement: judge the grid and macros there
  set stage [expr {[string match *3_3_place_gp* $::env(RFI_CHECK_ODB)] ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net $net {*}$stage} message]} {
    puts "Supply $net: $message"
    incr failures
  } else {
    puts "Supply $net: connected"
  }
}

puts "CI checks: $failures failing"
exit [expr {$failures ? 1 : 0}]
