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
files = ["tb/xcvr_tb_pkg.sv", "tb/xcvr_match_tb.sv"]
plusargs = ["+spacing=96", "+spacing=97", "+spacing=268"]

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_access.acknowledge", "u_sequencer.core_ready"]
reason = "request, acknowledge and core-ready levels of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write"]
to = ["u_access.access_address", "u_access.access_data", "u_access.access_write"]
reason = "held stable behind the request; taken only once the request level has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_access.acknowledge_data"]
to = ["u_apb.apb_rdata"]
reason = "read data held behind the acknowledge; taken only once the acknowledge level has crossed"

# resets, asserted asynchronously and released through their own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "core reset, released in the clk domain"

[[crossing]]
scheme = "reset"
from = ["preset_n"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "APB reset, released in the pclk domain"

# APB address bits 1:0 select bytes, and every access is a whole word
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "word accesses only; the byte address bits are ignored"

# scan flops, chains and their ports come with the flow's scan insertion
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching run after synthesis, in the floorplan and placement stages"

# the error-loop assertion against decision-feedback banks one cycle late
[[fault]]
patch = "tests/cases/late_feedback_bank.patch"
fails = "bench"

# the earliest apb_ready after preset_n against a request raised too early
[[fault]]
patch = "tests/cases/apb_raise.patch"
fails = "bench:run/test=resets,handshake,nco_reset"
