==========================
Gate-level run times alone
==========================

Release 1.2 (commit 543bb81, ``release_1_2.rst``) was signed off with the
twelve testbench runs timed only under the load of the sign-off command.
Run 48 timed each of them alone on the routed netlist of release 1.2.
Two of them missed the aim of 7 minutes a run, a third of the gate-level
check's time-out of 20 minutes, and commit 8bb2f55 shortened them by a
change to the testbench alone.
Run 49 is ``make signoff`` on a clean clone of that commit, and run 50
timed the twelve runs alone again on its routed netlist.

Run 48: the twelve runs alone
=============================

Each run was started from the command line that the gate-level check of
run 46 wrote beside its log (``run.test=NAME.seed1.log.cmd``, start
seed 1, the routed netlist of release 1.2), one run after another, with
nothing else running on the machine.
Every run passed.

.. list-table:: Routed netlist of release 1.2, seconds
   :header-rows: 1

   * - Run
     - Simulated us
     - Alone, seed 1 (run 48)
     - Run 46, seed 1
     - Run 46, four starts
   * - ``errors``
     - 165.2
     - 669
     - 443
     - 443 to 616
   * - ``wide``
     - 159.0
     - 561
     - 608
     - 485 to 609
   * - ``reset_crossings``
     - 82.5
     - 346
     - 190
     - 167 to 238
   * - ``reset_both``
     - 88.9
     - 308
     - 283
     - 233 to 304
   * - ``short``
     - 69.9
     - 286
     - 278
     - 179 to 278
   * - ``workload``
     - 67.5
     - 239
     - 354
     - 235 to 354
   * - ``reset_core``
     - 55.7
     - 227
     - 134
     - 134 to 232
   * - ``cuts``
     - 50.9
     - 167
     - 158
     - 158 to 199
   * - ``random_ready``
     - 45.5
     - 149
     - 120
     - 120 to 223
   * - ``dictionary``
     - 19.2
     - 78
     - 79
     - 57 to 129
   * - ``padding8``
     - 17.4
     - 68
     - 73
     - 57 to 73
   * - ``reset_apb``
     - 6.4
     - 21
     - 17
     - 13 to 26

Alone was not faster than under load.
Eight of the twelve runs took longer alone than the same start in run 46,
where up to twelve simulations ran side by side: ``errors`` simulated 247
ns a second alone and 373 ns a second in run 46, and ``workload`` 282
against 191.
The same binary on the same start therefore varies by up to half in speed
on this machine, whatever runs beside it, and a run meets the aim with
margin only well below 7 minutes.

``errors`` (669 s) and ``wide`` (561 s) missed the aim.
Both configure all 128 regions (516 APB writes), read every configuration
register back (516 reads), run the region rules on all 128 regions (768
accesses) and read the registers at the end.
An access takes 8 ``pclk`` cycles, about 90 core cycles, so these accesses
are nearly all of the two runs.
The two configurations differ only in the size of region 6, the
dictionary shares and the IRQ_ENABLE write of ``errors``, so the read-back
and the rules repeated each other on nearly the same values.

The fix
=======

At commit 8bb2f55, ``errors`` keeps the read-back and ``wide`` keeps the
region rules, so each check still runs once on the full region table.
The read-back stays in ``errors`` because its order (newest write first)
leaves the first region written as the last region entry accessed, so
that a restore mark lost on the entry of the last APB access shows there.
``errors`` still writes ID and clears ERROR_STATUS by writing its bits
back, and both runs still read every register at the end.
``short`` still runs the rules on the regions of its rejected batch while
their restore marks wait.

Before the commit, ``signoff run signoff/ipcd.toml --only
bench,coverage,mutants -j 8`` with its own ``--out`` on the changed
testbench passed: 17 of 17 bench items, coverage 97.77% of lines and
96.40% of branches, and 26 of 30 mutants (16 of 20 in control logic), with
the survivors of release 1.2 (7, 14, 19, 25; 93, 99, 103, 107).

.. list-table:: The two runs before and after
   :header-rows: 1

   * - Run
     - Core cycles, 543bb81
     - Core cycles, 8bb2f55
     - RTL s, 8bb2f55
     - Routed s alone, 543bb81 (run 48)
     - Routed s alone, 8bb2f55 (run 50)
   * - ``errors``
     - 185,859
     - 116,747
     - 2.5
     - 669
     - 279
   * - ``wide``
     - 178,839
     - 132,765
     - 2.2
     - 561
     - 258

Run 49: make signoff
====================

``make signoff THREADS=8 SIGNOFF_THREADS=12`` ran on a clean clone of
commit 8bb2f55, alone on the machine, for 85 minutes, and exited with
status 0.
The final DEF and the routed netlist are those of release 1.2 byte for byte
(DEF MD5 ``0871761168bb1eb3b79eb820a96465b5``), so every figure of the
layout is that of run 46.
Every own check passed, and the hand-off views timed alone matched the full
run as in run 46.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 339 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  gatesim      24 of 24 items passed, 2435 s
   PASS  mutants      2 of 2 items passed, 2614 s
   SIGNOFF PASS ipcd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Coverage stayed at 97.77% of lines and 96.40% of branches, and the mutant
score at 26 of 30 and 16 of 20 in control logic, with the same survivors.
The gate-level check took 2,435 s and the mutant check 2,614 s as the
report gives them, against 3,988 s and 3,936 s in run 46.
On the routed netlist the longest start of ``errors`` took 280 s and of
``wide`` 313 s, against 616 s and 609 s in run 46.
The runs that did not change were faster too (``short`` at most 164 s
against 278 s), so part of the gain is the machine's speed at the time.

Run 50: the twelve runs alone
=============================

Run 50 repeated run 48 on the routed netlist of run 49, from the command
lines that its gate-level check wrote (start seed 1), one run after
another with nothing else on the machine.
Every run passed, and every run finished within the aim of 7 minutes.

.. list-table:: Routed netlist of run 49 (commit 8bb2f55), seconds
   :header-rows: 1

   * - Run
     - Alone, seed 1 (run 50)
     - Run 49, four starts
     - Alone at 543bb81 (run 48)
   * - ``errors``
     - 279
     - 187 to 280
     - 669
   * - ``wide``
     - 258
     - 237 to 313
     - 561
   * - ``short``
     - 215
     - 123 to 164
     - 286
   * - ``reset_both``
     - 210
     - 202 to 301
     - 308
   * - ``reset_crossings``
     - 210
     - 179 to 223
     - 346
   * - ``workload``
     - 140
     - 126 to 181
     - 239
   * - ``reset_core``
     - 103
     - 112 to 158
     - 227
   * - ``cuts``
     - 100
     - 95 to 131
     - 167
   * - ``random_ready``
     - 86
     - 70 to 93
     - 149
   * - ``dictionary``
     - 35
     - 29 to 51
     - 78
   * - ``padding8``
     - 34
     - 32 to 44
     - 68
   * - ``reset_apb``
     - 15
     - 13 to 19
     - 21

The ten runs that did not change ran 1.3 to 2.2 times faster than in run
48 on the same netlist, so the machine's speed accounts for about as much
of the gain as the shorter runs do.
At run 48's speed, ``errors`` and ``wide`` at their new lengths would take
about 420 s each, at the aim and not within it.
