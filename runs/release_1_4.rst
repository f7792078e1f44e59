===========
Release 1.4
===========

Release 1.4 is ECO 2 on the routed database of release 1.3
(``release_1_3.rst``).
It mends three faults of the dictionary store and the sequencer that a
legal stream or a legal query engine could meet:

- Entries of a dictionary batch whose offsets do not start at 0 pointed o[0]
  bytes below their values, because the store rebased them by 16 times the
  first row minus o[0] while it wrote the values buffer from its byte 0.
  Entries are now rebased by 16 times the first row alone (Specification,
  section Dictionary store).
- The value row count of a BEGIN was formed in 13 bits, so a values buffer of
  8,177 bytes or more, and every larger one after its saturation at 8,191,
  wrapped to 0 rows and passed the overflow check without its values.
  The count is now formed in 14 bits, so every such buffer gives
  DICT_OVERFLOW.
- A ``qe_batch_done`` pulse finished a batch counted at its load into the
  descriptor register, one cycle after the load, so pulses with no batch
  transferred could finish a descriptor that was only offered, and a pulse
  in the cycle of a transfer could finish the batch transferred then.
  A batch now counts for finishing from the cycle after its transfer
  (Interface document, section Handshakes).

The RTL, the testbench and the scripts of releases 1.2 and 1.3 stay as they
are, but for the planner fix below, which leaves ECO 1's plan unchanged, so
that ``make`` rebuilds their databases byte for byte.
The RTL and test changes are the patch ``eco/eco2.patch``, which ``make``
applies to a copy of ECO 1's patched source in ``build/eco2/source``.
The ECO is the stage ``flow/eco2.tcl`` on ECO 1's routed database, with its
own sign-off configuration ``signoff/ipcd_eco2.toml``, which includes the
locked limits of ``signoff/ipcd.limits.toml``.

The change
==========

``ipcd_dictionary`` loads its rebase register with 16 times the batch's
first row and no longer subtracts the first offset, and forms the value row
count from a 14-bit sum.
``ipcd_sequencer`` registers each descriptor transfer
(``transfer_registered``) and counts the released, unfinished batches from
it in place of the pop of the descriptor queue.
The other saturated counts and their sums were read for the same overflow:
the entry count saturates at 1,023 and its sum with the first entry is
formed in 11 bits, the row sum in 11 bits, and the line row count in 7 bits
of at most 64 bytes, so none of them wraps.

Tests
=====

The testbench and the reference model were changed from the documents, and
each new test was run on the RTL of release 1.3 and on the mended RTL, all
twelve runs on both, in the simulator that the sign-off command uses.

- The ``dictionary`` case gains a replacement of id 3 whose offsets are 8,
  12, 15, 20 and 21, with eight bytes ahead of the strings, and a delta of
  id 3 whose offsets also start at 8. The model gives entry i of a batch at
  row r as 16 r + o[i], 16 r + o[i + 1].
- The ``errors`` case gains a replacement of id 0 with one entry of 8,208
  value bytes and a record batch behind it, whose descriptor must carry
  DICT_OVERFLOW in the count of rejected messages and bit 0 of its valid
  vector clear.
- The ``dictionary`` run gains a stream in which a descriptor waits behind
  ``qe_batch_ready`` low while three ``qe_batch_done`` pulses come, a fourth
  comes in the cycle of its transfer, and two replacements of id 5 and a
  record batch follow while id 5 slot 1 is read. The reads must return the
  version of the waiting batch, and the record batch must not be released
  while it is unfinished.

.. code-block:: text

   release 1.3 RTL:
   ERROR 6831.521 ns: stream ran to its end with batch 8 unfinished
   ERROR 6831.521 ns: 1 descriptors released behind batch 8 while it was unfinished
   ERROR 6836.855 ns: dictionary read id 5 slot 1 kind 0 index 0 gave error 0 data 0000000600000000, expected error 0 data 0000000700000000
   ERROR 7067.106 ns: dictionary read id 3 slot 1 kind 0 index 0 gave error 0 data 0000000400000000, expected error 0 data 0000000c00000008
   BENCH FAIL: 22 errors in test dictionary
   ERROR 84497.228 ns: descriptor 19 is 1300040900010000..., expected 1300040900000000...
   BENCH FAIL: 6 errors in test errors

The mended RTL passes all twelve runs.
The batch sink now checks the rule of the descriptor register, that no
descriptor is loaded in the cycle after a load; its former check, that
``qe_batch_valid`` is low in the cycle after every transfer, would have
flagged a legal transfer right after one that had waited.
An APB access to a region entry must now take exactly 5 wait states, as a
register access does.

