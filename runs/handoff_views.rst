================================
Hand-off views that stand alone
================================

Run 28 is the hand-off of the routed layout of commit f70e650, whose RTL and
flow are those of run 25.
The layout was built once in the main checkout and copied, so the content
stamps took it as current and no stage was redone.
On it were run ``make views``, ``make views-timing``, ``make lef-check`` and
``make clock-report`` with ``THREADS=4``, and the sign-off command once for
slack alone::

  signoff run signoff/ipcd.toml -j 4 --only slack -v --out build/flow/signoff/slack

It ended SIGNOFF PARTIAL with the slack check open on the known shift hold
miss, and gave the same worst slack as run 25, +19.166 ps of setup
(func, SS) and -3.071 ps of hold (shift, FF).

Constraints
===========

The constraints of both modes sourced the sign-off command's helper for the
mean clock arrival from which the port budgets count, so they could not be
read on another system.
``flow/handoff_sdc.tcl`` now reads the files of one mode as sign-off does,
with the slow and the fast corner loaded, and writes them out with each call
of the helper replaced by the register clock pin it chose::

  set core_edge [list -clock clk_core -reference_pin [get_pins {u_walker.u_queue.g_bank[3].entry[12][30]$_DFFE_PP_/CLK}]]
  set pclk_edge [list -clock pclk -reference_pin [get_pins {u_registers.request_data[15]$_DFFE_PP_/CLK}]]
  set scan_edge [list -clock scan_clk -reference_pin [get_pins {u_walker.u_queue.g_bank[1].entry[20][53]$_DFFE_PP_/CLK}]]

Sign-off chooses its pin afresh at each corner (``u_dictionary.read_half``
at SS and ``u_sequencer.slot_vectors[21]`` at FF in func mode), so port paths
differ by the distance of the two pins from the mean.
The worst func hold path starts at ``scan_in[14]``, and it differs by
0.39 ps.

Parasitics
==========

Timed from the first views, the worst func setup slack read 12.71 ps against
19.17 ps at sign-off, on the same path
(``u_walker.vector_position[0][0]`` to ``u_walker.released[8]``).
The same session with the sign-off command's SPEF gave 19.17 ps, so the
difference lay in the flow's extraction.
``flow/handoff_spef.tcl`` now extracts the hand-off SPEF in OpenROAD from
the final DEF, with the platform's rules and its cut resistances (17.2 ohm a
cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9).
Its output equals the sign-off command's SPEF byte for byte, apart from the
date line.

Clock gates in shift mode
=========================

With the kit's Liberty, the shift hold from the views read -2.22 ps against
-3.07 ps, and the sign-off path (``u_scatter.u_realigner.out_side[23]`` to
``u_dictionary.line_delta``) was not found at all.
``scan_en`` holds the SE pin of every unit clock gate at 1, the timer
disables the gate's clock arcs, and 4,450 of the 23,994 register clock pins
have no arrival.
Sign-off reads copies of the sequential Liberty in which the gate's arcs
lose their ``when`` condition.
``make views-timing`` now reads its own run-time copies made the same way
(in ``build/flow/checks/views/liberty``), and fails where a register clock
pin has no arrival.

.. list-table:: Worst slack from the views against sign-off (ps)
   :header-rows: 1

   * - Mode, check, corner
     - Sign-off
     - Flow SPEF, kit Liberty
     - Hand-off SPEF, kit Liberty
     - Hand-off SPEF, gate arcs freed
   * - func, setup, SS
     - 19.17
     - 12.71
     - 19.17
     - 19.17
   * - func, hold, FF
     - 6.05
     - 5.92
     - 6.44
     - 6.44
   * - shift, setup, SS
     - 581.24
     - 578.64
     - 581.24
     - 581.24
   * - shift, hold, FF
     - -3.07
     - -1.39
     - -2.22
     - -3.07

The first two columns of views used the reference pins of their own SPEF.

Abstract
========

``make lef-check`` passed on the abstract of run 28::

  Signal pins by edge: west 147 on M4, north 214 on M5, east 648 on M4, south 121 on M5.
  Supply pin VDD: 7 straps on M9 at x = 9.58, 34.58, 59.58, 84.58, 109.58, 134.58, 159.58 um, and shapes on M8.
  Supply pin VSS: 7 straps on M9 at x = 17.58, 42.58, 67.58, 92.58, 117.58, 142.58, 167.58 um, and shapes on M8.
  Obstruction on M1: 100.0% of the block.   (and alike on M2 to M9)

