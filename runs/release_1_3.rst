===========
Release 1.3
===========

Release 1.3 is commit 39eb74d, ECO 1 on the routed database of release 1.2
(``release_1_2.rst``).
It adds the read-only register REVISION at 0x024 (Interface document,
section APB registers) and 156 clusters of spare cells for later changes of
the metal layers alone (Specification, section Revision and spare cells).
The RTL, the testbench and the layout scripts of release 1.2 stay as they
are, so that ``make`` rebuilds its database.
The RTL and test changes are the patch ``eco/eco1.patch``, which ``make``
applies to a copy in ``build/eco1/source``, and the ECO is the stage
``flow/eco1.tcl`` on the hold-repaired database of release 1.2, with its own
sign-off configuration ``signoff/ipcd_eco1.toml``.

The change
==========

The patch adds ``ipcd_metal_revision``, the wrapper of the metal revision's
tie cells, and the REVISION word to the read logic and the address decode
of ``ipcd_registers_core``: address 9 (0x024) is now mapped and not
writable, so a write to it is ignored without ``apb_pslverr``.
The testbench reads REVISION with its exact value after every reset and in
the random reads during traffic, writes it with every bit inverted and reads
it again, and moves the unmapped-address checks to 0x028.
The reference model maps REVISION, and its tests cover the read, the write
and the unmapped word after it.

Synthesis of the patched copy
=============================

The patched RTL is synthesized by ``tools/synth_eco1.tcl``, which is the
release's synthesis script as it stands, steered by the operator choices of
the release's own synthesis.
That synthesis is run again to write the choices, and ``make`` stops if its
netlist is not equal to the release's.
The patched netlist has 99,196 cells (98,987 at release 1.2), against the
locked ceiling of 100,000, and 146 of its 147 operators are built as the
release built them.
The cells are still drawn anew over much of the design: the next state of
19,405 registers other than the changed ones differs in structure from the
layout's netlist.
The equivalence check decided every point against this netlist, so the
synthesis needed no further setting.

The ECO stage
=============

