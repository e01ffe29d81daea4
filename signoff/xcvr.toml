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

# scan ports in functional mode: static, held by the tester's pattern setup
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.45]
output_ns = [0.0, 1.45]

# scan ports while shifting at 25 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# functional ports keep their budgets against the shift clocks
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "fr_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# frame-by-frame bit-exact comparison with the reference model
[[extra_bench]]
top = "xcvr_match_tb"
files = ["tb/xcvr_match_tb.sv"]
plusargs = ["+spacing=96", "+spacing=97", "+spacing=268"]
