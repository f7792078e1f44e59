===========
Release 1.2
===========

Release 1.2 is commit 543bb81.
It changes no RTL and no layout script against release 1.1
(``release_1_1.rst``).
It shortens the testbench runs so that each of them finishes on the routed
netlist within the gate-level check's time-out, adds the tests that catch
the surviving mutants 29 and 16, and closes three gaps of the bench.
Run 46 was made on a clean clone of that commit, in a folder beside the
project's, so that the sign-off command also compared the limits with the
lock, and nothing else ran on the machine.

Why the gate-level check failed
===============================

In run 41 the gate-level run of ``short`` on the routed netlist gave no
verdict within the check's 20 minutes from any of its four starts.
Streaming its case at the four phases of ``clk_quarter`` had taken it to
321,978 core cycles, and nearly all of them were APB accesses: every pass
wrote all 128 regions (512 registers) although its streams use regions 0
to 23, and the register rules of the first pass rewrote and read them all.
One access takes 8 ``pclk`` cycles, about 90 core cycles.
The release 1.1 bench of the routed netlist, run alone from the sign-off
command's build, took these times (seed 1, two bench builds of the
simulator running beside them):

.. list-table:: Routed netlist, release 1.1 bench
   :header-rows: 1

   * - Run
     - Simulated time
     - Seconds
   * - ``padding8``
     - 17 us
     - 138
   * - ``wide``
     - 159 us
     - 568
   * - ``errors``
     - 220 us
     - 949
   * - ``short``
     - 286 us
     - 1,614

The command line of each gate-level run (the ``.cmd`` beside its log)
carries no time limit, only limits on file size, core files and stack, so
it does not show whether ``patience`` would scale the time-out.
The report gives the limit as 20 minutes.
The mutant check writes a CPU limit into each run's script
(``ulimit -S -t``), taken from the unmutated run's time: 74 s for ``short``
at release 1.1, and 25 to 26 s at release 1.0 with ``patience`` set to 4 or
20 (runs 36 and 37), so ``patience`` does not scale it.
After the changes below every run finished well inside 20 minutes, so
``patience`` is not set.

The testbench
=============

Every check of release 1.1 stays: every message of ``short`` and
``workload`` at each of the four phases, the phase check, every figure with
its value, every exact comparison with the model, the configuration
read-back, the register rules and the reset checks (testbench notes,
section Run lengths).

- ``short`` configures the 24 regions that its streams use, so a pass
  writes 96 registers instead of 512 (321,978 to 78,648 core cycles).
  The register rules still cover the 24 regions of its rejected batch,
  where they see the command builder's restore marks.
- The held pass of ``errors`` runs on a case of its own (a Schema and 40
  one-column batches in two regions) rather than on ``short``, and its quiet
  wait ends 300 core cycles after the 32nd descriptor.
- A stop around a cut in ``cuts`` ends 300 quiet core cycles after the
  expected write beats instead of 1,000.
- ``errors`` ends with a record batch whose first buffer offset has bit 44
  set and no other bit above bit 31 (OUT_OF_BOUNDS), which mutant 29 lets
  through and writes.
- ``reset_apb`` ends with a step in ``test_mode`` with ``scan_en`` low and
  ``rst_n`` held low, on ``scan_clk`` alone: the stream must stop after
  exactly 36 beats, with no write and no descriptor.
  The Interface document (section Ports, Clocks, resets and test) now
  states this.
  Mutant 16 lets the block take 85 beats there.
- ``random_ready`` runs its release 1.1 pass unchanged and then a second
  pass, behind both resets, that writes a region entry again with its own
  value ahead of each record batch, so that 7 of its batches drop the
  region hint and read their entry from their own item.
  A first version with the writes in the only pass lost the hang of mutant
  30, which its traffic had caught, and was replaced.
- ``cuts`` holds ``m_axi_wready`` low for 16 ``clk_quarter_out`` cycles
  ahead of the last two W beats of each cut record batch that writes, and
  checks SCHEMAS exactly: a cut Schema counts once its walk reads the
  header type (Interface document, section Stream format accepted).

