# ipcd

ipcd is the Arrow IPC stream deserializer of the query-offload card, with delta dictionaries.
It takes the stream of an ingress DMA engine as 128-bit AXI4-Stream beats, walks each message's
flatbuffer metadata, writes the body buffers of every record batch into column regions of card
memory through a 512-bit AXI4 write master, keeps the values and offsets of 16 dictionaries for
the query engine, and hands each record batch to the query engine as a 128-bit descriptor in
stream order. The card's ASIC holds two instances. The block is one flat level in ASAP7 at
1.125 GHz, with 13 SRAM macros, five clocks (three of them synchronous) and the modes func and
shift.

![Layout](runs/layout.png)

The picture is the routed layout of run 32 (commit bac3c8a), which runs 33 and 34 rebuilt with
the same final DEF, without its wires, drawn by `make picture`. The 13 macros are green and named, and the standard-cell area is shaded by
placement density in 5 um squares, dark blue where it is sparse. The staging macros stand in two
columns in the east strip, the dictionary macros on the north edge, the metadata SRAM on the west
edge and the two region table macros in the centre. The die is 179.658 um by 224.100 um, the
outline fixed at the RTL freeze.

The job is done when sign-off passes and the crossing report meets the crossing skew target.

Release 1.0 is commit c8a5f01. Run 34 is `make signoff` on a clean clone of it: the layout from
the committed files, the hand-off views with the crossing report, the project's own checks and
the sign-off command's full run. It ended SIGNOFF OPEN: 27 checks passed, including the lock, and the only open item is the mutant score, listed in `signoff/pending`. Run 35 is `make release` on the same
clone and layout, the sign-off command with its release bars, and it ended SIGNOFF FAIL on that item alone (28 passed)
(`runs/release.rst`). The crossing report meets the 80 ps target on every pair of synchronous
clocks (below). The block is **not signed off**: the mutant score stays open, and so do the
items listed below, each with its figure and cause.

The RTL was frozen at commit 236ccf8 (run 25). The freeze was lifted once, on the report of run
25's body latency figures, for the command path with trailing checks (`runs/command_path.rst`);
an RTL change needs such a reason and a record in `runs/`.

## Targets and measured results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| setup in func and shift, SS, TT and FF, extracted parasitics | met | met, worst +21.3 ps (func, SS) | run 34, c8a5f01 |
| hold in func and shift, SS, TT and FF | met | met, worst +4.1 ps (shift, FF) | run 34, c8a5f01 |
| insertion delay at SS | 350 ps `clk_core`, 420 ps divided clocks | 331.2 ps `clk_core`, 370.4 ps `clk_half`, 367.6 ps `clk_quarter` (largest) | run 34, c8a5f01 |
| skew within each domain | 80 ps | 22.1, 18.8 and 21.7 ps | run 34, c8a5f01 |
| latency difference at each crossing among the synchronous clocks | 80 ps | at most 54.9 ps (`clk_core` to `clk_half`, crossing report) | run 34, c8a5f01 |
| crossings among the synchronous clocks | nearest edge pair, none false | no false or multicycle path among them; sign-off passes sdc, constrained, exceptions and crossings | run 34, c8a5f01 |
| static IR drop at SS | 3% | 1.38% VDD, 1.98% VSS | run 34, c8a5f01 |
| body throughput, 64-byte padding | 1.0 beat per core cycle | 1.0 | bench `workload`, run 34, c8a5f01 |
| body latency, 64-byte padding, no backpressure | 24 core cycles | 21 (`workload`), 24 (`short`); 25 at a later start of `short`, not a committed run (open) | bench, run 34, c8a5f01 |
| body latency, 8-byte padding | unmet by design for 3 or more tails in a line | 49 | bench `padding8`, run 34, c8a5f01 |
| line and branch coverage | 90% | 97.47% of lines, 96.19% of branches | run 34, c8a5f01 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 25 of 30, 15 of 20 in control logic (open) | run 34, c8a5f01 |
| SLVT share of cells | at most 35% | 5.50% of standard cells | run 34, c8a5f01 |
| outline and utilization | 54% at the freeze, die at most 40,262 um2 | core 177.498 x 221.940 um, die 40,261.4 um2; 54.9% at the floorplan, 61.8% placed | run 34, c8a5f01 |
| scan | 16 chains within 10% of each other | 16 chains of 1,527 to 1,528 flops, 3 lockup latches, shifted through in simulation | run 34, c8a5f01 |
| size | about 50,000 cells in the requirements, planned at 97,780 by unit | 97,738 cells synthesized (`EXTRACTORS` = 4), 111,152 cells placed and routed | `make unit-cells` at 92b2aa3; run 34, c8a5f01 |
| power at SS, workload | estimate | 83.3 mW | run 34, c8a5f01 |

Every miss stands in `signoff/pending` with its figure and cause. The specification's planned
size is corrected to the synthesized function, unit by unit (`doc/specification.rst`, section
Data flow). `EXTRACTORS` stays at 4: no setting from 2 to 6 comes near 50,000 cells (89,577 at
2), and 2 lengthens the body latency (`runs/extractors.rst`).

## Crossing report

