=============================
Body latency behind a backlog
=============================

Release 1.4 listed the body latency with 8-byte padding as unmet whenever
the last body line holds a buffer tail, at worst 49 core cycles, the worst
of ``padding8`` over 1 to 8 tails in the last line.
That listing did not hold: with tails in every body line the W beats of
earlier lines and batches queue up ahead of a body's last beat, and legal
streams take hundreds of core cycles.
This record gives the measurements that showed it, the bench changes that
measure it, and runs 64 to 68.
The RTL, the netlist and the layout of release 1.4 do not change; the
bound and the scope now stand in the Specification, section Backlog.

Measurements
============

Scratch streams were generated outside the repository from the project's
generator and model and read with ``+cases=DIR`` into a build of the
bench on the patched RTL of release 1.4 (Verilator, ``-O0``), at the four
phases of ``clk_quarter``.
They are not committed; the committed ``backlog`` case holds streams of the
same kinds (below).

- A record batch of 128 tails of 8 bytes (64 nullable int64 columns of one
  null row) measured 738 core cycles.
  Its W beats came every 4 core cycles for the first 60 buffers and every
  8 after them: the bench's write slave offered a write response at most
  every other ``clk_quarter_out`` cycle, so the write master reached its 32
  open bursts and held AW.
  With the slave answering in consecutive cycles the batch measures 466 to
  469 over the four phases.
- Six such batches back to back measured 469, 721, 778, 759, 778 and 759.
  The same batches with no field nodes, which the walker accepts although
  a stream with a schema would not send them, measured up to 842, because
  their metadata is 1 KB shorter and the input drains less of the backlog.
- Batches of 127 tails and one buffer of 7,168 bytes first, then of 127
  tails and one buffer of 4,096 or 6,144 bytes last, in turn, with no field
  nodes, measured up to 1,284: a long
  buffer holds staging lines while the tails ahead of it are written, and
  the tails behind it join the queue.
- Dictionary batches ahead of a record batch add at any padding, because
  the dictionary store takes a values line in 8 core cycles and an offsets
  line in 12 (seen in a scratch trace of the store's handshakes), against 4
  for a W beat.
  Replacements of one-character values are mostly offsets; the committed
  case measures the record batch behind eight of them (below).

The block therefore misses the 24-cycle target in far more cases than the
listing said, and no change to the RTL or layout was made: meeting the
target would need the block to slow its input as the queues fill, or to
write several tails in one beat, which the bus and region layout do not
allow.
The miss is listed with a bound derived from the queues and the worst
measured figure.

Bench changes
=============

Both changes are in ``eco/eco2.patch`` (the testbench, the model's case
generator and the cases of the patched copy) and touch no RTL.

- The write slave offers the next due write response in the cycle after
  one is taken, so responses keep pace with one-beat bursts.
  ``errors`` now measures the drain of its rejected batch of 128 one-line
  buffers at 18 core cycles with 1 stalled (292 and 263 before), and the
  other runs print the same FIGURE lines but for their lengths.
- The new case ``backlog`` holds one record batch of 8 to 128 tails, six
  batches of 128 tails, four batches of 122 tails and two strings of which
  one is 7,168 bytes, and eight dictionary replacements of 254
  one-character values ahead of a batch of 128 tails (8-byte padding) and
  ahead of a batch of a validity buffer and a line (64-byte padding).
  Each stream stands four times and starts at each phase of ``clk_quarter``
  from a quiet block, and every record batch is held to the bound of 4,444
  core cycles (testbench notes, section Backlog of W beats).
  It first stood as a run of its own (commit 77d6582); the sign-off command
  allows twelve runs, so from commit 75ede3e it is a second pass of
  ``padding8``, after both resets and without the configuration read back
  or the region rules.

Run 64: the twelve runs by hand
===============================

On the working tree of commit 75ede3e, the patched copy built as the
testbench notes give (Verilator, ``-O0``) passed all twelve runs, 1.0 to
20.3 s each, with ``+print_latency``.
``padding8`` printed ``body_latency_backlog_cycles 1401`` and the same
figures by tails as in run 61 (25 to 49), and ran 196,905 core cycles
(77,805 before its backlog pass).
``python3 -m pytest tests/test_model.py`` passed (153 tests), and the
generator's ``--check`` found the cases current.
The checks of the backlog pass were seen to fail on bad inputs (testbench
notes, section Backlog of W beats).
The same build with ``backlog`` as a thirteenth run, at commit 77d6582,
had printed the same latencies.

Run 65: make signoff, stopped
=============================

``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a clean clone of commit
77d6582 rebuilt the layouts byte for byte (base 0871761…, ECO 1 019ed3ff…,
ECO 2 3936d795…, netlist a8e6d11d…).
The sign-off command's design check failed on ``bench/runs: 13 runs (at
most 12)``, and the run was stopped after its drc and ir checks had
passed, before the gate-level and mutant checks ended.

Run 66: make signoff
====================

``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a clean clone of commit
75ede3e took 3,544 s and exited with status 0.
The layouts came out byte for byte as in run 61: base 0871761…, ECO 1
019ed3ff…, ECO 2 3936d795… (DEF), netlist a8e6d11d….
The sign-off command on ``signoff/ipcd_eco2.toml`` ended:

.. code-block:: text

   PASS  design       14 of 14 items passed, 267 s
   PASS  bench        17 of 17 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 478 s
   PASS  mutants      2 of 2 items passed, 2025 s
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipcd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Figures equal to run 61's: worst setup +31.3 ps (func, SS), hold +5.9 ps
  (shift, FF), IR drop 2.07%, power 84.0 mW, coverage 97.77% of lines and
  96.50% of branches, mutants 26 of 30 and 17 of 20 in control logic with
  the same survivors (7, 14, 19, 25; 93, 99, 103; 107 set aside).
- The bench figures recorded in ``runs/signoff.csv``:
  ``body_latency_backlog_cycles`` 1,401 (new),
  ``rejected_batch_drain_cycles`` 18 and ``rejected_batch_stall_cycles``
  1 (290 and 261 before); the figures by tails are unchanged.
- Gate-level check on the routed netlist, four starts each beside the other
  checks: ``padding8`` 218 to 229 s, ``wide`` 137 to 154 s, ``errors`` 129
  to 143 s, every other run at most 119 s.
- The hand-off views matched the full run within 3 ps (func setup 31.29
  against 31.30 ps, shift hold 3.63 against 5.91 ps).

Run 67: make release
====================

``make release SIGNOFF_THREADS=12`` ran on the clone of run 66 afterwards,
alone, with the ``runs/signoff.csv`` that run 66 recorded, which commit
774f450 holds.
It took 1,957 s and exited with status 0:

.. code-block:: text

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS ipcd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 68: CI
==========

``.ci/run`` ran alone on a clean clone of commit 774f450 with an empty
``HOME`` after run 67, in 15.6 minutes (934 s), and exited with status 0.
Every step passed: lock (both configurations), design, bench, coverage,
mutants (552 s), the patched model's tests (153 passed, 1 expected
failure), placement, the equivalence proof (EQUIVALENT, exit 0), the early
checks and the floorplan check.

Not run
=======

- ``padding8`` with its backlog pass was not timed alone on the routed
  netlist; run 66 gives its four starts beside the other checks.
- The bound of the Specification, section Backlog, is derived by reading
  the RTL and adds the longest cost of each item; no proof or simulation
  searched for the stream that comes nearest to it, and the scratch
  streams above reached at most 1,284 with record batches and the
  committed case 1,401 with dictionary batches ahead.
- The scratch streams were not committed, and the node-less ones are not
  what a stream with a schema sends.
