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

The picture is the routed layout of release 1.2 (run 46, commit 543bb81), the same DEF byte for
byte as that of release 1.1, without its wires, drawn by `make picture`. The 13 macros are green
and named, and the standard-cell area is shaded by placement density in 5 um squares, dark blue
where it is sparse. The staging macros stand in two columns in the east strip, the dictionary
macros on the north edge, the metadata SRAM on the west edge and the two region table macros in
the centre. The die is 179.658 um by 224.100 um, the outline fixed at the RTL freeze.

The job is done when sign-off passes and the crossing report meets the crossing skew target.

Release 1.2 is commit 543bb81 (`runs/release_1_2.rst`). It changes no RTL and no layout script
against release 1.1. Its testbench runs are short enough for the gate-level check (`short` from
321,978 to 78,648 core cycles with every check kept), and new steps catch the two mutants that
survived release 1.1. Run 46 is `make signoff` on a clean clone of it, alone on the machine, with
the layout at 8 threads and the sign-off command at 12: the layout from the committed files, the
hand-off views with the crossing report, the project's own checks, the sign-off command's full run
and the views timed alone. It ended **SIGNOFF PASS** (28 checks passed, 6 not applicable), every
own check passed, the hand-off views matched the full run within 3 ps, and `make` exited with
status 0. The crossing report meets the 80 ps target on every pair of synchronous clocks (below).
The block is **signed off** by run 46. Run 47 is `make release` on the same clone afterwards, the
sign-off command with its release bars, where nothing may be open: it ended **SIGNOFF PASS** with
29 checks passed (the record check among them) and exited with status 0.

Commit 8bb2f55 changes only the testbench after release 1.2: `errors` and `wide` both configure
all 128 regions, and `errors` now reads the configuration back while `wide` runs the region rules
on it, instead of both doing both. Run 48 had timed the twelve runs of release 1.2 alone on the
routed netlist, where `errors` (669 s) and `wide` (561 s) missed the aim of 7 minutes. Run 49 is
`make signoff` on a clean clone of commit 8bb2f55, alone on the machine: the same DEF and routed
netlist byte for byte, **SIGNOFF PASS** (28 checks passed, 6 not applicable), every own check
passed, and `make` exited with status 0. Run 50 timed the twelve runs alone on its routed
netlist (`runs/gate_level_alone.rst`). `make release` was not run on this commit.

Release 1.1 is commit 19aced0 (runs 41 and 42, `runs/release_1_1.rst`): SIGNOFF FAIL on the
gate-level time-out of `short` and a mutant score of 24 of 30.
Release 1.0 is commit c8a5f01 (runs 34 and 35, `runs/release.rst`).

The RTL was frozen at commit 236ccf8 (run 25). The freeze was lifted for the command path with
trailing checks (`runs/command_path.rst`) and for design review rows R23 and R25
(`runs/release_1_1.rst`); an RTL change needs such a reason and a record in `runs/`.

