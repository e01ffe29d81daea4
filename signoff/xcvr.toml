include = "signoff/xcvr.limits.toml"
design = "design.json"

[files]
synth = "build/xcvr/synth.v"
odb = "build/xcvr/final.odb"
gds = "build/xcvr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/xcvr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/xcvr_shift.sdc"]
