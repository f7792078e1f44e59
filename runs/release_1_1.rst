===========
Release 1.1
===========

Release 1.1 is commit 19aced0.
Against release 1.0 (``release.rst``) it changes the RTL for two rows of
the design review, R23 and R25, and the testbench runs that found them.
Runs 41 and 42 were made on one clean clone of that commit, in a folder
beside the project's, so that the sign-off command also compared the limits
with the lock.

The RTL freeze
==============

The freeze was lifted a second time, for these two rows only.

- R23: with the stream started at each of the four phases of
  ``clk_quarter``, ``short`` measured 25 core cycles at two of them
  (messages 117 and 1), against the target of 24.
  The region entry of a batch's first buffer was read a cycle after the
  buffer's row, and at those phases the command then missed a quarter edge.
  The walker now names the first region from the buffer's index as its row
  is read, two cycles ahead of its item, and the command builder reads that
  entry into a free macro port at the last address mux (commit c1e9e1e).
- R25: a record batch cut by ``s_axis_tlast`` inside its metadata or body
  was released with error 0 and its zero-filled writes advanced its
  regions' offsets, and a cut dictionary batch was accepted.
  The framer now marks a message cut as it leaves, and the walker, the
  command builder, the dictionary store and the sequencer apply that verdict,
  so the cut message ends as one the walker rejected, with STREAM_LOST in a
  record batch's descriptor (commit ed6fa14, Specification, section Cut
  streams).

The testbench gained the four phases in ``short`` and ``workload``, with
the phase of each pass checked at the ports, exact checks of every cut point
in ``cuts`` (a cut inside an 8-byte prefix included), a rejected batch of
128 one-line buffers in ``errors`` and a check from the ports that the
``dictionary`` run's held pass meets the condition it aims at.
Both changed runs were first seen to fail on the RTL of release 1.0 (testbench
notes, section Misses of the release 1.0 RTL).

.. list-table:: Before and after, simulator, twelve runs of the sign-off list
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - RTL of release 1.0
     - RTL of release 1.1
   * - body latency of ``short``, worst of four phases (core cycles)
     - 25
     - 24
   * - body latency of ``workload``, worst of four phases (core cycles)
     - 21
     - 21
   * - ``cuts`` errors
     - 18
     - 0
   * - synthesized cells (``make synth``)
     - 97,738
     - 99,000

The layout
==========

``make layout THREADS=8`` on the clone took 10 minutes from synthesis and
gave a final DEF equal byte for byte to that of a build of the same files in
another folder.
The hold repair of the routed block added 126 buffers and took the shift
hold at FF from -15.2 to +8.1 ps in the flow's own timing.