The routed netlist's seconds of each run in run 46, and alone afterwards,
are in ``gate_level_alone.rst`` (run 48).
``short`` went from 321,978 to 78,648 core cycles, ``errors`` from 247,613
to 185,859 and ``cuts`` from 68,761 to 57,208, while ``random_ready`` grew
from 29,076 to 51,168 with its second pass.
``errors`` (443 to 616 s) and ``wide`` (485 to 609 s) stay above the aim
of 7 minutes on the routed netlist: each writes, reads back and checks
the rules on all 128 regions (about 1,950 APB accesses), which the bench
keeps as checks.

Run 45: the mutant check on the merged bench
============================================

``signoff run signoff/ipcd.toml --only mutants -j 8`` at commit a17ac5a
(before the second pass of ``random_ready``) caught 25 of 30 and 16 of 20 in
control logic in 789 s, against 8,175 s in run 41.
Mutants 29 (``errors``) and 16 (``reset_apb``) were caught, and mutant 30,
which the release 1.1 ``random_ready`` had hung, survived.
With ``random_ready`` split into two passes (commit 4898533), a mutant bench
built from the same mutated RTL hung on mutant 30 (stopped at 90 s) and
failed on mutant 26, and passed without a mutant.

The layout
==========

Run 46 rebuilt the layout from synthesis in 9 minutes
(``make signoff THREADS=8``), and its final DEF is equal byte for byte to
that of release 1.1 (MD5 ``0871761168bb1eb3b79eb820a96465b5``), as is the
routed netlist.
The GDS differs only in the date in its header.
Every figure of the layout, the hand-off views and the crossing report is
therefore that of run 41.

Run 46: make signoff
====================

``make signoff THREADS=8 SIGNOFF_THREADS=12`` ran alone on the machine for
110 minutes: the layout, the hand-off views with the crossing report, every
own check (all passed, the four-state reset runs from five random starts
of the routed netlist included), the sign-off command's full run (75
minutes at 12 threads) and the timing of the views alone.
``make`` exited with status 0.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 479 s
   PASS  mutants      2 of 2 items passed, 3936 s
   PASS  gatesim      24 of 24 items passed, 3988 s
   SIGNOFF PASS ipcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of run 46 against run 41
   :header-rows: 1

   * - Figure
     - Run 41 (release 1.1)
     - Run 46 (release 1.2)
   * - verdict
     - SIGNOFF FAIL (gatesim; mutants open)
     - SIGNOFF PASS
   * - gate-level runs passed, synthesized and routed netlist
     - 12 and 6 of 12, ``short`` timed out
     - 12 and 12 of 12, longest 616 s
   * - mutants caught, all and control
     - 24 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - coverage, lines and branches
     - 97.59%, 96.23%
     - 97.77%, 96.40%
   * - mutant check, seconds that the report gives
     - 8,175 (beside run 42)
     - 3,936
   * - gate-level check, seconds that the report gives
     - 8,094 (beside run 42)
     - 3,988
   * - setup, hold (ps)
     - +34.2 (func, SS), +5.6 (shift, FF)
     - the same
   * - IR drop, power
     - 2.06% (VSS, 13.0 mV), 84.0 mW
     - the same
   * - drc windows checked on this layout
     - 83 (145 with run 43)
     - the same 83 (145 with runs 41 and 43)

The hand-off views timed alone matched the full run within 3 ps (func setup
34.17 ps and hold 7.70 ps, shift setup 559.96 ps, shift hold 3.91 ps in the
views against 5.58 ps), and the crossing report meets 80 ps on every pair,
the largest difference 57.7 ps (``clk_quarter`` to ``clk_quarter_out``).
``runs/signoff.csv`` is unchanged, since every figure is within 2% of
run 41's.
The mutant check alone took 1,246 s at 4 threads on the release 1.1 bench
(run 44) and 789 s at 8 threads on the merged release 1.2 bench before the
second pass of ``random_ready`` (run 45).

Run 47: make release
====================

``make release SIGNOFF_THREADS=14`` ran on the same clone after run 46,
alone on the machine, for 63 minutes.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2837 s
   PASS  mutants      2 of 2 items passed, 2885 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ipcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
=======

- The twelve runs were not timed one at a time on the routed netlist of
  release 1.2 within runs 46 and 47, which had to run alone.
  Run 48 timed them afterwards (``gate_level_alone.rst``).
- No further drc seed was drawn or run within this release.
  Seeds 81 to 100 were drawn on its layout afterwards, and runs 51 to 54
  ran the deck on four of them (``drc_windows_1_2.rst``).