``padding8`` now streams its case at the four phases of ``clk_quarter`` and
adds 24 batches of one row, with none, one or two whole lines and then 1 to
8 buffer tails of 8 bytes in the last body line, each to a region of its
own (``tb/README.rst`` in the patched copy, section Latency with 8-byte
padding).
It prints the worst latency for each number of tails.

.. list-table:: Core cycles of the changed runs, simulator, seed 1
   :header-rows: 1

   * - Run
     - Release 1.3
     - Release 1.4
   * - ``dictionary``
     - 21,922
     - 24,812
   * - ``errors``
     - 117,107
     - 117,681
   * - ``padding8``
     - 19,582
     - 77,951

Synthesis of the patched copy
=============================

The copy is synthesized by ``tools/synth_eco1.tcl`` with the choices of the
release's synthesis, as for ECO 1.
The netlist has 99,134 cells (99,196 for ECO 1), and 138 of its 145
operators are built as the release built them.
Its registers are those of ECO 1 and ``transfer_registered``; synthesis
keeps the rebase register's 24 bits that are now always 0, because they
have no reset and may hold another value before their first load.
The mapping differs from ECO 1's over much of the design: the next state of
21,415 registers other than the changed ones differs in structure from the
layout's netlist, which the equivalence check proves equal.

The ECO stage
=============

Run 59 is the stage's trials in the working tree, each rerun from ECO 1's
database in about 70 s.
A partial sign-off run on the trial of commit 84300a3, before the new
register joined its scan chain, passed frozen, equiv, rtl, structure,
crossings, slack (+31.3 ps setup, +5.9 ps hold), electrical, placement,
routing, macros, grid and size.

``flow/eco2.tcl`` runs in one session of the router on ECO 1's routed
database (``eco1/6_1_fill.odb``) and follows the steps of ECO 1 without the
spare cells.
The changed registers are the rebase register and the value row count of
the dictionary store and the finish count of the sequencer
(``ECO2_REGISTERS`` in ``flow/eco2.mk``, 48 registers).
``scripts/eco_cones.py`` plans their cones against the layout's netlist,
and the new register is created from its place in the cone of the finish
count.
It becomes the scan flop that the release's scan swap would have made,
takes the clock leaf and test enable of ``u_sequencer.done_registered``
and follows it in scan chain 11, and the stage writes the chain table with
it.

.. code-block:: text

   changed registers    48 of 48 named
   new cells            78
   base nets reused     86
   swept cells          146
   eco2: 78 cells added and 146 removed by the plan
   eco2: wires of 224 nets taken up
   eco2: timing repair added 6 cells, wires of 22 nets taken up

.. code-block:: text

   scene      check     release     routed   repaired
   func_slow  setup       24.33     -45.30      24.33
   func_slow  hold        24.39       2.87      24.39
   func_fast  setup      193.76     188.84     188.81
   func_fast  hold         9.22      -3.18       9.23
   shift_slow setup      548.84     549.59     549.27
   shift_slow hold        24.39       4.63      24.39
   shift_fast setup      726.63     726.97     726.82
   shift_fast hold         8.15      -1.99       8.21

The new enable logic of the rebase register missed setup by 45 ps after
routing, from ``u_dictionary.state`` through the release's inverters into
cells at the sizes of synthesis, with an OR4 and an inverter driving 14 and
28 loads.
In the first layout of the stage the repair changed nothing (-64.9 ps),
because the new cells were locked with the release's.
They are now left free, and the repair sized six of them and met every
endpoint, with the release's cells held in place and size.
Hold needed six buffers.

