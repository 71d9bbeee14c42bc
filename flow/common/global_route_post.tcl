# After global routing

# Repair again on the routes that antenna repair left: its jumpers and diodes cost
# one net into the shared pin channel 0.3 ns of setup after the flow's own repair
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold the drawn clock trunks as special nets through the antenna repair. As signal wire
# they would make the repair take the design for detail-routed: it then left its global
# routes as wire on 18,000 nets, which the detailed router could not reach (DRT-1231).
# As global routes they would get diodes that the drawn wire does not reach.
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
trunks_to_special

# Protect with diodes what the repair moved, without jumpers that reroute it again.
# This is the stage's only antenna repair (SKIP_ANTENNA_REPAIR): the flow's own
# stopped on its placement check once the padding was set.
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas
if {[catch {check_placement -verbose} message]} {
  puts "Placement check after antenna repair: $message"
}

# Put the drawn trunks back as signal wire
trunks_to_signal

# Restore the clock rule where the global router dropped it. The tree is traced through
# the drawn trunks' pins, so this follows their return to signal nets.
source $::env(RFI_FLOW_DIR)/common/clock_rule.tcl
estimate_parasitics -global_routing