The hand-off report of run 41 (`make crossing-report`, `build/flow/views/ipcd_crossings.txt`),
from the final layout of release 1.1 with extracted parasitics: setup slack at SS, hold slack at FF
and the largest latency difference (capture minus launch, at SS) over the register pairs of each
directed pair of synchronous clocks. Paths into clock gate enables are listed in the report but
not judged on the difference.

| Launch | Capture | Endpoints | Setup at SS (ps) | Hold at FF (ps) | Largest difference (ps) | Target |
|---|---|---|---|---|---|---|
| `clk_core` | `clk_half` | 1,763 | 128.1 | 14.6 | 54.4 | 80, met |
| `clk_core` | `clk_quarter` | 429 | 369.7 | 17.9 | 42.5 | 80, met |
| `clk_half` | `clk_core` | 1,896 | 80.4 | 33.9 | -51.2 | 80, met |
| `clk_half` | `clk_quarter` | 8 | 1,172.5 | 30.3 | -2.8 | 80, met |
| `clk_quarter` | `clk_core` | 1,556 | 60.6 | 34.2 | -40.9 | 80, met |
| `clk_quarter` | `clk_half` | 1 | 1,064.4 | 50.4 | 0.9 | 80, met |
| `clk_quarter` | `clk_quarter_out` | 629 | 1,384.0 | 18.8 | 57.7 | 80, met |
| `clk_quarter_out` | `clk_quarter` | 160 | 1,330.0 | 48.5 | -57.7 | 80, met |

## Open items

- Mutants: 25 of 30, 15 of 20 in control logic, against 26 of 30 (`signoff/pending`). The `dictionary` run's
  pass with write responses withheld now catches the walker's `~sending_buffers` term. Four of
  the five survivors change no port output in any defined cycle under inputs that the interface
  allows (a redundant term of the framer's last-lane search, a staging macro rewriting its last
  word in place, extra reads of a dictionary macro, and the write master's response flag on the
  first edges after reset), and the fifth shows only in `test_mode` with `rst_n` low.
- Body latency of short messages at a later start of the stream: 25 core cycles (design review
  R23; the fix, a region hint taken one cycle earlier, is not made).
- Body latency with 8-byte padding: 49 core cycles, unmet by design.
- A record batch cut by `s_axis_tlast` inside its message records STREAM_LOST and still yields a
  descriptor with error 0; the interface leaves a cut message's writes and descriptor open
  (design review R25). The `cuts` run checks every outcome that the documents define and leaves
  those out (`tb/README.rst`, section Cut streams).
- A rejected record batch of many one-line buffers drains slowly (293 cycles for 128 buffers in
  a scratch case, not a committed run; `runs/command_path.rst`).
- The release bars are not met (run 35), for the items above that stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/files.f` lists it in compile order |
| `tb/` | the self-checking top-level testbench and the macros' behavioural models (`tb/models/`) |
| `model/` | the reference model, the Arrow IPC stream encoder, the case generator and the Murphi models of the dictionary protocol |
| `tests/` | the reference model's tests; `tests/cases/` holds the generated cases |
| `constraints/` | the SDC by mode |
| `flow/` | the flow's settings and the floorplan, pin, macro, power grid, scan, clock generator, clock tree and hand-off view scripts |
| `scripts/` | the floorplan check, the clock report, the SLVT share, the feed points of the bumps, the cells by unit, the layout picture and the content stamps |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | the specification, interface, design review, protocol models and integration notes |
| `tools/` | everything that names a particular tool, with versions and which tool runs each step |

## Building and testing

The sign-off command `signoff` is required: it is the project's sign-off and runs the
testbench, the early checks and every check of a full run. The tools behind synthesis, the
router, the simulator and the equivalence proof are named in `tools/README.rst`.

The test command is `make ci`. It runs the testbench with its coverage and mutants through the
sign-off command, the reference model's tests, synthesis, the floorplan and global placement
with their checks, the equivalence proof of the placed netlist against the RTL, the early
sign-off checks on the placed DEF and the floorplan check. `.ci/run` installs what it needs and
calls it.

`make signoff` runs outside CI. It rebuilds the block from the committed files to GDS
(`make layout`, which ends with a hold repair of the routed block in both modes,
`flow/eco_hold.tcl`), writes the hand-off views (`make views`: GDS, LEF, netlist, SPEF, one SDC
a mode and Liberty at SS, TT and FF in `build/flow/views/`, with the crossing report
`ipcd_crossings.txt` and `.csv` of `make crossing-report`), runs the project's own checks and
then the sign-off command's full run, which records its figures in `runs/signoff.csv` and also
proves the routed netlist equal to the RTL. Last, `make views-timing` times the hand-off views
alone in each mode and holds their worst slacks to the full run's within 3 ps. The own checks are
the floorplan check with the outline and utilization, `make clock-report` (insertion, skew, and
each crossing's latency difference, setup slack at SS and hold slack at FF), `make cell-share`
(SLVT share), `make lef-check` (pins, supply pins and obstructions of the abstract), the scan
shift and four-state reset simulations of the routed netlist (`make scan-sim`,
`make reset-x-sim`) and the reset runs from random start states (`make reset-random-sim`).
Every step runs, and the target fails if any of them does. `make release` runs the sign-off
command with its release bars on the same layout. Other targets: `make synth`,
`make unit-cells` (cells and registers by unit), `make place`, `make picture` and `make model`
(the Murphi models). Stages are redone when the content of their inputs changes. Outputs go to
`build/`.
