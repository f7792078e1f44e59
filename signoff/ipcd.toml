include = "signoff/ipcd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/ipcd.v"
def = "build/flow/results/asap7/ipcd/base/6_final.def"
gds = "build/flow/results/asap7/ipcd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipcd_clocks.sdc", "constraints/ipcd_func.sdc"]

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
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clocks.u_stop_sync.*"]
modes = ["func"]
reason = "the divider's stop request samples the raw reset through two flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds every reset synchronizer released while the chains shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held by the tester for a whole test, and low in functional use"

[[mutants.keep]]
module = "ipcd_reset_sync"
reason = "its stages carry both an asynchronous clear and an asynchronous preset from test_mode, which the mutation reader cannot elaborate; every run asserts and releases rst_n and presetn through it"

[[mutants.keep]]
module = "ipcd_clocks"
reason = "the divider updates its clock levels with blocking assignments, so that in simulation the divided clocks change ahead of the core registers as in silicon; the mutation reader turns them into plain flops, and the crossings from clk_core then race"
