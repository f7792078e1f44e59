include = ["signoff/ipcd.limits.toml", "signoff/ipcd_power.toml"]
design = "design.json"

[vars]
synth = "build/flow/synth/ipcd.v"
layout = "build/flow/results/asap7/ipcd/base"

[files]
synth = "$synth"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipcd_clocks.sdc", "constraints/ipcd_func.sdc", "constraints/ipcd_func_test.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipcd_shift.sdc"]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["scan_*", "s_axis_*", "qe_*", "m_axi_*", "apb_*", "clk_quarter_out"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clocks.u_stop_sync.*"]
modes = ["func"]
reason = "the stop request of the divided clocks samples the raw reset through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clocks.all_released", "u_clocks.u_core_reset_sync.released[1]"]
modes = ["func"]
reason = "the core reset clears the pclk synchronizer that tells the register file the core side is down"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request", "u_registers.u_core.acknowledge", "u_registers.u_core.irq_level"]
modes = ["func"]
reason = "request and acknowledge of the APB handshake, and the interrupt level, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_registers.request_write", "u_registers.request_data", "u_registers.request_address"]
to = ["u_registers.u_core.write", "u_registers.u_core.data", "u_registers.u_core.address"]
modes = ["func"]
reason = "held on the pclk side from the request until its acknowledge, and taken on the core side by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_core.response_data", "u_registers.u_core.response_error"]
to = ["u_registers.apb_prdata", "u_registers.apb_pslverr"]
modes = ["func"]
reason = "held on the core side from the acknowledge until the next request, and taken on the pclk side by the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test, and low in functional use"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen[6]", "m_axi_awlen[7]", "m_axi_awsize", "m_axi_awburst"]
reason = "every burst is of 64-byte beats (size 6), INCR, at most 64 beats long and starts on a 64-byte line"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[4]", "s_axis_tkeep[5]", "s_axis_tkeep[6]", "s_axis_tkeep[9]", "s_axis_tkeep[10]", "s_axis_tkeep[11]", "s_axis_tkeep[12]", "s_axis_tkeep[13]", "s_axis_tkeep[14]"]
reason = "registers are 32-bit words, so the byte offset of an address is ignored; s_axis_tkeep is a run of ones from bit 0, so bits 0, 7, 8 and 15 tell whether each 8-byte lane of a beat holds bytes and whether it is whole, and a lane that is not whole is ignored, because only whole 8-byte words of the s_axis_tlast beat are taken (Interface, section Stream format accepted)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; they are transparent while the launching clock is low and carry data only in shift mode"
