====
Runs
====

Each row is one run of synthesis or of the flow on the full RTL, unless it
says otherwise.
Slack is the worst setup slack of ``clk_core`` in ps, by the synthesis
estimate of the layout for synthesis runs and by the placed timing report
(ideal clocks, placement parasitics) for the others.
The ``clk_half`` and ``clk_quarter`` figures are in the records.
Hold is the worst hold slack over all clocks at placement, with ideal clocks.
For routed runs both are the sign-off command's worst slack over both modes
and the three corners, with extracted parasitics, where a full run was
made, and DRC is the router's own count.
Cells count the standard cells of the netlist at the stage reached, without
taps and macros.
Runs 1 to 17 were made on the working tree over commit 4198b7e, with the
changes that their records describe; the RTL of the framer, scatter,
dictionary, sequencer and registers moved between runs.
The RTL was frozen as of commit 236ccf8 (run 25), and the freeze was lifted
for the command path of the specification's section Body latency
(``command_path.rst``, runs 30 to 32).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Commit
     - Record
   * - 0, earlier RTL with stand-ins for the dictionary units
     - global placement
     - -33.0
     - -35.2
     - not kept
     - 0.0995
     - not routed
     - 22,673
     - 86,759 (synthesis)
     - flow of 73cd7c4
     - ``extractors.rst``
   * - 1, ``EXTRACTORS`` = 4
     - synthesis
     - -346
     -
     -
     -
     - not routed
     - 20,984
     - 95,225
     - 4198b7e
     - ``extractors.rst``
   * - 2, ``EXTRACTORS`` = 2
     - synthesis
     - -189
     -
     -
     -
     - not routed
     - 20,157
     - 89,577
     - 4198b7e
     - ``extractors.rst``
   * - 3, ``EXTRACTORS`` = 3
     - synthesis
     - -6
     -
     -
     -
     - not routed
     - 20,653
     - 93,012
     - 4198b7e
     - ``extractors.rst``
   * - 4, ``EXTRACTORS`` = 5
     - synthesis
     - -43
     -
     -
     -
     - not routed
     - 21,461
     - 97,394
     - 4198b7e
     - ``extractors.rst``
   * - 5, ``EXTRACTORS`` = 6
     - synthesis
     - -181
     -
     -
     -
     - not routed
     - 21,840
     - 99,466
     - 4198b7e
     - ``extractors.rst``
   * - 6, walker: queue room, slot loads, body length copy
     - synthesis
     - -27
     -
     -
     -
     - not routed
     - 21,011
     - 95,043
     - working tree
     - ``walker_synthesis.rst``
   * - 7, first placement of the full RTL
     - global placement
     - -141.9
     - -1,129.4
     - not kept
     - 0.0989
     - not routed
     - 23,749
     - not counted
     - working tree
     - ``placement_repair.rst``
   * - 8, run 7 with the electrical repair
     - placement, electrical repair
     - -6.4
     - -6.4
     - not kept
     - 0.0989
     - not routed
     - 23,777
     - 102,999
     - working tree
     - ``placement_repair.rst``
   * - 9, CI from a clean copy of the working tree
     - placement, electrical repair
     - -21.9
     - -47.4
     - +19.6
     - 0.0990
     - not routed
     - 23,767
     - 102,885
     - working tree
     - ``clean_ci.rst``
   * - 10, queue count register, one-hot reorder, release from the vector
       position
     - placement, electrical repair
     - -137.6
     - -1,466.3
     - not kept
     - not kept
     - not routed
     - 23,865
     - not counted
     - working tree
     - ``queue_and_setup_repair.rst``
   * - 11, write pointer sums, setup repair at placement
     - placement, setup repair
     - +37.1
     - 0.0
     - not kept
     - not kept
     - not routed
     - 23,723
     - 96,733
     - working tree
     - ``queue_and_setup_repair.rst``
   * - 12, run 11 on the later RTL of the other units
     - placement, setup repair
     - +37.3
     - 0.0
     - +20.4
     - 0.0992
     - not routed
     - 23,787
     - 98,245
     - working tree
     - ``queue_and_setup_repair.rst``
   * - 13, CI from the clean copy of run 9 with the walker, flow and
       Makefile of run 12
     - placement, setup repair
     - +17.2
     - 0.0
     - +18.7
     - 0.0995
     - not routed
     - 23,802
     - 103,049
     - working tree
     - ``clean_ci.rst``
   * - 14, ``make ci`` on the RTL after run 13, testbench passing in all
       ten runs
     - placement, setup repair
     - +34.1
     - 0.0
     - +21.0
     - 0.0996
     - not routed
     - 23,851
     - 102,013
     - working tree
     - ``queue_and_setup_repair.rst``
   * - 15, bounds check on the low words
     - placement, setup repair
     - +40.9
     - 0.0
     - +20.4
     - 0.0990
     - not routed
     - 23,806
     - 99,757
     - working tree
     - ``walker_synthesis.rst``
   * - 16, queue discard count formed for both pops; final run
     - placement, setup repair
     - +21.0
     - 0.0
     - +20.9
     - 0.0993
     - not routed
     - 23,857
     - 101,764
     - working tree
     - ``queue_and_setup_repair.rst``
   * - 17, walker count of descriptors out; last run
     - placement, setup repair
     - +35.4
     - 0.0
     - +21.2
     - 0.0988
     - not routed
     - 23,795
     - 101,212
     - working tree
     - ``queue_and_setup_repair.rst``
   * - 18, ``make ci`` from a clean clone of 724347a
     - placement, setup repair
     - +42.4
     - 0.0
     - +28.6
     - not kept
     - not routed
     - 23,837
     - 102,263
     - 724347a
     - ``clean_clone.rst``
   * - 19, layout to GDS, RVT clock buffers
     - GDS
     - not kept
     -
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - cc81c2c
     - ``first_routed_layout.rst``
   * - 20, SLVT clock buffers, full sign-off
     - GDS, sign-off
     - +26.6
     - 0.0
     - -204.9 (shift)
     - not kept
     - not kept
     - 16,999
     - 107,329
     - 00c7850
     - ``first_routed_layout.rst``
   * - 21, clock generator kept single, ``test_mode`` free in the layout
     - GDS
     - not kept
     -
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - working tree
     - ``first_routed_layout.rst``
   * - 22, clock generator at the flops' centroid, full sign-off
     - GDS, sign-off
     - +11.9
     - 0.0
     - +0.6
     - not kept
     - not kept
     - 16,764
     - 106,298
     - 499e100
     - ``first_routed_layout.rst``
   * - 23, scan port budgets, own checks
     - GDS
     - not run
     -
     - not run
     - 56 edges, all with free tracks
     - 0
     - 16,834
     - 106,966
     - 6f28221
     - ``first_routed_layout.rst``
   * - 24, M8 straps at a 6.4 um pitch, static drop alone
     - GDS, drop check
     - not run
     -
     - not run
     - not kept
     - not kept
     - not kept
     - not kept
     - 4ae2236
     - ``first_routed_layout.rst``
   * - 25, ``make signoff`` from a clean clone, frozen RTL
     - GDS, sign-off
     - +19.2
     - 0.0
     - -3.1 (shift, FF)
     - not kept
     - not kept
     - 16,788
     - 106,275
     - 236ccf8
     - ``first_routed_layout.rst``
   * - 26, ``scan_clk`` delay on the divided muxes, slack and electrical
       alone
     - GDS, sign-off of slack
     - not kept
     -
     - -14.4 (shift, SS)
     - not kept
     - not kept
     - not kept
     - not kept
     - working tree
     - ``first_routed_layout.rst``
   * - 27, run 26 with layout hold margin on the write master inputs
     - GDS, sign-off of slack
     - not kept
     -
     - -6.3 (shift, SS)
     - not kept
     - not kept
     - not kept
     - not kept
     - working tree
     - ``first_routed_layout.rst``
   * - 28, hand-off views of the layout of f70e650, sign-off of slack
       alone
     - GDS, hand-off views, sign-off of slack
     - +19.2
     -
     - -3.1 (shift, FF)
     - not kept
     - not kept
     - not kept
     - not kept
     - f70e650 (layout), 7b312a4 (views)
     - ``handoff_views.rst``
   * - 29, hold repair of the routed block in both modes, slack and
       electrical alone
     - GDS, sign-off of slack and electrical
     - +19.2
     - 0.0
     - +3.3 (shift, FF)
     - not kept
     - 0
     - 16,792
     - 106,327
     - 22349d8
     - ``shift_hold_eco.rst``

   * - 30, command path, outline from the new netlist, slack and
       electrical alone
     - GDS, sign-off of slack and electrical
     - +30.9
     - 0.0
     - +3.2
     - not kept
     - 0
     - not kept
     - not kept
     - a7c0de1
     - ``routed_command_path.rst``
   * - 31, ``make signoff`` from a clean clone, command path in the fixed
       outline, stopped after the rtl check
     - GDS, sign-off without mutants and goals
     - +19.0
     - 0.0
     - +3.7 (shift, FF)
     - not kept
     - 0
     - 17,320
     - 111,180
     - 92b2aa3
     - ``routed_command_path.rst``
   * - 32, ``make signoff`` from a clean clone, command path in the fixed
       outline
     - GDS, hand-off views, own checks, sign-off
     - +21.3
     - 0.0
     - +4.1 (shift, FF)
     - not kept
     - 0
     - 17,304
     - 111,152
     - bac3c8a
     - ``routed_command_path.rst``
   * - 33, the layout of run 32 rebuilt from commit 0e32e9a, hand-off
       views, own view checks and sign-off slack
     - GDS, hand-off views
     - +21.3
     - 0.0
     - +4.1 (shift, FF)
     - not kept
     - 0
     - not measured
     - not measured
     - 0e32e9a
     - ``handoff_views.rst``
   * - 34, ``make signoff`` from a clean clone, release 1.0
     - GDS, hand-off views, own checks, sign-off
     - +21.3
     - 0.0
     - +4.1 (shift, FF)
     - not kept
     - 0
     - 17,304
     - 111,152
     - c8a5f01
     - ``release.rst``
   * - 35, ``make release`` on the layout of run 34
     - sign-off with the release bars
     - +21.3
     - 0.0
     - +4.1 (shift, FF)
     - not kept
     - 0
     - 17,304
     - 111,152
     - c8a5f01
     - ``release.rst``
   * - 36, the mutant check alone with ``patience`` = 20 in a scratch copy
       of the configuration
     - sign-off, mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3f2f41e
     - ``mutant_proofs.rst``
   * - 37, as run 36 with ``patience`` = 4
     - sign-off, mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3f2f41e
     - ``mutant_proofs.rst``
   * - 38 and 39, the rtl check alone on the routed layout of release 1.0,
       with ``patience`` = 4 and without it
     - sign-off, rtl only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 3f2f41e
     - ``mutant_proofs.rst``
   * - 40, the drc check alone on the routed layout of release 1.0 with
       ``--seed 2``, and the windows drawn by 81 seeds
     - sign-off, drc only
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off deck)
     - not run
     - not run
     - 3f2f41e
     - ``release.rst``
   * - 41, ``make signoff`` from a clean clone, release 1.1
     - GDS, hand-off views, own checks, sign-off
     - +34.2
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,444
     - 113,479
     - 19aced0
     - ``release_1_1.rst``
   * - 42, ``make release`` on the layout of run 41
     - sign-off with the release bars
     - +34.2
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,444
     - 113,479
     - 19aced0
     - ``release_1_1.rst``
   * - 43, the drc check alone on the layout of run 41 with ``--seed 44``
     - sign-off, drc only
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off deck)
     - not run
     - not run
     - 19aced0
     - ``release_1_1.rst``
   * - 44, the mutant check alone on the clone of run 41
     - sign-off, mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 19aced0
     - ``release_1_1.rst``
   * - 45, the mutant check alone on the merged bench of release 1.2, before
       the second pass of ``random_ready``
     - sign-off, mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - a17ac5a
     - ``release_1_2.rst``
   * - 46, ``make signoff`` from a clean clone, release 1.2
     - GDS, hand-off views, own checks, sign-off
     - +34.2
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,444
     - 113,479
     - 543bb81
     - ``release_1_2.rst``
   * - 47, ``make release`` on the layout of run 46
     - sign-off with the release bars
     - +34.2
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,444
     - 113,479
     - 543bb81
     - ``release_1_2.rst``
   * - 48, the twelve testbench runs alone on the routed netlist of release
       1.2
     - gate-level simulation only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 543bb81
     - ``gate_level_alone.rst``
   * - 49, ``make signoff`` from a clean clone, the testbench with the
       register checks split between ``errors`` and ``wide``
     - GDS, hand-off views, own checks, sign-off
     - +34.2
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,444
     - 113,479
     - 8bb2f55
     - ``gate_level_alone.rst``
   * - 50, the twelve testbench runs alone on the routed netlist of run 49
     - gate-level simulation only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8bb2f55
     - ``gate_level_alone.rst``
   * - 51, the drc check alone on the layout of release 1.2 with
       ``--seed 85``
     - sign-off, drc only
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off deck)
     - not run
     - not run
     - 543bb81
     - ``drc_windows_1_2.rst``
   * - 52, the drc check alone on the layout of release 1.2 with
       ``--seed 90``
     - sign-off, drc only
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off deck)
     - not run
     - not run
     - 543bb81
     - ``drc_windows_1_2.rst``
   * - 53, the drc check alone on the layout of release 1.2 with
       ``--seed 83``
     - sign-off, drc only
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off deck)
     - not run
     - not run
     - 543bb81
     - ``drc_windows_1_2.rst``
   * - 54, the drc check alone on the layout of release 1.2 with
       ``--seed 88``
     - sign-off, drc only
     - not run
     - not run
     - not run
     - not run
     - 0 (sign-off deck)
     - not run
     - not run
     - 543bb81
     - ``drc_windows_1_2.rst``
   * - 55, ECO 1 on the routed database of release 1.2 in the working tree
       (``make eco1``), and the sign-off command's size, structure, equiv,
       rtl, frozen and layout checks on it, before the testbench patch
     - ECO, GDS, sign-off checks in part
     - +31.4
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,673
     - 115,956
     - f1ae389
     - ``release_1_3.rst``
   * - 56, ``make signoff`` from a clean clone of release 1.3: the layout
       of release 1.2, ECO 1 on it, the hand-off views, own checks and the
       sign-off command on ``signoff/ipcd_eco1.toml``
     - GDS, hand-off views, own checks, sign-off
     - +31.4
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,673
     - 115,956
     - 39eb74d
     - ``release_1_3.rst``
   * - 57, ``make release`` on the clone of run 56
     - sign-off with the release bars
     - +31.4
     - 0.0
     - +5.6 (shift, FF)
     - not kept
     - 0
     - 17,673
     - 115,956
     - 39eb74d
     - ``release_1_3.rst``
   * - 58, the four longest testbench runs alone on the routed netlist of
       run 56
     - gate-level simulation only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 39eb74d
     - ``release_1_3.rst``
   * - 59, ECO 2 in the working tree: the stage's trials on ECO 1's
       database, with partial sign-off runs on the result
     - ECO 2 routed, partial sign-off
     - +31.3
     - 0.0
     - +5.9 (shift, FF)
     - not kept
     - 0
     - 17,667
     - 115,896
     - 84300a3
     - ``release_1_4.rst``
   * - 60, ``make signoff`` from a clean clone of ad60536, stopped after the
       bench read the release's test cases
     - GDS, hand-off views, own checks, part of the sign-off run
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
     - ad60536
     - ``release_1_4.rst``
   * - 61, ``make signoff`` from a clean clone of release 1.4: the layouts
       of release 1.2 and ECO 1, ECO 2 on them, the hand-off views, own
       checks and the sign-off command on ``signoff/ipcd_eco2.toml``
     - GDS, hand-off views, own checks, sign-off
     - +31.3
     - 0.0
     - +5.9 (shift, FF)
     - not kept
     - 0
     - 17,667
     - 115,894
     - 46a4771
     - ``release_1_4.rst``
   * - 62, ``make release`` on the clone of run 61
     - sign-off with the release bars
     - +31.3
     - 0.0
     - +5.9 (shift, FF)
     - not kept
     - 0
     - 17,667
     - 115,894
     - 46a4771
     - ``release_1_4.rst``
   * - 63, six testbench runs alone on the routed netlist of run 61
     - gate-level simulation only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 46a4771
     - ``release_1_4.rst``
   * - 64, the twelve testbench runs of the patched copy by hand, with
       the backlog pass of ``padding8``
     - simulation of the RTL only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 75ede3e
     - ``body_latency_backlog.rst``
   * - 65, ``make signoff`` from a clean clone of 77d6582, stopped after
       the design check failed on 13 bench runs
     - GDS, hand-off views, own checks, part of the sign-off run
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - 17,667
     - 115,894
     - 77d6582
     - ``body_latency_backlog.rst``
   * - 66, ``make signoff`` from a clean clone of 75ede3e: the layouts of
       release 1.4 rebuilt, the hand-off views, own checks and the
       sign-off command on ``signoff/ipcd_eco2.toml``
     - GDS, hand-off views, own checks, sign-off
     - +31.3
     - 0.0
     - +5.9 (shift, FF)
     - not kept
     - 0
     - 17,667
     - 115,894
     - 75ede3e
     - ``body_latency_backlog.rst``
   * - 67, ``make release`` on the clone of run 66
     - sign-off with the release bars
     - +31.3
     - 0.0
     - +5.9 (shift, FF)
     - not kept
     - 0
     - 17,667
     - 115,894
     - 75ede3e
     - ``body_latency_backlog.rst``
   * - 68, ``.ci/run`` on a clean clone with an empty ``HOME``
     - placement, early sign-off checks
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not kept
     - not kept
     - 774f450
     - ``body_latency_backlog.rst``
