# gastropod_rfi functional mode

# Core and control clocks, one source with aligned rising edges, so every
# crossing between them is timed
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_ctrl -period 16.948 [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Flow only: more hold margin from the control clock into the core clock. Their trees
# differ (the control tap is padded with delay cells), and in t4 the routed trees
# moved this crossing's hold by 0.13 ns at the fast corner from the global-route
# repair to sign-off. Sign-off reads the 0.05 ns above.
if {[info exists ::env(RFI_FLOW)]} {
  set_clock_uncertainty -hold 0.15 -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift and test bypass off. The place-and-route flow sets RFI_FLOW and leaves
# both free, so that it times and repairs the scan paths as well.
if {![info exists ::env(RFI_FLOW)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# AXI4-Lite slave
set_input_delay {*}$ctrl -max 8.0 [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_input_delay {*}$ctrl -min 0.0 [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set_output_delay {*}$ctrl -max 8.0 [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_output_delay {*}$ctrl -min 0.0 [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]

# Sample links and cleaned beams
set_input_delay {*}$core -max 3.4 [get_ports {smp*_valid smp*_ant* smp*_ref* smp*_beam* smp*_chan* smp*_first smp*_intg*}]
set_input_delay {*}$core -min 0.0 [get_ports {smp*_valid smp*_ant* smp*_ref* smp*_beam* smp*_chan* smp*_first smp*_intg*}]
set_output_delay {*}$core -max 4.2 [get_ports {smp*_ready bout*}]
set_output_delay {*}$core -min 0.0 [get_ports {smp*_ready bout*}]

# Visibilities
set_input_delay {*}$core -max 3.8 [get_ports {vin_valid vin_data* vin_chan* vin_ant_a* vin_ant_b* vin_intg* vin_last vout_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {vin_valid vin_data* vin_chan* vin_ant_a* vin_ant_b* vin_intg* vin_last vout_ready}]
set_output_delay {*}$core -max 4.2 [get_ports {vin_ready vout_valid vout_data* vout_chan* vout_ant_a* vout_ant_b* vout_intg* vout_last}]
set_output_delay {*}$core -min 0.0 [get_ports {vin_ready vout_valid vout_data* vout_chan* vout_ant_a* vout_ant_b* vout_intg* vout_last}]

# Test controls and scan; chain 24 is on the control clock
set_input_delay {*}$core -max 3.4 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# Flow only: no setup from the test controls. Both are constant in every sign-off mode,
# and the repair spent its rounds on the 4 mm run of scan_en to the partitions (t4e:
# -0.257 ns at u_partition1/scan_en). Their hold stays timed for the shift paths.
if {[info exists ::env(RFI_FLOW)]} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 3.4 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ctrl -max 3.4 [get_ports {scan_in[24]}]
set_input_delay {*}$ctrl -min 0.0 [get_ports {scan_in[24]}]
set_output_delay {*}$ctrl -max 4.2 [get_ports {scan_out[24]}]
set_output_delay {*}$ctrl -min 0.0 [get_ports {scan_out[24]}]

# Resets, asserted asynchronously and released through synchronizers in both
# clocks. Each keeps a bound of one core period to its synchronizers and no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