Two faults of the stage were found in run 59 and mended.
A full adder planned from its carry lost its sum when the sum was planned
in turn, which left five pins undriven (sign-off's structure check); the
planner now keeps both outputs, and ECO 1's plan is unchanged by this, line
for line.
The new register first stood on no scan chain; it now follows its
neighbour in chain 11.

Frozen figures
==============

The frozen check compares the final DEF with release 1.3's and keeps
placement, pins, pin order, outline and the clock tree.
Its ``except`` list names the 146 swept gates and the new register, which
``make eco2-except`` prints from the plan.

.. list-table:: Frozen figures of ECO 2 (sign-off's frozen check, run 61)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 84
   * - cells removed
     - 146
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 413

The targets of ``signoff/ipcd_eco2.toml`` hold them to at most 200 cells
added, 146 removed, and none resized or moved.
The spare cells of ECO 1 were not used: the new logic needs six full adders
and a flip-flop, which the clusters do not hold, and this release may
change the base layers.

Run 60: make signoff, stopped
=============================

Run 60 was ``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a clean clone of
commit ad60536.
The layouts of release 1.2 and of ECO 1 came out equal byte for byte to
their releases (DEF MD5 ``0871761168bb1eb3b79eb820a96465b5`` and
``019ed3ff23d94f418774d3358744f93f``), and ECO 2's DEF equal to that of run
59 (``3936d79555e3fb7f2fd1e0da7a8d3723``).
The bench, coverage and mutant checks then failed on ``padding8``:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 307 s
           fail run/test=padding8: BENCH FAIL: 7 errors in test padding8, after: ERROR 41678.217 ns:
           no record batch of whole-line buffers and 1 tails in its last body line

The bench runs from the project's root, and its runs read the release's
``tests/cases`` there, not the copy's, so the new cases of the patch were
not simulated at all, and ``dictionary`` and ``errors`` passed on the old
ones.
ECO 1 changed no case, so its runs were not affected.
The copy's design file now gives every run ``+cases`` with the copy's
folder (commit 46a4771), and the sign-off command's design and bench checks
then passed in the working tree, with the figures of ``padding8`` by tails.
Run 60 was stopped after its layout checks had passed (frozen, equiv, rtl,
slack, corners, electrical, crossings, lvs and the others that had ended).

Run 61: make signoff
====================

``make signoff THREADS=8 SIGNOFF_THREADS=12`` ran on a clean clone of commit
46a4771 in a folder beside the project's, so that the sign-off command also
compared the limits with the lock, for 67 minutes, with the CI run below
beside its layout steps: the layouts of release 1.2 and of ECO 1, ECO 2 on
them, the final report and GDS, the hand-off views with the crossing report,
every own check, the sign-off command's full run (about 40 minutes at 12
threads) and the timing of the views alone.
``make`` exited with status 0.

The final DEFs of release 1.2 and of ECO 1 are equal byte for byte to those
of their releases (MD5 ``0871761168bb1eb3b79eb820a96465b5`` and
``019ed3ff23d94f418774d3358744f93f``), and ECO 2's final DEF and netlist are
equal byte for byte to those of runs 59 and 60 (DEF MD5
``3936d79555e3fb7f2fd1e0da7a8d3723``).

.. code-block:: text

   PASS  bench        17 of 17 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 516 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  frozen       6 of 6 items passed, 531 s
   PASS  slack        39 of 39 items passed, 584 s
   PASS  drc          3 of 3 items passed, 1973 s
   PASS  gatesim      24 of 24 items passed, 1979 s
   PASS  ir           2 of 2 items passed, 1979 s
   PASS  mutants      2 of 2 items passed, 2145 s
   SIGNOFF PASS ipcd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Figures of run 61 against release 1.3 (run 56)
   :header-rows: 1

   * - Figure
     - Run 56 (release 1.3)
     - Run 61 (release 1.4)
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - setup, hold (ps)
     - +31.4 (func, SS), +5.6 (shift, FF)
     - +31.3 (func, SS), +5.9 (shift, FF)
   * - IR drop, power
     - 1.41% VDD, 2.07% VSS, 84.0 mW
     - 1.41% VDD, 2.07% VSS (13.0 mV), 84.0 mW
   * - insertion delay, largest at SS (ps)
     - 328.7, 371.9, 371.0
     - 327.4, 371.9, 371.0
   * - skew within each domain (ps)
     - 16.9, 18.6, 15.4
     - 15.5, 18.6, 15.6
   * - crossing report, largest difference (ps)
     - 57.7
     - 57.9, every pair met
   * - SLVT share
     - 6.00%
     - 6.00%
   * - standard cells in the final DEF, fill, decap and taps aside
     - 115,956
     - 115,894
   * - cells synthesized (sign-off's count)
     - 99,183
     - 99,121
   * - coverage, lines and branches
     - 97.77%, 96.41%
     - 97.77%, 96.50%
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - body latency, ``workload``, ``short``, ``padding8`` (core cycles)
     - 21, 24, 47
     - 21, 24, 49 (25 to 49 by tails)
   * - frozen: added, removed, resized, moved, nets rerouted
     - 2,941, 472, 0, 0, 2,952 (against release 1.2)
     - 84, 146, 0, 0, 413 (against release 1.3)
   * - drc windows checked
     - 83 of 414, the default draw
     - 83 of 414, the default draw

The mutant survivors are 7, 14, 19 and 25 over all modules and 93, 99 and
103 in control logic, the same as release 1.3's, with 107 set aside and
redrawn as there.
The worst functional setup path is still the register file's counter
(``schemas[0]`` to ``schemas[31]``), and the worst shift hold the output
``clk_quarter_out`` against ``scan_clk``.
The hand-off views timed alone matched the full run within 3 ps (func setup
31.29 ps against 31.30 ps, func hold 7.75 ps, shift setup 560.36 ps, shift
hold 3.63 ps in the views against 5.91 ps).
The own checks passed: the floorplan and scan rules of the placed layout,
the clock report, the cell share, the LEF check, the scan shift simulation of
ECO 2's routed netlist (chain 11 at 1,534 flops, every chain at its length
and polarity), the four-state reset simulation, the reset runs of the patched
testbench from five random starts, and the spare cells' negative test.
``--record`` wrote 28 figures of ``ipcd_eco2`` to ``runs/signoff.csv``.
The longest gate-level runs of the routed netlist took 178 s (``wide``),
146 s (``errors``), 110 s (``padding8``) and 33 s (``dictionary``), each the
longest of its four starts, beside the other checks.

Run 62: make release
====================

``make release SIGNOFF_THREADS=8`` ran on the same clone after run 61, alone,
for 56 minutes, and ``make`` exited with status 0.
The record check compared the run's figures with those that run 61 wrote to
``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1206 s
   PASS  rtl          6 of 6 items passed, 1421 s
   PASS  ir           2 of 2 items passed, 2930 s
   PASS  drc          3 of 3 items passed, 3032 s
   PASS  gatesim      24 of 24 items passed, 3070 s
   PASS  mutants      2 of 2 items passed, 3346 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS ipcd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 63: six runs alone
======================

After run 62, the four longest runs of the bench and the two other changed
runs ran one at a time on the routed netlist of run 61, from their ``.cmd``
files of run 61's gate-level check, start seed 1, with nothing else on the
machine.
All six passed.

.. list-table:: Run 63, alone on the routed netlist of release 1.4
   :header-rows: 1

   * - Run
     - Seconds alone
     - Longest of four starts in run 61
   * - ``wide``
     - 186
     - 178
   * - ``errors``
     - 153
     - 146
   * - ``reset_crossings``
     - 144
     - 136
   * - ``reset_both``
     - 135
     - 131
   * - ``padding8``
     - 104
     - 110
   * - ``dictionary``
     - 37
     - 33

``reset_both`` took 424 s alone at release 1.3 (run 58) on the same number
of cycles, so the machine ran about three times faster here.
Every run stays within the aim of 7 minutes at this speed.

CI
==

``make ci`` runs the lock, design, bench, coverage and mutant checks on
``signoff/ipcd_eco2.toml`` and the tests of ECO 2's patched model, with the
lock check of the release and the flow of release 1.2 through global
placement, its equivalence proof, the early checks and the floorplan check,
as at release 1.3.
``.ci/run`` ran on a clean clone of commit 46a4771 with an empty ``HOME`` in
18.2 minutes (1,091 s), beside the layout steps of run 61, and exited with
status 0.
Every step passed: lock (both configurations), design, bench, coverage,
mutants (26 of 30 and 17 of 20, 634 s), the patched model's tests (116
passed, 1 expected failure), placement, the equivalence proof (EQUIVALENT,
exit 0), the early checks and the floorplan check.
A second clean clone, of commit cd1d86b after the release record, ran
``.ci/run`` alone in 21.2 minutes (1,274 s, the mutant check 707 s) and
exited with status 0, so the aim of 20 minutes is met only on a fast day.

Not run
=======

- Six of the twelve gate-level runs were not timed alone (``workload``,
  ``random_ready``, ``short``, ``reset_core``, ``reset_apb`` and ``cuts``);
  beside the other checks of run 61 they took at most 105 s of their four
  starts (``short``).
- No further drc seed was run on ECO 2's layout: its 83 windows of the
  default draw passed in run 61, and the windows checked on earlier layouts
  do not cover its changes.
- The new register stands in scan chain 11, which the scan shift simulation
  flushes, but no pattern set or fault coverage is computed for any chain.
- ``workload`` and ``short`` do not check where each message's last body
  beat lands, so, as ``padding8`` showed for short bodies before its source
  placed that beat, their four passes may not bring every message to every
  phase of ``clk_quarter``; their 24-cycle figures are those of the phases
  that they reached.
- The spare cells of ECO 1 were not used, and no metal-only change was
  made.
