===========================
DRC windows on release 1.2
===========================

The drc check runs the deck on 83 of the die's 414 windows of 10 um, which
``--seed`` draws anew.
The layout of release 1.2 is the DEF of release 1.1 byte for byte, so the
checks of runs 41, 43 and 46 hold for it: 145 windows, the default draw
(runs 41 and 46) and seed 44 (run 43).

The draw
========

Seeds 81 to 100 were drawn on the release layout (the clean clone of run
46) without running the deck.
Each ``signoff run signoff/ipcd.toml --only drc -j 1 --seed N`` with its
own ``--out`` was stopped once its window clips were written, and the
windows were read from the clips' outlines.
The same steps with the default seed and with seed 44 gave exactly the
windows of runs 46 and 43.

Together the 20 seeds drew 362 windows, 219 of them unchecked, and with
the checked ones 364 of the 414.
None of them drew the other 50.
Macros cover at least half of 44 of these, and the check takes a macro's
layout as its LEF pins.
The other six are windows 0, 16, 79, 191, 377 and 407 (numbered by rows
of 18 from the south-west corner).
Taken greedily, these seeds add the most unchecked windows:

.. list-table::
   :header-rows: 1

   * - Seed
     - Unchecked windows it adds
     - Checked after it
   * - 85
     - 52
     - 197
   * - 90
     - 38
     - 235
   * - 83
     - 31
     - 266
   * - 88
     - 24
     - 290
   * - 89
     - 16
     - 306

The deck runs
=============

Runs 51 to 54 ran ``signoff run signoff/ipcd.toml --only drc -j 2 --seed
N``, each with its own ``--out``, on the clean clone of run 46.
Runs 51 to 53 went side by side, beside the CI check of commit 7311326 for
21 minutes, and run 54 (seed 88) started when that check had
ended.
Each drew exactly the windows of its probe, and each passed with no
marker outside the rules that stock blocks also break.

.. code-block:: text

   seed 85  PASS  drc  3 of 3 items passed, 2554 s   93861 markers in 16 rules, not judged
   seed 90  PASS  drc  3 of 3 items passed, 2559 s   92046 markers in 12 rules, not judged
   seed 83  PASS  drc  3 of 3 items passed, 2640 s   93352 markers in 16 rules, not judged
   seed 88  PASS  drc  3 of 3 items passed, 2613 s   92131 markers in 15 rules, not judged

With runs 41, 43 and 46, 290 of the 414 windows of the release layout
are checked, and 124 are not.
The markers in the rules that stock blocks also break are not judged.
