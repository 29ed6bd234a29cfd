include = ["signoff/manatee_hsr.limits.toml", "signoff/manatee_hsr.power.toml"]
design = "design.json"

[files]
synth = "build/manatee_hsr/1_synth.v"
odb = "build/manatee_hsr/12_final.odb"
gds = "build/manatee_hsr/manatee_hsr.gds"

[[mode]]
name = "func"
sdc = ["constraints/manatee_hsr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manatee_hsr.sdc"]

# run-time copy of the kit's abstract with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "hsr_lane"
lef = "build/hsr_lane/hsr_lane.lef"
gds = "build/hsr_lane/hsr_lane.gds"
lib = { slow = "build/hsr_lane/hsr_lane_slow.lib", typical = "build/hsr_lane/hsr_lane_typical.lib", fast = "build/hsr_lane/hsr_lane_fast.lib" }

[[timing.macro_pin]]
name = ["u_sram_*.u_macro/addr0*", "u_sram_*.u_macro/addr1*", "u_sram_*.u_macro/wmask0*"]
reason = "the sram view limits its address and mask pins to 0.04 ns of slew, which no cell meets; the design's 1.5 ns limit applies"

# the tester's share of the period on the scan ports
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# shift mode keeps the functional budgets at the slower clock
[[timing.port]]
name = "span_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "run_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[inserted]]
hold = { scan_en = 0, "hsr_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the ports stand in the RTL with outputs tied low, and each lane's scan inputs move from the ports to the end of a spine segment, which functional mode does not read"

# scan chains change clock from pclk to clk, and leave the spine for a lane,
# through latches that hold the last bit for half a cycle
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches on the scan chains, open while their launching clock is low"

# fields that the formats leave unused
[[allow]]
what = "unread_input"
names = ["span_data[61]", "span_data[62]", "span_data[63]"]
reason = "bits 63 to 61 of a span beat are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL is the only writable register and holds two bits"

[[allow]]
what = "constant_output"
names = ["run_data[29]", "run_data[30]", "run_data[31]"]
reason = "bits 31 to 29 of a run beat are reserved and always zero"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert at their pins and are released through the two-stage synchronizers u_core_reset_sync and u_apb_reset_sync"

# core reset seen by the apb side
[[crossing]]
scheme = "synchroniser"
from = ["core_running"]
reason = "the core's running flag reaches the apb registers through u_apb_regs.u_core_reset_sync"

# status and control transfers
[[crossing]]
scheme = "synchroniser"
from = ["u_status_transfer.request", "u_status_transfer.acknowledge", "u_control_transfer.request", "u_control_transfer.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-stage hsr_sync"

[[crossing]]
scheme = "qualified"
from = ["u_status_transfer.held_word", "u_control_transfer.held_word"]
reason = "held words load only while the request is low and are captured behind the synchronized request"
