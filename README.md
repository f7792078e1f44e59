# ipcd

ipcd is the Arrow IPC stream deserializer of the query-offload card, with delta dictionaries.
It takes the stream of an ingress DMA engine as 128-bit AXI4-Stream beats, walks each message's
flatbuffer metadata, writes the body buffers of every record batch into column regions of card
memory through a 512-bit AXI4 write master, keeps the values and offsets of 16 dictionaries for
the query engine, and hands each record batch to the query engine as a 128-bit descriptor in
stream order. The card's ASIC holds two instances. The block is one flat level in ASAP7 at
1.125 GHz, with 13 SRAM macros, five clocks (three of them synchronous) and the modes func and
shift.

![Placed layout](runs/placed.png)

The picture is the placed layout of run 18 (`runs/README.rst`): the staging macros stand in two
columns in the east strip, the dictionary macros on the north edge, the metadata SRAM on the west
edge and the two region table macros in the centre.

The block is **not signed off**. The flow ends at global placement: clock trees, routing, GDS,
the final views and the full sign-off run are not built yet.

## Targets and measured results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| setup at placement, SS, ideal clocks | within 5% of each period | `clk_core` +42.4 ps, `clk_half` +148.2 ps, `clk_quarter` +235.4 ps, TNS 0 | run 18, 724347a |
| hold at placement, SS, ideal clocks | met | +28.6 ps | run 18, 724347a |
| setup and hold in func and shift, SS and FF, extracted parasitics | met | not run (no clock tree or routing yet) | |
| insertion delay | 350 ps `clk_core`, 420 ps divided clocks | not built | |
| skew within each domain and at each crossing | 80 ps | not built | |
| crossings among the synchronous clocks | nearest edge pair, none false | no false or multicycle path among them; early sign-off passes sdc, constrained and exceptions | run 18, 724347a |
| body throughput, 64-byte padding | 1.0 beat per core cycle | 1.0 | bench `workload`, run 18, 724347a |
| body latency, 64-byte padding, no backpressure | 24 core cycles | 31 (workload), 34 (short messages) | bench `workload`, `short`, run 18, 724347a |
| body latency, 8-byte padding | unmet by design for 3 or more tails in a line | 52 | bench `padding8`, run 18, 724347a |
| mutants caught | 26 of 30, 14 of 20 in control logic | 25 of 30, 16 of 20 | run 18, 724347a |
| SLVT share of cells | at most 35% | 5.4% | run 18, 724347a |
| utilization at the floorplan | 54% | 54.0% (core 177.44 x 221.67 um) | run 18, 724347a |
| static IR drop per rail | 3% | not run | |
| size | about 50,000 cells | 94,161 cells synthesized (`EXTRACTORS` = 4), 102,263 placed | run 18, 724347a |

Every miss stands in `signoff/pending` with its figure and cause. `EXTRACTORS` stays at 4:
no setting from 2 to 6 comes near 50,000 cells (89,577 at 2), and 2 lengthens the body latency
(`runs/extractors.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it in compile order |
| `tb/` | the self-checking top-level testbench and the macros' behavioural models (`tb/models/`) |
| `model/` | the reference model, the Arrow IPC stream encoder, the case generator and the Murphi models of the dictionary protocol |
| `tests/` | the reference model's tests; `tests/cases/` holds the generated cases |
| `constraints/` | the SDC by mode |
| `flow/` | the flow's settings and the floorplan, pin, macro, power grid and scan scripts |
| `scripts/` | the floorplan check, the layout picture and the content stamps |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, interface, design review, protocol models and integration notes |
| `tools/` | everything that names a particular tool, with versions and which tool runs each step |

## Building and testing

The sign-off command `signoff` is required: it is the project's sign-off and runs the
testbench, the early checks and every check of a full run. The tools behind synthesis, the
router, the simulator and the equivalence proof are named in `tools/README.rst`.

The test command is `make ci`. It runs the testbench and its mutants through the sign-off command, the reference
model's tests, synthesis, the floorplan and global placement with their checks, the equivalence
proof of the placed netlist against the RTL, the early sign-off checks on the placed DEF and the
floorplan check. `.ci/run` installs what it needs and calls it. Other targets: `make synth`,
`make place`, `make picture`, `make model` (the Murphi models, outside CI) and `make signoff`
(which fails after placement until the later stages exist). Stages are redone when the content of
their inputs changes. Outputs go to `build/`.
