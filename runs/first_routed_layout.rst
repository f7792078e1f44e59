=====================
First routed layout
=====================

The flow now runs on from global placement through the clock trees, timing
repair after the tree, global and detailed routing, antenna repair, fill and
the GDS merge (``make layout``), and ``make signoff`` takes the routed block
through the project's own checks and the sign-off command's full run.
Runs 19 to 25 of the table in ``README.rst`` belong to this record.
A whole layout from the synthesized netlist takes about three minutes at
eight threads, and a full sign-off run about 45 minutes at four.

RTL freeze
==========

The RTL is frozen as of commit 236ccf8, whose synthesis gives 94,110 cells
(23,978 registers) and 13,925.5 um2 of cells beside 7,334.5 um2 of macros.
At 54% utilization and an aspect ratio of 1.25 the core is 177.498 um by
221.940 um, and the die, with a margin of 1.08 um, 179.658 um by 224.100 um
(40,261 um2).
From here on an RTL change needs a reason from a report, a review or a
failing test, and its run record names it.

Clock trees
===========

With the platform's buffers the trees were built of RVT cells, 11 levels
deep under ``clk_core``, and the insertion delay missed both targets (run
19).
The clock buffers are now SLVT (``CTS_BUF_LIST`` in ``flow/layout.mk``),
as the specification's clock structure asks.

Run 20 showed two faults of the clock generator.
Timing repair at placement had cloned the ``pclk`` and ``clk_half`` test
muxes onto groups of their loads (37 and 17 clones), so the ``pclk`` delay
chain at the mux output reached only part of the tree.
The global placer had also pulled the muxes to the ``scan_clk`` pin on the
south edge (129, 55 um), since that net is data to it.
The generator's nine cells are now held as drawn (``flow/floorplan.tcl``),
and its eight root cells are moved to the centroid of the flops ahead of the
electrical repair (``flow/clock_generator.tcl``), here at 88.75, 106.31 um.
The ``pclk`` delay chain is sized from the depth of the trees below their
muxes, which is what shift mode sees, and came to three BUFx2 cells.

.. list-table:: Clock report, latency at SS from the ``clk_core`` port (ps)
   :header-rows: 1

   * - Run
     - ``clk_core`` max
     - ``clk_half`` max
     - ``clk_quarter`` max
     - Largest skew
     - Largest crossing difference
   * - 19, RVT clock buffers
     - 444.3
     - 463.9
     - 448.5
     - 23.6
     - 53
   * - 20, SLVT clock buffers (00c7850)
     - 320.6
     - 355.1
     - 364.3
     - 19.6
     - 57.0
   * - 21, single muxes, generator left to the placer
     - 352.0
     - 405.1
     - 404.3
     - 32.0
     - 69.6
   * - 23, generator at the centroid (6f28221)
     - 316.2
     - 356.5
     - 356.4
     - 21.5
     - 51.9
   * - target
     - 350
     - 420
     - 420
     - 80
     - 80

Sign-off findings
=================

The full run on the layout of run 20 (00c7850) failed in four checks.

::

  fail slew/func/SS: 11 pins over; worst _129894_/A1 0.432 ns (at most 0.32)
  fail hold/shift/SS: -0.20494 ns, u_registers.request$_DFFE_PP_/QN to u_registers.u_core.u_request_sync.stage[0]$_DFF_P_/D; 58 of 49265 endpoints miss
  fail output_hold/shift/SS: -0.11033 ns, u_registers.apb_prdata[29]$_DFFE_PP_/QN to apb_prdata[29]; 36 of 877 endpoints miss
  error drop/VDD: power.sources: ['M9', 9.58, 7.58] lies on no wire of VDD

The slew misses were all on the inverted ``test_mode`` net, which the layout
never buffered because the functional constraints held ``test_mode`` by
case analysis.
That case analysis now stands beside the hold of ``scan_en`` in
``constraints/ipcd_func_test.sdc``, which sign-off reads and the layout does
not.
The shift-mode hold misses came from the cloned ``pclk`` mux above.
The M9 straps started each pair with VSS and stood 0.8 um off the feed
points, so ``flow/pdn.tcl`` now starts each pair with VDD at a centre offset
of 8.5 um.
The scan ports had no budget in func mode, and a budget of 0 was refused,
so they now carry 100 ps outside the block.
The exceptions check stopped with an error in that run because a constraint
file was renamed while the run was in progress.

On the layout of run 22 (499e100) the electrical and slack checks passed in
both modes at SS, TT and FF (39 items), and static drop failed on both
rails.

