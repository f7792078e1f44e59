===========
Release 1.0
===========

Release 1.0 is commit c8a5f01.
Its design, constraint and flow files are those of run 32 (commit
bac3c8a), and it adds to the testbench the held pass of the ``dictionary``
run and the ``cuts`` run as the twelfth of the sign-off list
(``tb/README.rst``).
Runs 34 and 35 were made on one clean clone of that commit, in a folder
beside the project's, so that the sign-off command also compared the limits
with the lock.

Run 34 is ``make layout`` (``THREADS=8``), the hand-off views and the
project's own checks, and then ``make signoff SIGNOFF_THREADS=6``, which
found the layout, views and own checks current but for the reset runs from
random starts, which it ran again (all 20 passed), and then ran the sign-off
command's full run and the views' timing against it.
A first ``make signoff`` with ``SIGNOFF_THREADS=2`` was stopped after 22
minutes, in its sign-off run, and started again with 6 threads, to end
sooner once run 35 had left its memory-heavy checks behind.
Run 35 is ``make release``, the sign-off command with its release bars on
the same layout, made while the views and own checks of run 34 were built.
The final DEF of the clone equals that of run 33 byte for byte.

Run 34: make signoff
====================

The sign-off command's full run took 91 minutes with 6 threads, its last
55 minutes alone on the machine, and ended:

::

  OPEN  mutants      1 of 2 items passed, 5468 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN ipcd (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock check passed, and the record check wrote its 18 figures to
``runs/signoff.csv``, which came out equal to the committed file of run 32.
Every own check passed, with the crossing report equal to that of run 33.
``make signoff`` then timed the hand-off views alone against this run and
passed, with the figures of run 33 (func setup 21.26 ps and func hold
8.16 ps equal to sign-off's, shift setup 649.11 ps, shift hold 1.94 ps
from the views against 4.13 ps), and exited 0.

Run 35: the release bars
========================

``make release`` ran ``signoff run signoff/ipcd.toml -j 4 --release`` in
158 minutes, beside the views and own checks of run 34 for its first 45
and the first part of run 34's own sign-off later.
At a release nothing may stay open, so the mutant score, listed in
``signoff/pending``, fails it:

::

  FAIL  mutants      1 of 2 items passed, 9482 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL ipcd (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, the lock and record checks included.
Its figures are those of run 34 below, and its coverage of 97.47% of lines
and 96.19% of branches is the first with the ``cuts`` run in the list.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 32 (bac3c8a)
     - Run 35 (c8a5f01)
   * - worst setup (ps)
     - +21.3 (func, SS)
     - +21.3 (func, SS)
   * - worst hold (ps)
     - +4.1 (shift, FF)
     - +4.1 (shift, FF)
   * - static drop, VSS
     - 1.98%
     - 1.98% (12.5 mV)
   * - placed cells
     - 111,152
     - 111,152
   * - line and branch coverage
     - 97.10%, 95.93%
     - 97.47%, 96.19%
   * - mutants caught
     - 24 of 30, 16 of 20 in control logic
     - 25 of 30, 15 of 20 in control logic
   * - power at SS (mW)
     - 83.3
     - 83.3
   * - router and DRC violations
     - 0, 0
     - 0, 0

Of the five survivors, the framer's ``end_partial`` term at position 5 of
the last-lane search is read only for end positions up to 3, staging macro
4's write enable stuck at ``word_upper`` rewrites the word just written in
place, the dictionary offsets macro's enable stuck on adds reads whose data
shows only on ``qe_dict_rsp_data`` outside ``qe_dict_rsp_valid``, which the
Interface document leaves undefined, and ``b_ready_seen`` stuck at 1 differs
only on the first two ``clk_quarter`` edges after a reset, when no burst is
owed a response.
The fifth, ``core_half_next`` without its stop term, shows only with
``test_mode`` high and ``rst_n`` low.
The sign-off command could not prove the first four equivalent within its
time, and no test can catch them under inputs that the interface allows.
