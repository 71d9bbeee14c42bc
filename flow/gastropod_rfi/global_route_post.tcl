# After global routing of the top

# Repair antennas here with diodes only, with the drawn clock trunks held as special
# nets (see the partition's hook). The flow's own repair ends on a placement
# check that a diode beside a padded cell fails (t3), and the detailed-route hook
# legalizes the diodes with the padding.
source $::env(RFI_FLOW_DIR)/common/trunk_hold.tcl
trunks_to_special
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
