# Hand-off views read as the integrator reads them

set level $::env(RFI_HANDOFF_LEVEL)
set dir $::env(RFI_HANDOFF_DIR)
set problems 0
set shown 0

proc problem {text} {
  incr ::problems
  incr ::shown
  if {$::shown <= 25} {
    puts "  mismatch: $text"
  } elseif {$::shown == 26} {
    puts "  (further mismatches of this step not shown)"
  }
}

proc step {text} {
  set ::shown 0
  puts $text
}

proc finish {} {
  if {$::problems} {
    puts "FAIL: $::level hand-off views, [expr {$::problems == 1 ? "1 mismatch" : "$::problems mismatches"}]"
    exit 1
  }
  puts "PASS: $::level hand-off views agree"
  exit 0
}

# Find every view
step "$level: views in $dir"
foreach name [list $level.lef $level.gds $level.v ${level}_pg.v ${level}_slow.lib ${level}_typ.lib ${level}_fast.lib \
  ${level}_slow_1p08V_125C.spef ${level}_fast_1p32V_m40C.spef $level.func.sdc $level.shift.sdc ${level}_srams.csv] {
  if {![file exists $dir/$name] || [file size $dir/$name] == 0} {
    problem "$name is missing or empty"
  }
}
if {$problems} {
  finish
}

# Read the netlist on the kit's views
step "$level: netlist"
foreach lef $::env(RFI_HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(RFI_HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $dir/$level.v
link_design $level
set netlist {}
set iterator [[[sta::top_instance] cell] port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set bits {}
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [get_name [$members next]]
    }
    $members finish
  } else {
    lappend bits [get_name $port]
  }
  foreach bit $bits {
    dict set netlist $bit [list [get_property [get_ports $bit] direction] [llength $bits]]
  }
}
$iterator finish
puts "  [dict size $netlist] port bits"

# Read the supply netlist's ports
set file [open $dir/${level}_pg.v]
set supply_ports {}
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp "^module $level\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^\s*endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction range msb lsb names]} {
    set width [expr {$range eq "" ? 1 : abs($msb - $lsb) + 1}]
    foreach name [split [string map {" " ""} $names] ,] {
      dict set supply_ports $name [list $direction $width]
    }
  }
}
close $file
if {!$inside} {
  problem "${level}_pg.v has no module $level"
}
foreach supply {VDD VSS} {
  if {![dict exists $supply_ports $supply]} {
    problem "${level}_pg.v has no supply port $supply"
  }
}
set buses {}
dict for {bit entry} $netlist {
  regsub {\[\d+\]$} $bit {} base
  dict set buses $base $entry
}
dict for {name entry} $supply_ports {
  if {$name in {VDD VSS}} {
    continue
  }
  if {![dict exists $buses $name]} {
    problem "${level}_pg.v port $name is not in $level.v"
  } elseif {$entry ne [dict get $buses $name]} {
    problem "${level}_pg.v port $name is $entry, $level.v has [dict get $buses $name]"
  }
}
dict for {name entry} $buses {
  if {![dict exists $supply_ports $name]} {
    problem "$level.v port $name is not in ${level}_pg.v"
  }
}
puts "  supply netlist: [dict size $supply_ports] ports"

# Read the abstract's pins
step "$level: abstract"
read_lef $dir/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  problem "$level.lef has no macro $level"
  finish
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set edges {}
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach {edge touches} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] {
        if {$touches && $edge ni $edges} {
          lappend edges $edge
        }
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] $layers]
    continue
  }
  if {[llength $boxes] != 1 || [llength $edges] != 1} {
    problem "pin $name has [llength $boxes] shapes on layers {$layers} at edges {$edges}, not one shape at one edge"
    continue
  }
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  set edge [lindex $edges 0]
  set position [expr {$edge in {north south} ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
  dict set pins $name [list [string tolower [$mterm getIoType]] $edge $layer [expr {$position / $dbu}] $boxes]
}
puts "  [dict size $pins] signal pins, supplies [dict keys $supplies]"
foreach {supply type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $supply]} {
    problem "$level.lef has no supply pin $supply"
  } elseif {[dict get $supplies $supply] ne [list $type TopMetal1]} {
    problem "supply pin $supply is [dict get $supplies $supply], not $type on TopMetal1 alone"
  }
}