Crossings
=========

The crossing report of the views passed with a largest latency difference
of 54.4 ps (``clk_core`` to ``clk_half``), worst setup of 56.2 ps at SS
(``clk_quarter`` to ``clk_core``) and worst hold of 13.1 ps at FF
(``clk_core`` to ``clk_half``).
The clock report of the same layout gave the insertion and skew of run 25
(335.7, 377.3 and 362.3 ps; 28.7, 19.0 and 19.5 ps) and a largest crossing
difference of 56.2 ps.
It times with the flow's SPEF, so its setup slacks lie up to 12 ps below
those of the crossing report.

Checks seen to fail
===================

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make views-timing``
     - the slack of views timed with the flow's SPEF
     - exit 1, ``FAIL setup in func at SS: views 12.71 ps, sign-off 19.17 ps``
   * - ``make views-timing``
     - shift mode at FF with the kit's sequential Liberty
     - exit 1, ``FAIL shift at FF: 4450 register clock pins without an
       arrival``
   * - ``make lef-check``
     - the abstract with ``s_axis_tvalid`` on M5, one VSS strap moved by
       3 um and the M7 obstruction removed
     - exit 1, with one FAIL line for each
   * - ``make crossing-report``
     - a target of 50 ps, and a hold slack of -2.5 ps written into the FF
       rows
     - exit 1, four pairs over 50 ps; ``FAIL clk_quarter to clk_core
       (register): hold slack -2.5 ps``
   * - ``make clock-report``
     - the same FF rows
     - exit 1, ``FAIL clock_crossing_clk_quarter_clk_core  hold slack
       -2.5 ps``

Each bad input was given to the check's script by hand, outside make.

Not checked
===========

The Liberty models were not compared with flat timing of the block.
The hand-off SDC was read into OpenSTA and the router's timer, not into a
commercial timer or at the chip level with ``read_spef -path``.
The abstract check takes the pin edges and layers of ``flow/pins.tcl``, not
the spans within each edge.
OpenSTA stopped with a segmentation fault on the crossing script, which
therefore runs in the router's timer, as the clock report does.

Run 33: the views of the command path's layout
==============================================

Run 33 rebuilt the layout from commit 0e32e9a, whose design, constraint and
flow files are those of run 32 (commit bac3c8a), on another machine, with
``make layout THREADS=8`` (6 minutes), then ``make views``,
``make lef-check`` and ``make clock-report`` with ``THREADS=4``, the sign-off
command's slack check (19 minutes) and ``make views-timing``::

  signoff run signoff/ipcd.toml -j 4 --only slack --out build/flow/signoff/slack

The slack check passed all 39 items with +21.26 ps of setup (func, SS) and
+4.13 ps of hold (shift, FF, the output ``clk_quarter_out``), as in run 32,
and the crossing report equals that of run 32 in every figure.
The files of run 32 were not kept, so the two layouts were compared by
these figures only.

.. code-block:: text

   mode   check  corner  views (ps)  sign-off (ps)  difference (ps)
   func   setup  SS      21.26       21.26          +0.00            ok
   func   hold   FF      8.16        8.16           +0.00            ok
   shift  setup  SS      649.11      649.11         +0.00            ok
   shift  hold   FF      1.94        4.13           -2.19            ok

The shift hold difference is that of the reference pins: the worst hold
path in both is ``clk_quarter_out`` against ``scan_clk``, whose output
budget counts from the hand-off SDC's reference pin in the views and from
the pin that sign-off chooses at FF.
``make lef-check`` gave the same pins, straps and obstructions as in run 28.
The Liberty models give a ``clk_core`` insertion of 271.6 to 347.1 ps at SS,
208.1 to 260.9 ps at TT and 170.2 to 213.6 ps at FF at an input transition
of 20 ps.
The clock report gives a largest insertion of 331.2, 370.4 and 367.6 ps and
a skew of 22.1, 18.8 and 21.7 ps for ``clk_core``, ``clk_half`` and
``clk_quarter``.
