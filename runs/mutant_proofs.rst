===========================================
Mutant proofs, the rtl proof and patience
===========================================

The mutant check replaces a mutant when its proof shows that the mutant
changes no output, or sets it aside when all it changes is a RAM's pins
while idle or reads that no output uses.
At release 1.0 (runs 34 and 35) five of the 30 mutants drawn over all
modules survived, and four of them were thought to be of the kinds that
the proof settles.
The configuration key ``patience`` multiplies the time-outs of the
sign-off command's tools, and the block has about 111,000 cells, so runs
36 and 37 set it to 20 and to 4 in a scratch copy of
``signoff/ipcd.toml`` at commit 3f2f41e (the RTL of release 1.0).
Both ran ``signoff run signoff/ipcd.toml --only mutants -j 4``, each with
its own ``--out``.

Runs 38 and 39 ran ``--only rtl`` on the routed layout of release 1.0,
with ``patience = 4`` and without it, to see whether the key makes the
rtl check a full proof.

Mutants
=======

Both runs drew the same 30 and 20 mutants as run 34 and gave the same
verdicts: 25 of 30 caught (2 others proved equivalent) and 15 of 20 in
control logic, with the same ten survivors.
No mutant was proved or set aside that had not been before, so the draw
put no new mutant in place of a survivor.

The logs show why.
Every proof command line carries the same CPU limit with ``patience`` at
20, at 4 and unset (the equivalence proof ``prlimit --cpu=20``, the
set-aside analysis ``prlimit --cpu=43``), so the key does not reach these
proofs.

.. list-table:: Survivors of the draw over all modules, runs 36 and 37
   :header-rows: 1
   :widths: 8 38 27 27

   * - Mutant
     - Change
     - Equivalence proof
     - Set-aside analysis
   * - 7
     - framer, a term of ``end_partial`` at position 5 stuck at 0
     - no output before the 20 s limit
     - no output before the 43 s limit
   * - 14
     - staging macro 4 write enable stuck at ``word_upper``
     - no output before the limit
     - still searching at 17 s of its own time when the limit ended it
   * - 16
     - ``core_half_next`` without its stop term
     - no output before the limit
     - a difference found in frame 4
   * - 19
     - dictionary offsets macro enable stuck at 1
     - no output before the limit
     - a difference found in frame 2
   * - 25
     - ``b_ready_seen`` stuck at 1
     - no output before the limit
     - no output before the limit

The logs do not say whether the staging and dictionary macros are taken as
a kit's RAM through their wrappers (``ipcd_ram_staging``,
``ipcd_ram_dictionary``).
The set-aside analysis was built for mutants 14 and 19, whose changes lie
on those macros' pins.
For 19 it found a difference two frames in: the offsets macro's read data
reach ``qe_dict_rsp_data`` in every cycle, and the check counts an output
in every cycle, valid or not.
The Interface document defines that port only with ``qe_dict_rsp_valid``,
and in the design it can change outside a response when the dictionary store
reads an entry for a merge, so no test of a held value can be written for
it.
Mutant 16 shows only in ``test_mode`` with ``rst_n`` low, and 25 only with
a write response that AXI forbids, as ``signoff/pending`` gives.

Because the setting does not change the limits, ``patience`` is not set in
``signoff/ipcd.toml``, and the mutant row in ``signoff/pending`` gives the
reason as the command's own.

The rtl proof
=============

.. list-table:: ``--only rtl`` on the routed layout of release 1.0
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - ``patience``
     - Result
   * - 38
     - 4
     - pass in 1,540 s; 24,465 of 24,478 next states proved, 13 of 76,118
       compare points rest on 64 random runs of 20,000 cycles
   * - 39
     - unset
     - pass in 1,747 s; the same figures and the same 13 points

Both runs ran the same proof command, with the same conflict limits, so
``patience`` does not make the rtl check a full proof either.
The 13 points include ``u_dictionary.batch_entry_limit[0]``,
``u_dictionary.batch_value_rows[9]`` and ``u_framer.msg_meta_length[0]``.

Own proof of survivor 7
=======================

Mutant 7 sets the term ``3'(i) < window_count && window[i].last`` of the
framer's last-lane search to 0 at loop position 5, in the logic of
``end_partial``.
``clean_end`` reads ``end_partial`` only where ``end_position`` equals
``need`` - 1, and ``need`` is at most 4, so the term at position 5 should
reach no output.

``make mutant-proof`` makes this mutant in a copy of
``rtl/ipcd_framer.sv`` under ``build/`` and has the equivalence tool prove
it equal to the framer as written, at every output of the module, from a
reset of one ``clk_core`` tick.
The equivalence tool reads the mutant as a synthesized netlist, so the
netlist is first proved equal to the mutant's own text, from the same
reset, and then to the framer.
``make mutant-proof-negative`` makes the same change at position 1, which
``clean_end`` reads, and passes only if the second proof finds a
difference.
``tools/README.rst`` gives the command lines.

.. list-table:: Runs at commit 7c92bd4, 2 threads
   :header-rows: 1

   * - Command
     - Position
     - Verdict
     - Time
   * - ``make mutant-proof``
     - 5
     - equal to the framer from reset
     - 10 s
   * - ``make mutant-proof-negative``
     - 1
     - differs at ``lost_valid`` in frame 10, so the check passes
     - 33 s

The same script gave a difference at position 2 (``lost_valid``, frame 10)
and position 3 (``lost_valid``, frame 12), and proved position 4 equal,
since ``end_position`` = 4 already leaves ``stream_ends`` low.

Mutant 7 is therefore shown to change no output.
The proof stands beside the mutant check and does not change its count,
which still lists the mutant as a survivor, because the check's own proof
is still stopped by its CPU limit.
The change that the draw describes was taken to touch ``end_partial``
alone, with ``end_position`` keeping the term, and the variant in which
the term is stuck at 0 for both signals was not proved.

Release 1.2
===========

In run 46 (``make signoff`` on a clean clone of commit 543bb81) the mutant
check caught 26 of 30 and 16 of 20 in control logic, which meets both bars,
so the mutant row left ``signoff/pending``.
Mutant 29 now fails ``errors``, whose case ends with a buffer offset that
has bit 44 set, and mutant 16 fails ``reset_apb``, whose test mode step
takes the stream with ``rst_n`` low (testbench notes, section Surviving
mutants).
Mutant 30 hangs ``random_ready`` as at release 1.1.
The survivors of the draw over all modules are 7, 14, 19 and 25, with the
causes given above, and the own proof of mutant 7 stands as before.
The four survivors in control logic are 93, 99, 103 and 107.
The mutant bench's CPU limits are again taken from the unmutated runs, and
``patience`` stays unset.