# Compare the abstract's pins with the netlist's ports
dict for {bit entry} $netlist {
  if {![dict exists $pins $bit]} {
    problem "netlist port $bit has no pin in $level.lef"
  } elseif {[lindex $entry 0] ne [lindex [dict get $pins $bit] 0]} {
    problem "pin $bit is [lindex [dict get $pins $bit] 0] in $level.lef, [lindex $entry 0] in $level.v"
  }
}
dict for {bit entry} $pins {
  if {![dict exists $netlist $bit]} {
    problem "pin $bit of $level.lef is no port of $level.v"
  }
}

# Compare each Liberty view's pins with the netlist's ports
set liberty_clocks {}
foreach corner {slow typ fast} {
  step "$level: Liberty $corner"
  read_liberty $dir/${level}_$corner.lib
  set library [sta::find_liberty ${level}_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $level]}]
  if {$cell eq "NULL"} {
    problem "${level}_$corner.lib has no cell $level in a library ${level}_$corner"
    continue
  }
  set modelled {}
  set supply_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supply_pins [get_name $port]
      continue
    }
    set bits {}
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    } else {
      lappend bits $port
    }
    foreach bit $bits {
      dict set modelled [get_name $bit] [list [get_property $bit direction] [llength $bits]]
    }
  }
  $iterator finish
  dict for {bit entry} $netlist {
    if {![dict exists $modelled $bit]} {
      problem "netlist port $bit is not in ${level}_$corner.lib"
    } elseif {$entry ne [dict get $modelled $bit]} {
      problem "$bit is [dict get $modelled $bit] (direction, width) in ${level}_$corner.lib, $entry in $level.v"
    }
  }
  dict for {bit entry} $modelled {
    if {![dict exists $netlist $bit]} {
      problem "${level}_$corner.lib pin $bit is no port of $level.v"
    }
  }
  if {[lsort $supply_pins] ne [lsort [dict keys $supplies]]} {
    problem "${level}_$corner.lib has supply pins {$supply_pins}, $level.lef {[dict keys $supplies]}"
  }

  # Require the clock insertion on every clock pin
  set file [open $dir/${level}_$corner.lib]
  set pin ""
  set clock_pins {}
  while {[gets $file line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*clock\s*:\s*true} $line]} {
      dict set clock_pins $pin {}
    }
    foreach key {rfi_mean_clock_insertion min_clock_tree_path max_clock_tree_path} {
      if {[dict exists $clock_pins $pin] && [string match *$key* $line]} {
        dict lappend clock_pins $pin $key
      }
    }
    if {[dict exists $clock_pins $pin] && [regexp {rfi_mean_clock_insertion\s*:\s*([0-9.]+)} $line -> mean]} {
      puts "  $pin: mean clock insertion $mean ns"
    }
  }
  close $file
  dict for {pin keys} $clock_pins {
    if {[llength [lsort -unique $keys]] != 3} {
      problem "clock pin $pin of ${level}_$corner.lib carries only {$keys} of the clock insertion"
    }
  }
  dict set liberty_clocks $corner [lsort [dict keys $clock_pins]]
}

