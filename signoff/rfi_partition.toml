# Gastropod-RFI partition
include = "signoff/rfi_partition.limits.toml"
design = "designs/rfi_partition.json"

# Flow variant of the layout
[vars]
variant = "base"

[files]
synth = "build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/$variant/1_2_yosys.v"
odb = "build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/$variant/6_final.odb"
gds = "build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/$variant/6_final.gds"

# Second power round (release 1.6) on the workload, mode and corner of release 1.5's
# sign-off (18.73 mW, hold +0.097 ns at fast, setup +0.301 ns at slow, run s15)
[[goal]]
figure = "power_mw"
max = 17.0

[[goal]]
figure = "hold_slack_ns"
min = 0.030

[[goal]]
figure = "setup_slack_ns"
min = 0.200

# The views that the top is laid out on, committed from build p16c, against this build's
[[rebuilt]]
committed = "views/rfi_partition_1.6/*.lef"
built = "build/flow/rfi_partition/views/$variant/*.lef"

[[rebuilt]]
committed = "views/rfi_partition_1.6/*.lib"
built = "build/flow/rfi_partition/views/$variant/*.lib"

[[mode]]
name = "func"
sdc = ["constraints/rfi_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfi_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top's reciprocal SRAM, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets, derived from the top's. A sample link bit crosses the top's
# input buffer and about 50 um of wire from the die's south edge (0.4 ns on top of
# the top's 3.4 ns), a cleaned beam crosses the north strip (0.6 ns on top of 4.2 ns).
# Ports facing the top's logic leave it a little over half the period for the
# buffered run along the strip. Test controls cross the strip from the west edge.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["mem_req_valid", "mem_req_write", "mem_req_sram*", "mem_req_addr*", "mem_req_wdata*", "intg_report_ready", "intg_release_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["smp_ready"]
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["bout_*"]
modes = ["func"]
output_ns = [0.0, 4.8]

# Shift budgets: the top's 40% and 50% plus 1 ns of its own buffers and wires
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 42.0]
output_pct = [0.0, 52.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched by location after global placement"

# Reset, asserted asynchronously and released through the two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "released through u_reset_sync, whose second stage resets every control flop"

# In shift test_mode holds the synchronized reset released, so the raw reset
# reaches only the synchronizer's own flops
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode holds the synchronizer's output released during scan shift"
