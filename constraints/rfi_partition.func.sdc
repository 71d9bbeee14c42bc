# rfi_partition functional mode

# Core clock
create_clock -name clk_core -period 8.474 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# Port electrical environment. The block's timing views are written without the
# driving cell (RFI_VIEWS), which would otherwise count into every arc of the view.
if {![info exists ::env(RFI_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Sample link, from the die's south edge through one port buffer
set_input_delay {*}$outside -max 3.8 [get_ports {smp_valid smp_ant* smp_ref* smp_beam* smp_chan* smp_first smp_intg*}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_ant* smp_ref* smp_beam* smp_chan* smp_first smp_intg*}]
set_output_delay {*}$outside -max 4.6 [get_ports smp_ready]
set_output_delay {*}$outside -min 0.0 [get_ports smp_ready]

# Cleaned beams, across the top strip to the die's north edge
set_output_delay {*}$outside -max 4.8 [get_ports bout_*]
set_output_delay {*}$outside -min 0.0 [get_ports bout_*]

# Memory port, reports, configuration and status, half the period each side
set_input_delay {*}$outside -max 4.5 [get_ports {mem_req_valid mem_req_write mem_req_sram* mem_req_addr* mem_req_wdata* intg_report_ready intg_release_* cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {mem_req_valid mem_req_write mem_req_sram* mem_req_addr* mem_req_wdata* intg_report_ready intg_release_* cfg_*}]
set_output_delay {*}$outside -max 4.5 [get_ports {mem_req_ready mem_rsp_* intg_report_valid intg_report_chan* intg_report_num* intg_report_bank stat_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {mem_req_ready mem_rsp_* intg_report_valid intg_report_chan* intg_report_num* intg_report_bank stat_*}]

# Test controls and scan, from the die's west edge
set_input_delay {*}$outside -max 4.4 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset, asserted asynchronously and released through the synchronizer. It keeps
# a bound of one period to the synchronizer's reset pins and no hold check.
set_max_delay 8.474 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
