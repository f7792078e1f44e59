include = ["signoff/ipcd.limits.toml", "signoff/ipcd_power.toml"]
design = "build/eco2/design.json"

[vars]
synth = "build/eco2/synth/ipcd.v"
layout = "build/flow/results/asap7/ipcd/eco2"
release = "build/flow/results/asap7/ipcd/eco1"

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
model = ["build/eco2/source/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco2/source/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco2/source/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco2/source/tb/models/fakeram_256x128.sv"]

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

# the cells that eco 2 removes are the gates of the rebase, the value row count and the finish count that its new
# logic leaves without a reader, and the register that it adds joins a leaf of the clock tree. the list is the
# plan's remove and register lines (make eco2-except prints them)
[frozen]
start = "$release/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "gates of the dictionary store's rebase and value row count and of the sequencer's finish count that the new logic leaves without a reader, swept by the eco stage, and the sequencer's new register of transfers on a leaf of the core clock tree"
except = [
  "_110230_", "_110231_", "_110232_", "_110233_", "_110234_", "_111511_", "_111512_", "_117817_",
  "_117818_", "_117823_", "_117825_", "_118019_", "_118155_", "_118157_", "_118160_", "_118162_",
  "_118167_", "_118168_", "_118169_", "_118170_", "_118658_", "_118659_", "_118660_", "_118741_",
  "_128574_", "_128575_", "_128576_", "_128577_", "_128578_", "_128579_", "_128871_", "_129182_",
  "_129183_", "_129184_", "_129185_", "_129612_", "_129613_", "_129614_", "_139917_", "_139934_",
  "_139942_", "_139950_", "_139951_", "_139952_", "_140349_", "_140350_", "_140351_", "_140352_",
  "_140353_", "_140354_", "_140355_", "_140389_", "_140390_", "_140391_", "_140392_", "_140393_",
  "_140394_", "_140395_", "_140396_", "_140397_", "_140398_", "_142851_", "_142852_", "_142853_",
  "_149004_", "_149051_", "_149342_", "_149379_", "_149380_", "_149381_", "_149382_", "_149383_",
  "_149384_", "_149385_", "_149386_", "_149387_", "_149427_", "_149428_", "_149429_", "_149430_",
  "_149431_", "_149432_", "_149617_", "_149618_", "_149619_", "_149620_", "_149621_", "_149622_",
  "_149623_", "_149624_", "_149625_", "_149626_", "_149627_", "_149628_", "_149629_", "_149630_",
  "_149631_", "_149632_", "_149633_", "_149634_", "_149635_", "_149636_", "_149637_", "_149638_",
  "_149639_", "_149640_", "_149641_", "_149642_", "_149643_", "_149644_", "_149645_", "_149646_",
  "_149647_", "_149648_", "_149649_", "_149650_", "_149651_", "_149654_", "_149655_", "_149656_",
  "_149657_", "_149658_", "_149659_", "_149660_", "_149661_", "_149662_", "_149663_", "_149664_",
  "_149665_", "_149666_", "_149667_", "_149668_", "_149669_", "_149670_", "_149671_", "_149672_",
  "_153180_", "rebuffer14616", "rebuffer2087", "rebuffer3805", "rebuffer3806", "rebuffer3807", "rebuffer3999", "rebuffer4000",
  "remap14673", "remap14674", "u_sequencer.transfer_registered$_DFF_P_",
]

# eco 2's plan adds 77 gates of new logic and the register of transfers, and the repair after routing added 6 hold
# buffers (runs/release_1_4.rst). the ceilings leave room for some 100 more repair cells
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 146

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