## Targets and measured results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| setup in func and shift, SS, TT and FF, extracted parasitics | met | met, worst +34.2 ps (func, SS) | run 46, 543bb81 |
| hold in func and shift, SS, TT and FF | met | met, worst +5.6 ps (shift, FF) | run 46, 543bb81 |
| insertion delay at SS | 350 ps `clk_core`, 420 ps divided clocks | 328.6 ps `clk_core`, 370.5 ps `clk_half`, 369.2 ps `clk_quarter` (largest, `make clock-report`) | run 46, 543bb81 |
| skew within each domain | 80 ps | 16.9, 18.6 and 15.4 ps | run 46, 543bb81 |
| latency difference at each crossing among the synchronous clocks | 80 ps | at most 57.7 ps (`clk_quarter` to `clk_quarter_out`, crossing report) | run 46, 543bb81 |
| crossings among the synchronous clocks | nearest edge pair, none false | no false or multicycle path among them; sign-off passes sdc, constrained, exceptions and crossings | run 46, 543bb81 |
| static IR drop at SS | 3% | 1.41% VDD, 2.06% VSS | run 46, 543bb81 |
| body throughput, 64-byte padding | 1.0 beat per core cycle | 1.0 | bench `workload`, run 46, 543bb81 |
| body latency, 64-byte padding, no backpressure | 24 core cycles | 21 (`workload`) and 24 (`short`), each the worst over the four phases of `clk_quarter` (25 on `short` with the RTL of release 1.0) | bench, run 46, 543bb81 |
| body latency, 8-byte padding | unmet by design for 3 or more tails in a line | 49 | bench `padding8`, run 46, 543bb81 |
| line and branch coverage | 90% | 97.77% of lines, 96.40% of branches | run 46, 543bb81 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 in control logic (24 of 30 at release 1.1) | run 46, 543bb81 |
| SLVT share of cells | at most 35% | 5.96% of standard cells | run 46, 543bb81 |
| outline and utilization | 54% at the freeze, die at most 40,262 um2 | core 177.498 x 221.940 um, die 40,261.4 um2; 55.1% at the floorplan, 62.0% placed | run 46, 543bb81 |
| scan | 16 chains within 10% of each other | 16 chains of 1,532 to 1,533 flops, shifted through in simulation | run 46, 543bb81 |
| size | about 50,000 cells in the requirements, planned at 97,780 by unit | 99,000 cells synthesized (`EXTRACTORS` = 4), 113,479 standard cells in the final DEF without fill, decap and tap cells | run 46, 543bb81 |
| power at SS, workload | estimate | 84.0 mW, 52.7 mW of it in the macros (`doc/integration.rst`, section Macro power) | run 46, 543bb81 |
| gate-level runs, synthesized and routed netlist | every run within the check's 20 minutes; aim 7 minutes alone on the routed netlist | 12 of 12 from four starts each; alone on the routed netlist at most 279 s (`errors`, run 50), and in run 49 at most 313 s (`wide`); at release 1.2, `errors` 669 s and `wide` 561 s alone (run 48) (`tb/README.rst`, section Run lengths) | runs 48 to 50, 543bb81 and 8bb2f55 |

Every miss stands in `signoff/pending` with its figure and cause. The specification's planned
size is corrected to the synthesized function, unit by unit (`doc/specification.rst`, section
Data flow). `EXTRACTORS` stays at 4: no setting from 2 to 6 comes near 50,000 cells (89,577 at
2), and 2 lengthens the body latency (`runs/extractors.rst`).

## Crossing report

The hand-off report of run 46 (`make crossing-report`, `build/flow/views/ipcd_crossings.txt`),
from the final layout of release 1.2 with extracted parasitics: setup slack at SS, hold slack at FF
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

Nothing of the sign-off command is open at release 1.2 or at commit 8bb2f55. These items stay,
each with its figure and cause:

- Body latency with 8-byte padding: 49 core cycles, unmet by design (`signoff/pending`, a row
  of the project's own).
- Gate-level time: every run now finishes alone on the routed netlist within the aim of 7
  minutes (at most 279 s, run 50), but the machine's speed varies by up to a half from run
  to run, and at the speed of run 48 `errors` and `wide` would take about 7 minutes each
  (`runs/gate_level_alone.rst`).
- Mutant survivors: 7, 14, 19 and 25 over all modules, and 93, 99, 103 and 107 in control logic,
  within the bars. An own proof stands in for the framer's redundant term of mutant 7
  (`make mutant-proof`, `runs/mutant_proofs.rst`), and the command's own proof of it and its
  set-aside analysis of 14 stop at their CPU limits, which `patience` does not reach.
- A rejected record batch of 128 one-line buffers takes 292 core cycles from its last body beat to
  its last W beat, and the stream stalls for 263 of them (`errors` run, `tb/README.rst`).
- What the sign-off checks leave out by their own notes: the drc check runs the deck on 83 of the
  die's 414 windows. Runs 41 and 46 (the default draw), 43 (`--seed 44`) and 51 to 54 (seeds 85,
  90, 83 and 88, chosen from 20 seeds drawn on the release layout for the most unchecked windows)
  checked 290 of the 414 windows of the release layout, and 124 were not checked
  (`runs/drc_windows_1_2.rst`). The markers in the rules that stock blocks also break (12 to 16
  rules a run) are not judged. The rtl check rests on random cycles for 13 of its 76,118 compare
  points (runs 38 and 39).
- The macros' power comes from abstract SRAM models, and sign-off adds the Specification's
  estimates to their Liberty views (`doc/integration.rst`, section Macro power).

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
