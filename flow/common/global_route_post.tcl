# After global routing

# Repair again on the routes that antenna repair left: its jumpers and diodes cost
# one net into the shared pin channel 0.3 ns of setup after the flow's own repair
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Protect with diodes what the repair moved, without jumpers that reroute it again
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas
estimate_parasitics -global_routing
