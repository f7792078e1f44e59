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

The picture is the routed layout of release 1.4 (run 61, commit 46a4771) without its wires, drawn
by `make picture`. The 13 macros are green and named, and the standard-cell area is shaded by
placement density in 5 um squares. The 156 spare cell clusters of ECO 1 are marked in yellow, the
16 tie cells of the metal revision in cyan beside the label "revision", and the new logic of ECO 2
in magenta beside the label "eco 2". The staging macros stand in two columns in the east strip,
the dictionary macros on the north edge, the metadata SRAM on the west edge and the two region
table macros in the centre. The die is 179.658 um by 224.100 um, the outline fixed at the RTL
freeze.

The job is done when sign-off passes and the crossing report meets the crossing skew target.

Release 1.4 is commit 46a4771, ECO 2 on the routed database of release 1.3 (`runs/release_1_4.rst`,
runs 61 to 63). It mends three faults of the dictionary store and the sequencer: dictionary entries
are rebased by 16 times the batch's first row alone, so that offsets that do not start at 0 select
the right bytes; the value row count is formed in 14 bits, so that every values buffer of 8,177
bytes or more gives DICT_OVERFLOW; and a batch counts for finishing from the cycle after its
descriptor's transfer, so that a `qe_batch_done` pulse never finishes a descriptor that is only
offered or transferred in the same cycle. The RTL, the testbench and the layout scripts of releases
1.2 and 1.3 stay as they are, but for a fix of the ECO planner (`scripts/eco_cones.py`) that leaves
ECO 1's plan unchanged, so `make` rebuilds their databases byte for byte. The RTL and test changes
are `eco/eco1.patch` and then `eco/eco2.patch`, which `make` applies to copies in
`build/eco1/source` and `build/eco2/source`. ECO 2 is the stage `flow/eco2.tcl` on ECO 1's routed
database: it takes the fan-in cones of the 48 changed registers from the synthesized patched RTL
where the layout lacks them (77 gates and one scan flop, in chain 11), sweeps the 146 gates that
they leave without a reader, routes the changed nets incrementally and repairs setup and hold with
every cell of release 1.3 in its place and size. Its sign-off configuration is
`signoff/ipcd_eco2.toml`, with the locked limits of `signoff/ipcd.limits.toml`, a `[frozen]` table
and its own targets.

