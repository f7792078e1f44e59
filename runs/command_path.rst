=================================
Command path with trailing checks
=================================

This record is the report that lifted the RTL freeze of commit 236ccf8 for
one change, the command path of the specification's section Body latency.

Reason
======

Run 25 (``make signoff`` on a clean clone of 236ccf8) measured the body
latency at 31 core cycles on the ``workload`` run and 34 on ``short``,
against the target of at most 24.
Both are goals of the locked limits (``bench_body_latency_cycles`` and
``bench_body_latency_short_cycles``), and run 25 left them open:

::

  SIGNOFF FAIL ipcd (not signed off): 24 passed; failed: slack; open: mutants, goals

The data path of a body's last line takes 18 cycles, so the target was lost
on the command path.
A message's first command reached the write master only after the walker had
checked every buffer of the message, and the W channel, which has no spare
cycle at full rate, never made up the late start.

Change
======

The specification's section Body latency now budgets the command path stage
by stage, for the workload from the first body beat and for a short message
from its last body beat, beside the data path.
The checks trail the writes.
The walker passes each buffer of a record batch to the command builder as
soon as its row is read, with the buffers vector streamed ahead of the nodes
vector, and the extractors check the same descriptors behind it.
The message item goes ahead of the buffers and a close item follows them
with the batch's error.
The builder writes only a buffer that passes its own checks, and keeps the
region limit check ahead of each AW.
A batch that the walker rejects leaves its writes above the committed write
offsets of its regions, and the offsets it advanced are restored on demand
at the next read of each region's row.
Dictionary batches keep their order and commands, so the order of dictionary
writes, completion and release is unchanged, and the Murphi models
(``make model``) pass as before.
The interface says what memory and the query engine see for a rejected
record batch and a rejected dictionary batch.

A reading of the change against the requirements and the specification,
worked cycle by cycle through the workload message, a short message, the
wide batch with its buffers ahead of and behind its nodes, and a rejected
message between dictionary batches, gave six cases.
They are rows R19 to R24 of the design review, each with its fix and the run
that covers it.
Two changed the design or the model: the roll-back held the builder three
cycles a region (R20, fixed by the restore on demand), and the model
reported node faults ahead of buffer faults whatever the stream order (R22,
fixed in the model).

Results
=======

The bench figures come from the sign-off command's bench run on each commit
(``signoff run signoff/ipcd.toml --only lock,design,bench,coverage``), and
the cell counts from ``make synth`` and ``make unit-cells``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - 236ccf8 (run 25)
     - a7c0de1
     - 92b2aa3
   * - body latency, ``workload`` (core cycles)
     - 31
     - 21
     - 21
   * - body latency, ``short`` (core cycles)
     - 34
     - 22
     - 24
   * - body latency, ``padding8`` (core cycles)
     - 52
     - 49
     - 49
   * - throughput, ``workload`` (beats per core cycle)
     - 1.0
     - 1.0
     - 1.0
   * - synthesized cells
     - 94,110
     - 97,570
     - 97,738
   * - registers
     - 23,978
     - 24,342
     - 24,453
   * - placed worst setup at SS (ps)
     - not measured
     - +21.6
     - +17.9

The ``short`` figure rose from 22 to 24 at the fix of R20, whose directed
stimulus configures 128 regions ahead of the first batch and moves its phase
against ``clk_quarter``; the worst message is the first batch after the
reset.
Since 92b2aa3 the ``workload`` and ``short`` runs fail any message whose last
W beat comes more than 24 cycles after its last body beat.

Not checked, or open
====================

- The ``short`` figure is measured at the phases of ``clk_quarter`` that its
  messages happen to meet; the others are not measured (R23).
  The run now streams its case at all four phases, and the RTL of commit
  c1e9e1e meets 24 cycles at each (design review, row R23).
- A rejected record batch of many one-line buffers is slow to drain: with
  128 one-line buffers in 64 columns the batch's own last W beat came 293
  cycles after its last body beat, and with 64 a later short message took
  103 cycles, in runs of a scratch case that is not committed.
  No committed run covered it then, and the cause, the write path's rate
  on one-line buffers, is not analysed.
  The ``errors`` case now holds such a batch, and the ``errors`` run
  measures 292 cycles from its last body beat to its last W beat, with the
  stream stalled for 263 of them (testbench notes, section Rejected batch of
  one-line buffers).
- The 8-byte padding figure stays unmet by design (49 cycles).
- The mutant score fell from 25 to 23 of 30 with the change and is 24 of 30
  after the per-message latency check and the empty nodes vector beyond the
  metadata ring (``signoff/pending``).