::

  fail drop/VDD: 3.2624 % (at most 3), 20.6 mV at u_scatter.u_builder.u_limits_ram.u_macro (100.333, 56.256)
  fail drop/VSS: 5.9079 % (at most 3), 37.2 mV at u_scatter.u_staging.gen_ram[4].u_ram.u_macro (156.036, 17.664)

No point of either rail dropped less than about 11 mV, even below a bump,
so most of the drop lay between the feed points and M8.
The M8 straps of each rail stood 21.6 um apart, so the current of a feed
point ran up to 10 um along a 1.6 um M9 strap before it met one.
M8 carries no signal, and its straps are now 2.0 um wide (the layer's
widest) at a pitch of 6.4 um.

.. list-table:: Static drop at SS, run 22 against run 24
   :header-rows: 1

   * - Rail
     - M8 at 1.6 um, 21.6 um pitch
     - M8 at 2.0 um, 6.4 um pitch
   * - VDD
     - 3.26%
     - 1.31%
   * - VSS
     - 5.91%
     - 1.97%

Run 24 ran the sign-off command's drop check alone (``--only ir``), with the
workload's power of its own layout.

Run 25
======

Run 25 is ``make signoff`` on a clean clone of commit 236ccf8.
Its layout is identical to that of run 24 in the working copy (same DEF
checksum), every own check passed, and the sign-off command ended with
SIGNOFF FAIL on one item, with mutants and body latency open.

::

  FAIL  slack        38 of 39 items passed, 1252 s
        fail hold/shift/FF: -0.003071 ns (at least 0), u_scatter.u_realigner.out_side[23]$_DFFE_PP_/QN to u_dictionary.line_delta$_DFF_P_/D; 6 of 49265 endpoints miss, by 0.009721 ns in all
  OPEN  mutants      1 of 2 items passed, 3331 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  PASS  ir           2 of 2 items passed, 2495 s
  SIGNOFF FAIL ipcd (not signed off): 24 passed; failed: slack; open: mutants, goals

In shift mode ``scan_clk`` reaches the divided muxes together with the
``clk_core`` mux, while in functional use the divided roots stand 45 ps
behind it, and the layout repairs hold in functional mode alone.
Run 26 put two BUFx2 cells on the ``scan_clk`` input of each divided mux,
which cleared these paths but left ``m_axi_bvalid`` 14 ps short in shift
mode.
Run 27 added 100 ps of layout hold margin on the write master inputs, and
then ``scan_in[0]`` lost its port buffer and the ``pclk`` to ``clk_core``
crossing missed by 3.5 ps at FF (14 endpoints).
Neither change is in the committed flow, and the miss of run 25 stands in
``signoff/pending``.

The project's own checks
========================

Each check ran on the routed layout of run 23 and passed, and each was seen
to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 23
     - Seen to fail on
   * - scan shift through every chain (``make scan-sim``)
     - 16 chains of 1,498 flops, 3,124 shift cycles
     - the chain table with chain 7 one flop short
       (``make scan-sim-negative``)
   * - control outputs known after reset (``make reset-x-sim``)
     - every one-bit output known, 400 core cycles
     - ``rst_n`` held for 2 core cycles (``make reset-x-sim-negative``)
   * - clock report (``make clock-report``)
     - table above, every target met
     - the layout of run 19, exit 1 with
       ``FAIL clock_insertion_clk_core  444.3 ps against at most 350 ps``
   * - SLVT share (``make cell-share``)
     - 5.00% of 106,966 standard cells
     - the routed DEF with every RVT cell renamed SLVT, exit 1 with
       ``FAIL cell_share_slvt  90.01%``
   * - utilization at the floorplan (``make check-floorplan``)
     - 54.0%, core 177.50 x 221.94 um
     - the routed netlist given as the synthesized one, exit 1 with
       ``FAIL utilization at the floorplan 61.2% (target 54%)``
   * - equivalence of the routed netlist (``make equivalence-final``)
     - equivalent, with ``scan_en`` = 0
     - the routed netlist with one AND2 cell (``_095677_``) changed into an
       OR2, exit 2 after 17 minutes with no proof either way, so the target
       fails; no trace of a difference was found

Continuous integration
======================

``.ci/run`` on a clean clone of commit 236ccf8, with an empty home folder
and four threads, passed in 18 min 46 s while run 25 ran beside it.
The testbench, its coverage (97.06% of lines, 95.71% of branches) and the
mutants are now part of it.

Not checked
===========

Routing left 56 global-route edges over their adjusted capacity, all with
free tracks, and detailed routing reported no violation.
The drc check of the sign-off command ran its deck on 83 of the die's 414
windows and left 58,656 markers in rules that stock blocks break too
unjudged.
The macros are black boxes with only a typical timing view, so their paths
are estimates.
