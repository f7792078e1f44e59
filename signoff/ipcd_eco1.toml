include = ["signoff/ipcd_eco1.limits.toml", "signoff/ipcd_power.toml"]
design = "build/eco1/design.json"

[vars]
synth = "build/eco1/synth/ipcd.v"
layout = "build/flow/results/asap7/ipcd/eco1"
release = "build/flow/results/asap7/ipcd/base"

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
model = ["build/eco1/source/tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/source/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/source/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/source/tb/models/fakeram_256x128.sv"]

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

# the cells that eco 1 removes are the gates of the release's read data and error response that its new logic
# leaves without a reader. the list is the plan's remove lines (make eco1-except prints them)
[frozen]
start = "$release/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "gates of the register file's read data and error response that the new logic of REVISION leaves without a reader, swept by the eco stage"
except = [
  "_100481_", "_100538_", "_124469_", "_124486_", "_124487_", "_124489_", "_124490_", "_124491_",
  "_124492_", "_124493_", "_124496_", "_124499_", "_124500_", "_124504_", "_124505_", "_124507_",
  "_124508_", "_124509_", "_124511_", "_124512_", "_124514_", "_124516_", "_124518_", "_124519_",
  "_124520_", "_124521_", "_124522_", "_124523_", "_124524_", "_124525_", "_124526_", "_124527_",
  "_124528_", "_124529_", "_124530_", "_124532_", "_124533_", "_124534_", "_124538_", "_124539_",
  "_124540_", "_124541_", "_124542_", "_124543_", "_124544_", "_124545_", "_124546_", "_124547_",
  "_124548_", "_124549_", "_124550_", "_124551_", "_124552_", "_124553_", "_124554_", "_124555_",
  "_124556_", "_124557_", "_124558_", "_124560_", "_124562_", "_124563_", "_124566_", "_124568_",
  "_124571_", "_124572_", "_124574_", "_124575_", "_124576_", "_124577_", "_124578_", "_124579_",
  "_124580_", "_124581_", "_124582_", "_124583_", "_124584_", "_124585_", "_124586_", "_124587_",
  "_124588_", "_124589_", "_124590_", "_124591_", "_124592_", "_124593_", "_124594_", "_124595_",
  "_124596_", "_124597_", "_124598_", "_124599_", "_124600_", "_124601_", "_124602_", "_124603_",
  "_124604_", "_124605_", "_124606_", "_124607_", "_124608_", "_124609_", "_124610_", "_124611_",
  "_124952_", "_124953_", "_124954_", "_124955_", "_124956_", "_124959_", "_124960_", "_124963_",
  "_124964_", "_124965_", "_124966_", "_124967_", "_124968_", "_136754_", "_136755_", "_136756_",
  "_136757_", "_136758_", "_136759_", "_136760_", "_136761_", "_136762_", "_136763_", "_136764_",
  "_136765_", "_136766_", "_136767_", "_136768_", "_136769_", "_136770_", "_136771_", "_136772_",
  "_136773_", "_136774_", "_136775_", "_136776_", "_136777_", "_136778_", "_136779_", "_136780_",
  "_136781_", "_136782_", "_136783_", "_136784_", "_136785_", "_136786_", "_136787_", "_136788_",
  "_136789_", "_136790_", "_136791_", "_136792_", "_136793_", "_136794_", "_136795_", "_136796_",
  "_136797_", "_136798_", "_136799_", "_136800_", "_136801_", "_136802_", "_136803_", "_136804_",
  "_136805_", "_136806_", "_136807_", "_136808_", "_136809_", "_136810_", "_136811_", "_136812_",
  "_136813_", "_136814_", "_136815_", "_136816_", "_136817_", "_136818_", "_136819_", "_136865_",
  "_136866_", "_136867_", "_136868_", "_136869_", "_136870_", "_136871_", "_136872_", "_136873_",
  "_136874_", "_136875_", "_136876_", "_136877_", "_136878_", "_136879_", "_136880_", "_136881_",
  "_136882_", "_136883_", "_136884_", "_136885_", "_136886_", "_136887_", "_136888_", "_136889_",
  "_136890_", "_136891_", "_136892_", "_136893_", "_136894_", "_136895_", "_136896_", "_136897_",
  "_136898_", "_136899_", "_136900_", "_136901_", "_136902_", "_136903_", "_136904_", "_136905_",
  "_136906_", "_136907_", "_136908_", "_136909_", "_136910_", "_136911_", "_136912_", "_136913_",
  "_136914_", "_136915_", "_136916_", "_136917_", "_136918_", "_136919_", "_136920_", "_136921_",
  "_136922_", "_136923_", "_136924_", "_136925_", "_136926_", "_136927_", "_136928_", "_136929_",
  "_136930_", "_136931_", "_136932_", "_136933_", "_136934_", "_136935_", "_136936_", "_136937_",
  "_136938_", "_136939_", "_136940_", "_136941_", "_136942_", "_136943_", "_136944_", "_136945_",
  "_136946_", "_136947_", "_136948_", "_136949_", "_136950_", "_136951_", "_136952_", "_136953_",
  "_136954_", "_136955_", "_136956_", "_136957_", "_136958_", "_136959_", "_136960_", "_136961_",
  "_136962_", "_136963_", "_136964_", "_136965_", "_136966_", "_136967_", "_136968_", "_136969_",
  "_136970_", "_136971_", "_136972_", "_136973_", "_136974_", "_136975_", "_136976_", "_136977_",
  "_136978_", "_136979_", "_136980_", "_136981_", "_136982_", "_136983_", "_136984_", "_136985_",
  "_136986_", "_136987_", "_136988_", "_136989_", "_136990_", "_136991_", "_136992_", "_136993_",
  "_137021_", "_137022_", "_137024_", "_137511_", "_137512_", "_137513_", "_137908_", "_137909_",
  "_137910_", "_137911_", "_137912_", "_137913_", "_137914_", "_137915_", "_137916_", "_137917_",
  "_137918_", "_137919_", "_137920_", "_137921_", "_137923_", "_137924_", "_137925_", "_137926_",
  "_137927_", "_137928_", "_137929_", "_137930_", "_137931_", "_137932_", "_137933_", "_137934_",
  "_137935_", "_137936_", "_137937_", "_137938_", "_137939_", "_137940_", "_137941_", "_137942_",
  "_137943_", "_137944_", "_137945_", "_137946_", "_137947_", "_137948_", "_137949_", "_137950_",
  "_137951_", "_137952_", "_138196_", "_138197_", "_138198_", "_138199_", "_138204_", "_139953_",
  "_139954_", "_139955_", "_139956_", "_139957_", "_139958_", "_139959_", "_139960_", "_139961_",
  "_139962_", "_139963_", "_139964_", "_139965_", "_139966_", "_139967_", "_139968_", "_139969_",
  "_139970_", "_139971_", "_139972_", "_139973_", "_139974_", "_139975_", "_139976_", "_139977_",
  "_139978_", "_139979_", "_139980_", "_139981_", "_139982_", "_140413_", "_140414_", "_140415_",
  "_140416_", "_140417_", "_140418_", "_140419_", "_140420_", "_140486_", "_140487_", "_140488_",
  "_140489_", "_140490_", "_140491_", "_140815_", "_140816_", "_145838_", "_145839_", "_145840_",
  "_146026_", "_146027_", "_146028_", "_146264_", "_146409_", "_146410_", "_146411_", "_146673_",
  "_147764_", "_147765_", "_147766_", "_147767_", "_147768_", "_148045_", "_148047_", "_148048_",
  "_148049_", "_148302_", "_148303_", "_151933_", "_151934_", "_151935_", "_151936_", "_151937_",
  "_151938_", "_152031_", "_152032_", "_152033_", "_152044_", "_152059_", "_152060_", "_152622_",
  "_152680_", "_152681_", "_154633_", "_154634_", "_154635_", "_154636_", "rebuffer2825", "rebuffer2827",
  "rebuffer3299", "rebuffer3300", "rebuffer3350", "rebuffer3351", "rebuffer3352", "rebuffer3353", "rebuffer3354", "rebuffer3355",
  "rebuffer3361", "rebuffer3362", "rebuffer3367", "rebuffer3374", "rebuffer3375", "rebuffer3378", "rebuffer3385", "rebuffer3526",
]

# eco 1's plan adds 557 cells of new logic and revision ties and 2,184 spare gates and ties, and the repair after
# routing added 208 buffers (runs/release_1_3.rst). the ceiling leaves room for some 250 more repair buffers
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_removed"
max = 472

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
