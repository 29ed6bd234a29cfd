include = ["signoff/hsr_lane.limits.toml", "signoff/hsr_lane.power.toml"]
design = "designs/hsr_lane.json"

[files]
synth = "build/hsr_lane/1_synth.v"
odb = "build/hsr_lane/12_final.odb"
gds = "build/hsr_lane/hsr_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/hsr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsr_lane.sdc"]

# spine budgets, derived in the lane's constraints
[[timing.port]]
name = "*"
input_ns = [0.3, 6.0]
output_ns = [-0.3, 6.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the ports stand in the RTL with outputs tied low"

# the lane has no synchronizer to bypass, so test mode reaches none of its cells
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port keeps the lane's test interface whole; only the spine's reset synchronizers use test mode"

# the spine's srams, simulated around the lane where it stands
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
