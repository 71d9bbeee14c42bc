# Gastropod-RFI top level after the raw visibility ECO
include = "signoff/gastropod_rfi.limits.toml"
design = "build/eco/src/design.json"

# Every tool at the top works on the whole die with four partitions
patience = 3

# The released layout's variant, the partition views under it, and the ECO's own variant
[vars]
variant = "base"
partition = "base"
eco = "base_eco"

[files]
synth = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$eco/1_2_yosys.v"
odb = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$eco/6_final.odb"
gds = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$eco/6_final.gds"

# The released layout, kept but for the ECO's own cells
[frozen]
start = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$variant/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Clock tree: the two added registers (CONTROL.raw and the dump's latched mode), each on an existing clk_core leaf
  "u_registers.raw$_DFFE_PN0P_", "u_vis_corrector.dump_raw$_DFFE_PN0P_",
  # Placement: the released gates that drove only the old D inputs of rsp_rdata[1], s1_correct, dump_passed and
  # dumps_corrected_inc, removed by the sweep on release 1.6's layout (run p17b, the ECO's eco_removed.csv):
  # synthesis gates and the two placement buffers place15953 and place15954 on those nets
  "_53383_", "_53384_", "_53385_", "_65627_", "_65628_", "_65629_", "_65630_", "_65631_", "_65632_",
  "_65633_", "_65634_", "_65635_", "_65636_", "place15953", "place15954",
]
reason = "the raw visibility ECO adds two registers and the changed registers' cones in free sites, and removes only the gates that then drive nothing"

# The ECO's own figures on release 1.6's layout, as the first run of its flow there gave them
# (run p17b on the dev top p16d): the cones' 160 gates and 2 registers, 95 tap buffers (one
# for each released signal that the cones read) and the repair's buffers; the 15 gates of the
# sweep; the new nets, the nets whose pins changed and those routed again beside new cells
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
min = 278
max = 278

[[goal]]
figure = "cells_removed"
min = 15
max = 15

[[goal]]
figure = "nets_rerouted"
min = 542
max = 542

# Second power round (release 1.6) on the workload, mode and corner of release 1.5's
# sign-off (122.65 mW, of it 47.73 mW the top's own, setup +0.115 ns, hold +0.065 ns, run s15)
[[goal]]
figure = "power_mw"
max = 111.0

# The top's own cells: macro_power_mw is the four partitions at their own run's figure and
# the top's SRAM (0.002 mW in s15), so this leaves out the SRAM, which make power-breakdown counts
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

# The corrector's part of the patch reverted: the patched synthesis then differs from the layout
[[fault]]
patch = "tests/faults/eco_corrector_reverted.patch"
build = "make eco-synth VARIANT=$variant ECO_VARIANT=$eco"
fails = "equiv"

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