Run 61 is `make signoff THREADS=8 SIGNOFF_THREADS=12` on a clean clone of commit 46a4771, for 67
minutes: the layouts of release 1.2 and of ECO 1 from the committed files (each final DEF equal byte
for byte to its release's), ECO 2 on them, the hand-off views with the crossing report, the
project's own checks on ECO 2's layout and the sign-off command's full run on
`signoff/ipcd_eco2.toml`. It ended **SIGNOFF PASS** (29 checks passed, the frozen check among them,
5 not applicable), every own check passed, the hand-off views matched the full run within 3 ps, and
`make` exited with status 0. The crossing report meets the 80 ps target on every pair of synchronous
clocks (below). Release 1.4 is **signed off** by run 61. Run 62 is `make release` on the same clone
afterwards, the sign-off command with its release bars, where nothing may be open: it ended
**SIGNOFF PASS** with 30 checks passed (the record check among them) in 56 minutes and exited with
status 0. A clean clone of commit 46a4771 passed `.ci/run` with an empty `HOME` in 18.2 minutes
beside the layout steps of run 61, and one of commit cd1d86b in 21.2 minutes alone
(`runs/release_1_4.rst`, section CI).

Commit 75ede3e changes the testbench of ECO 2's patch and nothing of the RTL, netlist or layout
(`runs/body_latency_backlog.rst`, runs 64 to 68). The write slave answers one-beat bursts at their
pace, and `padding8` gains a pass of the backlog case, streams with buffer tails in every body line
and dictionary batches ahead of a record batch, which holds every record batch to the latency bound
of `doc/specification.rst`, section Backlog. Run 66 is `make signoff THREADS=8 SIGNOFF_THREADS=12`
on a clean clone of commit 75ede3e, for 59 minutes: the layouts came out byte for byte as in run 61
(ECO 2's DEF 3936d795…, netlist a8e6d11d…), the sign-off command ended **SIGNOFF PASS** (29 checks
passed, 5 not applicable) with the same slack, IR drop, power, coverage and mutant figures as run
61, the hand-off views matched it within 3 ps, and `make` exited with status 0. Run 67 is `make
release` on the same clone afterwards: **SIGNOFF PASS** with 30 checks passed (the record check
among them) in 33 minutes. A clean clone of commit 774f450 passed `.ci/run` alone with an empty
`HOME` in 15.6 minutes (run 68).

| ECO 2 frozen figure (sign-off's frozen check, run 61) | Value |
|---|---|
| cells added | 84 (77 gates and the register of transfers, 6 hold buffers) |
| cells removed | 146 gates of the old rebase, row count and finish count logic, each named in `[frozen] except` |
| cells resized | 0 |
| cells moved | 0 |
| nets rerouted | 413 |

Release 1.3 is commit 39eb74d (runs 56 and 57, `runs/release_1_3.rst`), ECO 1 on release 1.2,
signed off with SIGNOFF PASS: the REVISION register and the spare cells.
Release 1.2 is commit 543bb81 (runs 46 and 47, `runs/release_1_2.rst`), signed off with SIGNOFF
PASS; commit 8bb2f55 after it changed only the testbench (run 49, SIGNOFF PASS). Release 1.1 is
commit 19aced0 (runs 41 and 42, `runs/release_1_1.rst`): SIGNOFF FAIL on the gate-level time-out
of `short` and a mutant score of 24 of 30. Release 1.0 is commit c8a5f01 (runs 34 and 35,
`runs/release.rst`).

The RTL was frozen at commit 236ccf8 (run 25). The freeze was lifted for the command path with
trailing checks (`runs/command_path.rst`) and for design review rows R23 and R25
(`runs/release_1_1.rst`); since release 1.2 the RTL is locked, and a change is made as an ECO.

## Targets and measured results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| setup in func and shift, SS, TT and FF, extracted parasitics | met | met, worst +31.3 ps (func, SS; +31.4 ps at release 1.3, +34.2 ps at release 1.2) | run 61, 46a4771 |
| hold in func and shift, SS, TT and FF | met | met, worst +5.9 ps (shift, FF) | run 61, 46a4771 |
| insertion delay at SS | 350 ps `clk_core`, 420 ps divided clocks | 327.4 ps `clk_core`, 371.9 ps `clk_half`, 371.0 ps `clk_quarter` (largest, `make clock-report`) | run 61, 46a4771 |
| skew within each domain | 80 ps | 15.5, 18.6 and 15.6 ps | run 61, 46a4771 |
| latency difference at each crossing among the synchronous clocks | 80 ps | at most 57.9 ps (`clk_quarter` to `clk_quarter_out`, crossing report) | run 61, 46a4771 |
| crossings among the synchronous clocks | nearest edge pair, none false | no false or multicycle path among them; sign-off passes sdc, constrained, exceptions and crossings | run 61, 46a4771 |
| static IR drop at SS | 3% | 1.41% VDD, 2.07% VSS | run 61, 46a4771 |
| body throughput, 64-byte padding | 1.0 beat per core cycle | 1.0 | bench `workload`, run 66, 75ede3e |
| body latency, 64-byte padding, no backpressure | 24 core cycles | 21 (`workload`) and 24 (`short`), each the worst over four passes that start the stream at the four phases of `clk_quarter`; neither run holds a dictionary batch that the store falls behind on (next row) | bench, run 66, 75ede3e |
| body latency behind buffer tails and dictionary lines | 24 core cycles; unmet with 8-byte padding whenever body lines hold buffer tails, and at any padding behind dictionary lines that the store has not yet taken | at most 4,444 for every legal stream, the bound of the queues (`doc/specification.rst`, section Backlog); 1,401 at worst in the backlog pass of `padding8` over the four phases of `clk_quarter` (25 to 49 with 1 to 8 tails in the last line alone) | bench `padding8`, run 66, 75ede3e |
| line and branch coverage | 90% | 97.77% of lines, 96.50% of branches | run 66, 75ede3e |
| mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30, 17 of 20 in control logic | run 66, 75ede3e |
| SLVT share of cells | at most 35% | 6.00% of standard cells | run 61, 46a4771 |
| outline and utilization | 54% at the freeze, die at most 40,262 um2 | core 177.498 x 221.940 um, die 40,261.4 um2; 55.1% at the floorplan, unchanged by the ECOs | run 61, 46a4771 |
| scan | 16 chains within 10% of each other | 16 chains of 1,532 to 1,534 flops, shifted through in simulation of ECO 2's netlist | run 61, 46a4771 |
| size | about 50,000 cells in the requirements, planned at 97,780 by unit; at most 100,000 synthesized (locked) | 99,134 cells synthesized from the patched RTL of ECO 2 (99,121 by sign-off's count; 99,196 for ECO 1, 98,987 at release 1.2), 115,894 standard cells in the final DEF without fill, decap and tap cells | run 61, 46a4771 |
| ECO 2: no cell of release 1.3 moved, resized or removed but the swept gates; cells added within the plan | 0 moved, 0 resized, 146 removed, at most 200 added (`signoff/ipcd_eco2.toml`) | 0, 0, 146 and 84 | run 61, 46a4771 |
| ECO 1: the same against release 1.2 | 0 moved, 0 resized, 472 removed, at most 3,000 added (`signoff/ipcd_eco1.toml`) | 0, 0, 472 and 2,941 | run 56, 39eb74d |
| spare cells | about 1 to 2% of the standard cells, denser near the control logic | 1,716 spare gates (1.51%) and 468 ties in 156 clusters; every control cell within 9.86 um of a cluster | run 56, 39eb74d |
| power at SS, workload | estimate | 84.0 mW, 52.7 mW of it in the macros (`doc/integration.rst`, section Macro power) | run 61, 46a4771 |
| gate-level runs, synthesized and routed netlist | every run within the check's 20 minutes; aim 7 minutes alone on the routed netlist | 12 of 12 from four starts each; in run 66 at most 229 s (`padding8`, with its backlog pass) and 154 s (`wide`) beside the other checks on the routed netlist; alone on the routed netlist of run 61 (run 63) `wide` 186 s, `errors` 153 s, `reset_crossings` 144 s, `reset_both` 135 s and `dictionary` 37 s; `padding8` not timed alone since it gained its backlog pass, the other six not timed alone | runs 63 and 66, 46a4771 and 75ede3e |

Every miss stands in `signoff/pending` with its figure and cause. The specification's planned
size is corrected to the synthesized function, unit by unit (`doc/specification.rst`, section
Data flow). `EXTRACTORS` stays at 4: no setting from 2 to 6 comes near 50,000 cells (89,577 at
2), and 2 lengthens the body latency (`runs/extractors.rst`).

## Crossing report

The hand-off report of run 61 (`make crossing-report`, `build/flow/views/ipcd_crossings.txt`),
from the final layout of release 1.4 with extracted parasitics: setup slack at SS, hold slack at FF
and the largest latency difference (capture minus launch, at SS) over the register pairs of each
directed pair of synchronous clocks. Paths into clock gate enables are listed in the report but
not judged on the difference.

| Launch | Capture | Endpoints | Setup at SS (ps) | Hold at FF (ps) | Largest difference (ps) | Target |
|---|---|---|---|---|---|---|
| `clk_core` | `clk_half` | 1,763 | 128.1 | 14.6 | 54.5 | 80, met |
| `clk_core` | `clk_quarter` | 429 | 369.8 | 17.9 | 42.2 | 80, met |
| `clk_half` | `clk_core` | 1,896 | 80.1 | 34.2 | -51.2 | 80, met |
| `clk_half` | `clk_quarter` | 8 | 1,172.2 | 30.3 | -3.1 | 80, met |
| `clk_quarter` | `clk_core` | 1,556 | 60.4 | 34.8 | -40.7 | 80, met |
| `clk_quarter` | `clk_half` | 1 | 1,064.4 | 50.3 | 1.0 | 80, met |
| `clk_quarter` | `clk_quarter_out` | 629 | 1,384.2 | 19.0 | 57.9 | 80, met |
| `clk_quarter_out` | `clk_quarter` | 160 | 1,330.1 | 48.6 | -57.9 | 80, met |

## Open items

Nothing of the sign-off command is open at release 1.4. These items stay, each with its figure
and cause:

- Body latency, unmet with 8-byte padding whenever body lines hold buffer tails, and at any
  padding behind dictionary lines that the store has not yet taken: at most 4,444 core cycles for
  every legal stream, 1,401 at worst in the backlog pass of `padding8` (run 66; `signoff/pending`,
  a row of the project's own, with its figures and cause).
- `workload` and `short` stream their case at the four phases of `clk_quarter` by the phase of
  the stream's first beat, but the block's own stalls ahead of a short body can bring its last
  body beat to the same phase in every pass, as `padding8` showed before its source was made to
  place that beat. Those two runs do not check where each message's last body beat lands, so
  their 24-cycle figures may not cover every phase of every message.
- Gate-level time: five of the twelve runs were timed alone on the routed netlist of release 1.4
  (run 63), the longest `wide` at 186 s; `padding8`, which now holds the backlog pass, took at
  most 229 s and the other six at most 91 s beside the other checks of run 66. At release 1.3
  `reset_both` took 424 s alone (run 58), so the machine's speed varies by up to a half and more
  from run to run (`runs/gate_level_alone.rst`), and the aim of 7 minutes holds with margin only
  at today's speed.
- Mutant survivors: 7, 14, 19 and 25 over all modules, and 93, 99 and 103 in control logic,
  within the bars (107 was set aside and redrawn, as in run 56). An own proof stands in for the
  framer's redundant term of mutant 7 (`make mutant-proof`, `runs/mutant_proofs.rst`), and the
  command's own proof of it and its set-aside analysis of 14 stop at their CPU limits, which
  `patience` does not reach.
- A rejected record batch of 128 one-line buffers takes 18 core cycles from its last body beat to
  its last W beat, with the stream stalled for 1 of them (`errors`, run 66). Until commit 77d6582
  the bench's write slave answered at most every other `clk_quarter_out` cycle, which held the
  write master at its 32 open bursts, and the figures were 290 and 261.
- The ECOs' setup repairs keep the release's cells at their size. The new loads of ECO 1 on the
  register file's counters cost their own paths 2 to 3 ps of setup slack (+31.4 ps against +34.2
  ps), and ECO 2 leaves the worst func setup at +31.3 ps.
- The new register of ECO 2 follows `u_sequencer.done_registered` in scan chain 11, so chain 11
  holds one flop more than the others and now shifts without inversion; no pattern set or fault
  coverage is computed for any chain.
- CI took 18.2 minutes on a clean clone of commit 46a4771, 21.2 minutes alone on one of cd1d86b
  and 15.6 minutes alone on one of 774f450 (run 68), around the aim of 20 minutes as the
  machine's speed varies; the mutant check alone takes 9 to 12 minutes.
- What the sign-off checks leave out by their own notes: the drc check runs the deck on 83 of the
  die's 414 windows, the default draw, in run 61 on ECO 2's layout. Runs 43 and 51 to 54 drew
  other windows of the release 1.2 layout (290 of 414 in all, `runs/drc_windows_1_2.rst`), and no
  further seed was run on the layouts of ECO 1 or ECO 2. The markers in the rules that stock
  blocks also break are not judged.
- The macros' power comes from abstract SRAM models, and sign-off adds the Specification's
  estimates to their Liberty views (`doc/integration.rst`, section Macro power).

## Building and testing

The sign-off command `signoff` is required: it is the project's sign-off and runs the
testbench, the early checks and every check of a full run. The tools behind synthesis, the
router, the simulator and the equivalence proof are named in `tools/README.rst`.

The test command is `make ci`. It runs the sign-off command's lock check of the release, its
lock, design, testbench, coverage and mutant checks on the patched copy of ECO 2
(`signoff/ipcd_eco2.toml`), the patched reference model's tests, synthesis, the floorplan and
global placement with their checks, the equivalence proof of the placed netlist against the RTL,
the early sign-off checks on the placed DEF and the floorplan check. The release's RTL and
testbench are locked, so their own results cannot move. `.ci/run` installs what it needs and
calls it.

`make signoff` runs outside CI. It rebuilds the layout of release 1.2 from the committed files to
GDS (`make layout`, which ends with a hold repair of the routed block in both modes,
`flow/eco_hold.tcl`), applies `eco/eco1.patch` to a copy of the RTL and tests, synthesizes the
copy and runs ECO 1 on the routed database (`make eco1`, `flow/eco1.tcl`), applies
`eco/eco2.patch` to a copy of that copy, synthesizes it and runs ECO 2 on ECO 1's routed database
(`make eco2`, `flow/eco2.tcl`), writes the hand-off views of ECO 2's layout (`make views`: GDS,
LEF, netlist, SPEF, one SDC a mode and Liberty at SS, TT and FF in `build/flow/views/`, with the
crossing report `ipcd_crossings.txt` and `.csv` of `make crossing-report`), runs the project's own checks and then the sign-off command's full
run on `signoff/ipcd_eco2.toml`, which records its figures in `runs/signoff.csv`. Last,
`make views-timing` times the hand-off views alone in each mode and holds their worst slacks to
the full run's within 3 ps. The own checks are the floorplan check with the outline and
utilization, `make clock-report` (insertion, skew, and each crossing's latency difference, setup
slack at SS and hold slack at FF), `make cell-share` (SLVT share), `make lef-check` (pins, supply
pins and obstructions of the abstract), the scan shift and four-state reset simulations of the
routed netlist (`make scan-sim`, `make reset-x-sim`), the reset runs of the patched testbench
from random start states (`make reset-random-sim`) and the spare cell script's stop on an open
spare input (`make spares-negative`).
Every step runs, and the target fails if any of them does. `make release` runs the sign-off
command with its release bars on the same layout. Other targets: `make synth`,
`make unit-cells` (cells and registers by unit), `make place`, `make picture` and `make model`
(the Murphi models). Stages are redone when the content of their inputs changes. Outputs go to
`build/`.
