# rfi_partition scan shift mode

# Shift clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]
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

# Budgets against the mean register clock arrival, 42% in and 52% out of the
# period (the top's 40% and 50% plus its port buffers and wires)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core rst_core_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 21.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 26.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset, asserted asynchronously and released through the synchronizer. It keeps
# a bound of one functional period to the synchronizer's reset pins and no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
