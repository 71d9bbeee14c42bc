# Gastropod-RFI top level
include = "signoff/gastropod_rfi.limits.toml"
design = "design.json"

# Flow variants of the top and of the partition views it is built on
[vars]
variant = "base"
partition = "base"

[files]
synth = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$variant/1_2_yosys.v"
odb = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$variant/6_final.odb"
gds = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/$variant/6_final.gds"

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
