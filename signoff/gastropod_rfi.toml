# Gastropod-RFI top level
include = "signoff/gastropod_rfi.limits.toml"
# The top is built from the patched copy of its frozen RTL (make eco-source)
design = "build/eco/src/design.json"

# Every tool at the top works on the whole die with four partitions
patience = 3

# Flow variants of the top and of the partition views it is built on
[vars]
variant = "base"
partition = "base"

[files]
synth = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$variant/1_2_yosys.v"
odb = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$variant/6_final.odb"
gds = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$variant/6_final.gds"

# Power and slack targets of the second power round (release 1.6), on the workload, mode
# and corner of release 1.5's sign-off (122.65 mW, of it 47.73 mW the top's own, run s15)
[[goal]]
figure = "power_mw"
max = 111.0

# The top's own cells: macro_power_mw is the four partitions at their own run's figure and
# the top's SRAM, so this leaves out the SRAM, which make power-breakdown counts
[[goal]]
figure = "top_power_mw"
value = "power_mw - macro_power_mw"
max = 43.0

[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.030

# The patched copy without the repair of the dump and abort faults
[[fault]]
patch = "tests/faults/dump_abort_unmended.patch"
build = "make eco-source"
fails = "bench"

# The patched copy without the output space reservation and the drop while a dump waits
[[fault]]
patch = "tests/faults/dump_hold_unmended.patch"
build = "make eco-source"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/gastropod_rfi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gastropod_rfi.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The hardened partition, read by its abstract and per-corner timing views
[[macro]]
name = "rfi_partition"
lef = "build/flow/rfi_partition/views/$partition/rfi_partition.lef"
gds = "build/flow/rfi_partition/results/ihp-sg13g2/rfi_partition/$partition/6_final.gds"
lib = { slow = "build/flow/rfi_partition/views/$partition/rfi_partition_slow.lib", typical = "build/flow/rfi_partition/views/$partition/rfi_partition_typ.lib", fast = "build/flow/rfi_partition/views/$partition/rfi_partition_fast.lib" }
report = "build/signoff/rfi_partition/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched by location after global placement"

# A partition releases its core reset through its own two-flop synchronizer,
# which the partition's own sign-off run judges
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_partition*.rst_core_n"]
reason = "the partition's input feeds only its own reset synchronizer, checked in the partition's run"

# Resets, asserted asynchronously and released through the two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
reason = "each reset reaches only the two-flop synchronizers of the top and of the bridge (Gastropod-RFI interface, Resets)"

# Bits that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "a response is OKAY (0) or SLVERR (2), so bit 0 is always 0 (Gastropod-RFI interface, AXI4-Lite slave)"

[[allow]]
what = "unread_input"
names = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register has a bit above 15, and bits not listed ignore writes (Gastropod-RFI interface, Registers)"