# Compare the written pin order with the abstract
# The table has one row per bit (width 1) after its comment lines. Order counts
# from 1 along each edge, west to east on the north and south edges, south to north
# on the east and west edges.
step "$level: pin order in $::env(RFI_HANDOFF_PIN_ORDER)"
set header "pin,direction,width,edge,layer,order,position_um"
if {![file exists $::env(RFI_HANDOFF_PIN_ORDER)]} {
  problem "no pin order table $::env(RFI_HANDOFF_PIN_ORDER)"
} else {
  set ranks {}
  foreach edge {north south east west} {
    set along {}
    dict for {bit entry} $pins {
      if {[lindex $entry 1] eq $edge} {
        lappend along [list $bit [lindex $entry 3]]
      }
    }
    set rank 0
    foreach item [lsort -real -index 1 $along] {
      dict set ranks [lindex $item 0] [incr rank]
    }
  }
  set file [open $::env(RFI_HANDOFF_PIN_ORDER)]
  set row 0
  set first "#"
  while {[string match #* $first] && [gets $file first] >= 0} {
    incr row
    set first [string trim $first]
  }
  if {$first ne $header} {
    problem "the table's header is '$first', not '$header'"
  }
  set listed {}
  set bus_rows {}
  while {[gets $file line] >= 0} {
    incr row
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 7} {
      problem "row $row of the table has [llength $fields] fields: $line"
      continue
    }
    lassign $fields bit direction width edge layer order position
    if {[dict exists $listed $bit]} {
      problem "pin $bit is listed twice"
    }
    dict set listed $bit $row
    if {$width ne "1"} {
      problem "pin $bit is listed with width $width, not as one bit"
    }
    regsub {\[\d+\]$} $bit {} base
    dict incr bus_rows $base
    if {![dict exists $pins $bit]} {
      problem "listed pin $bit is not in $level.lef"
      continue
    }
    lassign [dict get $pins $bit] pin_direction pin_edge pin_layer pin_position
    set expected [list $pin_direction $pin_edge $pin_layer [dict get $ranks $bit]]
    if {[list $direction $edge $layer $order] ne $expected} {
      problem "pin $bit is listed as {$direction $edge $layer $order}, the views give {$expected} (direction, edge, layer, order)"
    }
    if {![string is double -strict $position] || abs($position - $pin_position) > 0.005} {
      problem "pin $bit is listed at $position um, $level.lef has it at [format %.3f $pin_position] um"
    }
  }
  close $file
  dict for {bit entry} $pins {
    if {![dict exists $listed $bit]} {
      problem "pin $bit of $level.lef is not in the table"
    }
  }
  dict for {base entry} $buses {
    set rows [expr {[dict exists $bus_rows $base] ? [dict get $bus_rows $base] : 0}]
    if {$rows != [lindex $entry 1]} {
      problem "port $base is [lindex $entry 1] bits wide in $level.v, the table lists $rows"
    }
  }
  puts "  [dict size $listed] pins listed"
}

# Keep every reserved track clear of obstructions and pins
# One Metal4 and one Metal5 track in five is reserved for the chip's test and reset
# routing, counted from the level's origin. Only an SRAM's own Metal4 may cross one.
step "$level: reserved tracks"
set reserved [dict create Metal4 [list [expr {round(0.96 * $dbu)}] [expr {round(2.4 * $dbu)}]] \
  Metal5 [list [expr {round(0.84 * $dbu)}] [expr {round(2.1 * $dbu)}]]]
set half_width [expr {round(0.1 * $dbu)}]
set srams {}
set file [open $dir/${level}_srams.csv]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string match instance,* $line]} {
    continue
  }
  lassign [split $line ,] name cell x1 y1 x2 y2
  lappend srams [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
}
close $file

proc crossed_tracks {layer low high} {
  lassign [dict get $::reserved $layer] offset pitch
  set first [expr {int(ceil(double($low - $::half_width - $offset) / $pitch))}]
  set count 0
  for {set track $first} {$offset + $track * $pitch - $::half_width < $high} {incr track} {
    if {$offset + $track * $pitch + $::half_width > $low} {
      incr count
    }
  }
  return $count
}

