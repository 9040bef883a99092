include = ["signoff/mahseer_are.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

[platform]
lef = ["build/tech/asap7/lef/asap7_tech_1x_201209.lef", "build/tech/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/tech/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/tech/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/tech/asap7/lef/fakeram7_64x256.lef", "build/tech/asap7/lef/fakeram7_64x28.lef"]

# CORNERS
# The reduced extraction rules (no M8, M9 or their vias) come from make tech.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/tech/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/tech/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/tech/asap7/rcx_patterns.rules"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/fakeram7_64x28.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL ties scan_out low until then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where chain 7 passes from cfg_clk to clk cells"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and pass through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_level*", "u_register_port.access_ack*"]
reason = "the request level and the acknowledge level of the register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write*", "u_register_port.request_addr*", "u_register_port.request_wdata*", "u_register_port.read_data*"]
reason = "request fields held from cfg_req until the acknowledge, and read data held until the next access, each used only after the synchronized request or acknowledge"