``flow/eco1.tcl`` runs in one session of the router on the release's
hold-repaired database (``base/6_1_fill.odb``, the same DEF byte for byte
as release 1.2's in run 56).

1. The changed registers are found by name: the 32 bits of the read data
   register and the error response of the register file (``ECO_REGISTERS``
   in ``flow/eco1.mk``).
2. ``scripts/eco_cones.py`` takes their fan-in cones from the synthesized
   patched netlist and compares every net of them by structure with the
   layout's netlist, written from the database in the same session, and
   with the release's synthesized netlist under the names that the layout
   kept.
   Structure is compared from registers, macros, ports and constants
   forward, through buffers and inverter pairs, with the inputs of
   commutative cells in a fixed order.
   A net whose structure the layout already holds is reused, and the rest
   of the cone becomes new cells.
   Gates of the layout that drive nothing once the registers take their new
   inputs are swept.
3. The new cells start where the cells that drive them and read them stand,
   each unused revision tie beside its twin, and are legalized on free
   sites with every other cell locked.
4. ``flow/eco1_spares.tcl`` adds the spare clusters.
5. The wires of every net that gained or lost a pin are taken up, and the
   router routes them again incrementally.
6. The new logic's setup is repaired with every cell of the release held at
   its size, keeping the release's worst setup slack in hand, and then hold
   is repaired as the release's hold stage repairs it, at 8 ps, with the
   routed wires taken up and routed again where the repair changed a net.
7. Filler cells go back into the gaps, and the stage fails on any negative
   slack or any cell of the release that moved or changed its size.

.. code-block:: text

   eco1: 33 registers take new next-state logic
   changed registers    33 of 33 named
   new cells            557
   base nets reused     812
   swept cells          472
   eco1: 557 cells added and 472 removed by the plan
   eco1: wires of 1983 nets taken up
   eco1: timing repair added 208 cells, wires of 347 nets taken up

The slack table of the stage, in ps, from the router's own timer with
extracted parasitics (the release, the change after its routing, the block
after the repair):

.. code-block:: text

   scene      check     release     routed   repaired
   func_slow  setup       26.63    -155.91      24.33
   func_slow  hold        24.39      24.38      24.39
   func_fast  setup      193.79     193.78     193.76
   func_fast  hold         9.14       9.24       9.22
   shift_slow setup      548.85     549.16     548.84
   shift_slow hold        24.39      24.38      24.39
   shift_fast setup      726.63     726.77     726.63
   shift_fast hold         8.14       8.02       8.15

The new read logic missed setup by 156 ps after its routing, because its
cells stand at the sizes of synthesis and its cone spans the register file.
The repair buffered it and met every endpoint, and the new loads on the
register file's counters cost their own paths some slack, as the table
shows (the worst ``clk_core`` path, to ``u_registers.u_core.schemas[31]``,
went from the release's 26.6 ps to 24.3 ps).
Hold needed no buffer.

Frozen figures
==============

The frozen check compares the final DEF with release 1.2's and keeps
placement, pins, pin order, outline and the clock tree.
Its ``except`` list names the 472 swept gates, which ``make eco1-except``
prints from the plan.
Filler and decap cells are not counted by the check: the stage took 3,170
of them out and put 2,453 back.

.. list-table:: Frozen figures of ECO 1 (sign-off's frozen check, run 56)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 2,941
   * - cells removed
     - 472
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 2,952

The final DEF holds 2,949 cells that release 1.2 lacks, fill aside: 541
gates of new logic, 8 TIELO and 8 TIEHI cells of the metal revision, 2,184
spare gates and ties, and 208 repair buffers.
The check counts 8 fewer, as many as the TIEHI cells, which have no net
yet.
The targets of ``signoff/ipcd_eco1.toml`` hold them to at most 3,000 cells
added, 472 removed, and none resized or moved.

The spare cells
===============

``flow/eco1_spares.tcl`` placed 156 clusters of 11 spare gates and 3 TIELO
cells each.

.. code-block:: text

   eco1_spares: 113564 logic cells, 7804 of them control and 4394 data path cells located by name
   eco1_spares: 1716 spare gates and 468 ties in 156 clusters
   eco1_spares: 120 clusters at control cells, 81 by bisection and 39 for the reach, and 36 on the grid
   eco1_spares: spare gates 1.51% of the 113564 logic cells, with ties 1.92%
   eco1_spares: cells of a cluster within 4.38 um of its center, 2.50 um on average
   eco1_spares: control cells to the nearest cluster: largest 9.86 um, mean 4.45 um
   eco1_spares: data path cells to the nearest cluster: largest 19.32 um, mean 8.08 um
   eco1_spares: 0 spare cells in a macro halo, 0 in the core's edge rows

The structure check of the sign-off command passed with the spares' open
outputs and tied inputs, so nothing had to be listed for them, and both
equivalence checks passed with them in the final netlist.

The negative test ``make spares-negative`` leaves one spare input open
(``spare_042_nand3/B``), and the script stops before it writes a database:

.. code-block:: text

   eco1_spares: spare_042_nand3/B is not connected
   Error: eco1_spares.tcl, 410 eco1_spares: 1 faults in the spare cells

Run 56: make signoff
=======================

``make signoff THREADS=8 SIGNOFF_THREADS=12`` ran on a clean clone of
commit 39eb74d in a folder beside the project's, so that the sign-off
command also compared the limits with the lock, alone on the machine, for
92 minutes: the layout of release 1.2 from the committed files, the ECO
stage, the final report and GDS of the ECO, the hand-off views with the
crossing report, every own check, the sign-off command's full run (54
minutes at 12 threads) and the timing of the views alone.
``make`` exited with status 0.

The release's final DEF is equal byte for byte to that of release 1.2 (MD5
``0871761168bb1eb3b79eb820a96465b5``), and the ECO's final DEF and netlist
are equal byte for byte to those of run 55 in the working tree (DEF MD5
``019ed3ff23d94f418774d3358744f93f``).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  coverage     3 of 3 items passed, 624 s
   PASS  frozen       6 of 6 items passed, 636 s
   PASS  slack        39 of 39 items passed, 770 s
   PASS  rtl          6 of 6 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 3027 s
   PASS  mutants      2 of 2 items passed, 3122 s
   PASS  gatesim      24 of 24 items passed, 3164 s
   PASS  ir           2 of 2 items passed, 3211 s
   SIGNOFF PASS ipcd_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of run 56 against release 1.2 (run 46)
   :header-rows: 1

   * - Figure
     - Run 46 (release 1.2)
     - Run 56 (release 1.3)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (frozen added)
   * - setup, hold (ps)
     - +34.2 (func, SS), +5.6 (shift, FF)
     - +31.4 (func, SS), +5.6 (shift, FF)
   * - IR drop, power
     - 1.41% VDD, 2.06% VSS, 84.0 mW
     - 1.41% VDD, 2.07% VSS (13.0 mV), 84.0 mW
   * - insertion delay, largest at SS (ps)
     - 328.6, 370.5, 369.2
     - 328.7, 371.9, 371.0
   * - skew within each domain (ps)
     - 16.9, 18.6, 15.4
     - 16.9, 18.6, 15.4
   * - crossing report, largest difference (ps)
     - 57.7
     - 57.7, every pair met
   * - SLVT share
     - 5.96%
     - 6.00%
   * - standard cells in the final DEF, fill, decap and taps aside
     - 113,479
     - 115,956
   * - cells synthesized (sign-off's count)
     - 99,000
     - 99,183
   * - coverage, lines and branches
     - 97.77%, 96.40%
     - 97.77%, 96.41%
   * - mutants caught, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - body latency, ``workload``, ``short``, ``padding8`` (core cycles)
     - 21, 24, 49
     - 21, 24, 47
   * - rtl check
     - 13 of 76,118 points on random cycles
     - every point proved, no note of random cycles
   * - drc windows checked
     - 83 (290 of 414 with runs 41, 43 and 51 to 54)
     - 83 of 414, the default draw, on the ECO's layout

The mutant survivors are 7, 14, 19 and 25 over all modules and 93, 99 and
103 in control logic, the same as release 1.2's.
Mutant 107, a survivor of release 1.2, was set aside by the check's rule in
this draw and redrawn as 110, which ``reset_apb`` catches.
No mutant of the draw touches REVISION.
The body latency of ``padding8`` is 47 core cycles against 49, because the
REVISION read after each reset starts the stream 90 core cycles later, at
another phase of ``clk_quarter`` (``tb/README.rst`` in the patched copy).

The hand-off views timed alone matched the full run within 3 ps (func setup
31.36 ps and hold 7.70 ps, shift setup 559.96 ps, shift hold 3.58 ps in the
views against 5.56 ps).
The own checks passed: the floorplan and scan rules (16 chains of 1,532 to
1,533 flops), the clock report, the cell share, the LEF check, the scan
shift and four-state reset simulations of the ECO's netlist, the reset runs
of the patched testbench from five random starts, and the spare cells'
negative test.
``--record`` wrote 20 figures of ``ipcd_eco1`` to ``runs/signoff.csv``.
The longest gate-level runs of the routed netlist in the full run took
327 s (``wide``) and 301 s (``errors``) over their four starts.

Run 57: make release
=======================

``make release SIGNOFF_THREADS=8`` ran on the same clone after run 56, for
81 minutes, with the CI run below beside it for its first 25 minutes.
``make`` exited with status 0.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 640 s
   PASS  ir           2 of 2 items passed, 4389 s
   PASS  drc          3 of 3 items passed, 4481 s
   PASS  gatesim      24 of 24 items passed, 4655 s
   PASS  mutants      2 of 2 items passed, 4816 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ipcd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI
==

``make ci`` now runs the sign-off command's lock check on
``signoff/ipcd.toml``, its lock, design, bench, coverage and mutant checks
on ``signoff/ipcd_eco1.toml`` (the patched copy) and the patched model's
tests, in place of the bench, coverage and mutants of ``signoff/ipcd.toml``,
whose RTL and testbench are locked (design review row E2).
It keeps the flow of release 1.2 through global placement, the
equivalence proof of its placed netlist, the early checks and the floorplan
check.

``.ci/run`` ran on a clean clone of commit aa41766 (the release commit and
the notes on the tools after it) with an empty ``HOME`` in 25.1 minutes,
beside run 57, and exited with status 0.
Every step passed: lock (both configurations), design, bench, coverage
(97.77% and 96.41%), mutants (26 of 30 and 17 of 20, 786 s), the patched
model's tests (83 passed, 1 expected failure), placement, the equivalence
proof, the early checks and the floorplan check.
The aim of 20 minutes is missed, as it was at release 1.2 (21.5 to 23
minutes alone): the mutant check alone takes 13 minutes.

Not run
=======

- Only the four longest runs of the patched bench were timed alone on the
  routed netlist of run 56 after run 57 (run 58, below); the other eight
  were not, and their times in run 56 beside the other checks were at most
  206 s (``workload``).
- No further drc seed was run on the ECO's layout: its 83 windows of the
  default draw passed in runs 56 and 57, and the 290 windows checked on
  release 1.2 (``drc_windows_1_2.rst``) do not cover the ECO's changes.
- The ECO's setup repair held every cell of release 1.2 at its size, so the
  new loads on the register file's counters cost their own paths about
  3 ps of setup slack (+31.4 ps against +34.2 ps at sign-off).
- No metal-only change was made with the spare cells or the revision ties;
  the Specification (section Revision and spare cells) describes one.

Run 58: four runs alone
=======================

After run 57, the four longest runs of the patched bench ran one at a time
on the routed netlist of run 56, from their ``.cmd`` files of the full
run's gate-level check, start seed 1, with nothing else on the machine.
All four passed.

.. list-table:: Run 58, alone on the routed netlist of release 1.3
   :header-rows: 1

   * - Run
     - Simulated time
     - Seconds alone
     - Longest of four starts in run 56
   * - ``errors``
     - 104 us
     - 330
     - 301
   * - ``wide``
     - 118 us
     - 351
     - 327
   * - ``reset_crossings``
     - 92 us
     - 338
     - 229
   * - ``reset_both``
     - 92 us
     - 424
     - 239

``reset_both`` missed the aim of 7 minutes (420 s) by 4 s, at 217 ns of
simulated time a second, against its 239 s in run 56 beside the other
checks.
The machine's speed varies by up to a half from run to run
(``gate_level_alone.rst``), and ``reset_crossings`` grew by 11% with the
REVISION read after each of its 93 swept resets.
Every run stays well inside the gate-level check's 20 minutes.