set shapes {}
foreach box [$master getObstructions] {
  lappend shapes [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {bit entry} $pins {
  foreach box [lindex $entry 4] {
    lappend shapes [list "pin $bit" {*}$box]
  }
}
set counts {Metal4 0 Metal5 0}
set inside_sram 0
foreach shape $shapes {
  lassign $shape kind layer x1 y1 x2 y2
  if {![dict exists $reserved $layer]} {
    continue
  }
  dict incr counts $layer
  set crossed [expr {$layer eq "Metal4" ? [crossed_tracks Metal4 $x1 $x2] : [crossed_tracks Metal5 $y1 $y2]}]
  if {!$crossed} {
    continue
  }
  set in_sram 0
  foreach sram $srams {
    lassign $sram sx1 sy1 sx2 sy2
    if {$x1 >= $sx1 && $y1 >= $sy1 && $x2 <= $sx2 && $y2 <= $sy2} {
      set in_sram 1
    }
  }
  if {$kind eq "obstruction" && $layer eq "Metal4" && $in_sram} {
    incr inside_sram
    continue
  }
  problem [format "%s on %s (%.3f %.3f %.3f %.3f um) covers reserved tracks: %d" $kind $layer \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $crossed]
}
puts "  [dict get $counts Metal4] Metal4 and [dict get $counts Metal5] Metal5 shapes;\
  $inside_sram Metal4 obstructions inside [llength $srams] SRAMs cross a reserved track"

# Annotate the netlist with each extraction
# A driver without a load (an unused input, a clock tree's dummy load) has no wire to
# extract, so only unannotated drivers of nets with a load are mismatches.
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
  step "$level: SPEF $corner"
  read_spef -name $corner $dir/${level}_$corner.spef
  set report $::env(RFI_HANDOFF_WORK)/annotation_$corner.txt
  report_parasitic_annotation -name $corner -report_unannotated > $report
  set file [open $report]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} [lindex $lines end] -> partial]} {
    problem "no annotation counts in $report"
    continue
  }
  set loadless 0
  foreach line [lrange $lines 1 end-1] {
    set driver [string trim $line]
    set pin [get_pins -quiet $driver]
    if {[llength $pin]} {
      set net [$pin net]
    } elseif {[llength [get_ports -quiet $driver]]} {
      set net [get_nets -quiet $driver]
    } else {
      problem "${level}_$corner.spef: the annotation report names $driver, which $level.v does not have"
      continue
    }
    set loads {}
    if {$net ne "NULL" && [llength $net]} {
      set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
        [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {[llength $loads]} {
      problem "${level}_$corner.spef has no parasitics for net [get_full_name $net] (driver $driver, loads [llength $loads])"
    } else {
      incr loadless
    }
  }
  puts "  $unannotated unannotated drivers, $loadless of them without a load; $partial partially annotated"
  if {$partial} {
    problem "${level}_$corner.spef leaves $partial drivers partially annotated"
  }
}

# Read each mode's constraints on the netlist
# Every object query that finds nothing is a mismatch. Each mode is read into a mode
# of its own, since OpenSTA cannot replace an input delay that has a reference pin.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename ::$query ::handoff_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [linsert $args 0 ::handoff_QUERY]]
    set frame [info frame -1]
    set where [expr {[dict exists $frame line] ? "[file tail [dict get $frame file]] line [dict get $frame line]" : "?"}]
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        set patterns [concat $patterns $word]
      }
    }
    if {"-quiet" ni $args} {
      if {![llength $found]} {
        problem "QUERY $args matches nothing ($where)"
      } else {
        foreach pattern $patterns {
          if {![llength [::handoff_QUERY -quiet {*}$options $pattern]]} {
            problem "QUERY pattern $pattern matches nothing ($where)"
          }
        }
      }
    }
    return $found
  }]
}
rename ::create_clock ::handoff_create_clock
proc ::create_clock {args} {
  set clock [uplevel 1 [linsert $args 0 ::handoff_create_clock]]
  foreach source [lindex $args end] {
    lappend ::sdc_clocks($::sdc_mode) [get_full_name $source]
  }
  return $clock
}
foreach mode {func shift} {
  step "$level: $mode constraints"
  set ::sdc_mode $mode
  set ::sdc_clocks($mode) {}
  set_mode $mode
  if {[catch {source $dir/$level.$mode.sdc} message]} {
    problem "$level.$mode.sdc stops: $message"
  }
  set clocks [lsort -unique $::sdc_clocks($mode)]
  puts "  clocks on ports {$clocks}"
  dict for {corner pins} $liberty_clocks {
    if {$pins ne $clocks} {
      problem "${level}_$corner.lib has clock pins {$pins}, $level.$mode.sdc clocks {$clocks}"
    }
  }
}

finish
