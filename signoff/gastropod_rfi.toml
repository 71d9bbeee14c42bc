# Gastropod-RFI top level
include = "signoff/gastropod_rfi.limits.toml"
design = "design.json"

[files]
synth = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/base/1_2_yosys.v"
odb = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/base/6_final.odb"
gds = "build/flow/gastropod_rfi/results/ihp-sg13g2/gastropod_rfi/base/6_final.gds"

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
