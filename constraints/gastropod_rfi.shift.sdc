# gastropod_rfi scan shift mode

# Both clocks shift at 20 MHz from the one source
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_ctrl -period 50.0 [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift with clock gates open and resets held released
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets against the mean register clock arrival, 40% in and 50% out of the period
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]
set ctrl_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready scan_in[24]}]
set ctrl_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid scan_out[24]}]
set skipped {clk_core clk_ctrl rst_core_n rst_ctrl_n}
foreach port [concat $ctrl_inputs $ctrl_outputs] {
  lappend skipped [get_name $port]
}
set core_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $skipped} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {[get_name $port] ni $skipped} {
    lappend core_outputs $port
  }
}
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 25.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_input_delay {*}$ctrl -max 20.0 $ctrl_inputs
set_input_delay {*}$ctrl -min 0.0 $ctrl_inputs
set_output_delay {*}$ctrl -max 25.0 $ctrl_outputs
set_output_delay {*}$ctrl -min 0.0 $ctrl_outputs

# Resets, asserted asynchronously and released through synchronizers in both
# clocks. Each keeps a bound of one functional core period and no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]