The cells grew by about 1,300 in synthesis with the two changes (98,987
by the sign-off command's count against 97,738), and the routed layout has
113,479 standard cells without fill, decap and tap cells, 62.0% of the core
at placement.

Run 41: make signoff
====================

``make signoff SIGNOFF_THREADS=6`` rebuilt nothing of the layout, wrote
the hand-off views, ran every own check (all passed) and then the sign-off
command's full run, which took 136 minutes beside run 42 and ended:

::

  FAIL  gatesim      18 of 24 items passed, 8094 s
        fail final/test=short: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
        fail final/test=reset_core: fails from ones: not run, since test=short.seed1 had timed out
  OPEN  mutants      1 of 2 items passed, 8175 s
        fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
  SIGNOFF FAIL ipcd (not signed off): 26 passed; failed: gatesim; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The gate-level run of ``short`` on the final netlist gave no verdict within
the check's 20 minutes.
``short`` now streams its case four times, one pass for each phase of
``clk_quarter`` (321,978 core cycles against 132,630), and the gate-level
runs shared the machine with run 42, so the run did not end in time, and
the check did not run the reset and ``cuts`` runs on the final netlist
behind it.
The runs on the synthesized netlist and the other runs on the final
netlist passed.
A gate-level run that times out is a failure, so the block is not signed
off at release 1.1.
Every other check passed, the lock included, and the record check wrote its
figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 34 (release 1.0)
     - Run 41 (release 1.1)
   * - worst setup (ps)
     - +21.3 (func, SS)
     - +34.2 (func, SS)
   * - worst hold (ps)
     - +4.1 (shift, FF)
     - +5.6 (shift, FF)
   * - static drop, VDD and VSS
     - 1.38%, 1.98%
     - 1.41%, 2.06% (13.0 mV)
   * - line and branch coverage
     - 97.47%, 96.19%
     - 97.59%, 96.23%
   * - mutants caught
     - 25 of 30, 15 of 20 in control logic
     - 24 of 30, 16 of 20 in control logic
   * - body latency, ``workload`` and ``short`` (core cycles)
     - 21, 24 (one phase)
     - 21, 24 (every phase)
   * - power at SS (mW)
     - 83.3
     - 84.0
   * - router and DRC violations
     - 0, 0
     - 0, 0

Run 44 is ``signoff run signoff/ipcd.toml --only mutants -j 4`` on the same
clone with its own ``--out``, started before the full run reached its
mutant check, and it gave the same verdict and survivors (1,246 s).
The draw moved one mutant into the new hint logic: survivor 29, bit 44 of a
buffer's offset ignored in the walker's queue check, would let a buffer
whose offset has that bit set be queued, and no case holds such an offset,
so it needs a better test, which was not written.
The other survivors are those of release 1.0 (``mutant_proofs.rst``), and
the control survivors are 93, 99, 103 and 107.
The mutant row in ``signoff/pending`` of commit 19aced0 still gave the
figures of release 1.0; it was corrected after the run.

Run 42: the release bars
========================

``make release SIGNOFF_THREADS=5`` ran the sign-off command with its release
bars on the same layout in 162 minutes, beside run 41, and ended:

::

  FAIL  gatesim      18 of 24 items passed, 9053 s
  FAIL  mutants      1 of 2 items passed, 9733 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL ipcd (not signed off): 27 passed; failed: mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

Its gate-level run of ``short`` on the final netlist timed out in the same
way, and its mutant check gave the same 24 of 30.
``make signoff`` then timed the hand-off views alone against run 41 and
passed:

::

  mode   check  corner  views (ps)  sign-off (ps)  difference (ps)
  func   setup  SS      34.17       34.17          +0.00            ok
  func   hold   FF      7.70        7.70           -0.00            ok
  shift  setup  SS      559.96      559.96         -0.00            ok
  shift  hold   FF      3.91        5.58           -1.67            ok

Both ``make signoff`` and ``make release`` exited with status 2.

DRC windows
===========

The drc check runs the deck on 83 of the die's 414 windows of 10 um and
draws them anew with ``--seed``.
Run 40 drew the windows of 81 seeds on the layout of release 1.0 without
running the deck (each run was stopped once its window clips were written)
and ran the deck fully for seed 2.
The draw favours windows with many standard cells: over the 81 seeds, 379
windows were drawn at least once and 35 never, most of them inside the
metadata, dictionary and region macros, whose layout is a black box of LEF
pins.
The draw also depends on the layout, since seed 44 drew 74 of the same
windows on the two layouts.
A full cover would take about 26 runs of an hour each with 2 threads, which
was not made.

On the layout of release 1.1 the full run (run 41) drew its 83 windows with
the default seed, and run 43, ``signoff run signoff/ipcd.toml --only drc -j 2
--seed 44`` with its own ``--out``, ran the deck on another 83 in 60 minutes.
Both passed with no marker outside the rules that stock blocks also break
(92,421 such markers in 16 rules in run 43, not judged).
Together they checked 145 of the 414 windows, and the other 269 were not
checked on this layout.

Left out by the checks' own notes
=================================

- drc: 145 of the 414 windows checked on the release layout (runs 41 and
  43), and the markers of the 16 rules that stock blocks also break (91,491
  in run 41) are not judged.
- rtl: not a full proof; 13 of the compare points rest on 64 random runs of
  20,000 cycles, and ``patience`` does not change that (runs 38 and 39).
- rtl compares only with ``scan_en`` at 0, and leaves the scan outputs out.
- gatesim: the reset and ``cuts`` runs were not run on the final netlist
  (above).
- mutants: the proofs stop at their CPU limits, which ``patience`` does not
  raise (runs 36 and 37).
- lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted.

Next steps: the gate-level ``short`` run needs either a shorter case at the
later phases or a longer time-out, and whether ``patience`` raises the
gatesim time-out was not tried; the walker's queue check needs a case with
a buffer offset whose bit 44 is set.
