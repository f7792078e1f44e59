==========================
ipcd integration notes
==========================

The ipcd block is delivered as a hard macro of 179.658 um by 224.100 um in
ASAP7.
The card's ASIC holds two instances, one behind each ingress DMA engine.
The instances are independent.
Each has its own stream input, query engine port, write master port toward
the memory-fabric bridge, APB slave, interrupt and scan chains.
Each instance decodes a 4 KB APB window (``apb_paddr`` has 12 bits), so the
chip's APB decoder gives the two instances separate bases.

Release 1.4 (run 61) is ECO 2 on the routed database of release 1.3.
It mends three faults of the dictionary store and the sequencer
(``runs/release_1_4.rst``): entries of a batch whose offsets do not start
at 0 now select the bytes of their values (Specification, section
Dictionary store), every values buffer of 8,177 bytes or more gives
DICT_OVERFLOW, and a ``qe_batch_done`` pulse finishes only a batch whose
descriptor was transferred in an earlier cycle (Interface document, section
Handshakes).
The new logic takes 77 gates and one scan flop in place of 146 gates that it
sweeps, and the timing repair added 6 hold buffers.
No cell of release 1.3 moves or changes its size, and the outline, the pins,
the macro placement and the clock tree stay as they are, the new flop on a
leaf of the ``clk_core`` tree aside.

Release 1.3 (run 56) is ECO 1 on the routed database of release 1.2.
It adds the REVISION register at APB address 0x024 (section Revision) and
156 clusters of spare cells for later changes of the metal layers alone,
with 1,716 spare gates and 468 tie cells (Specification, section Revision
and spare cells).
ECO 2 did not use them: its new logic needs six full adders and a flip-flop,
which the clusters do not hold.

Figures below name the run they come from (``runs/README.rst``).
Run 61 is ``make signoff THREADS=8 SIGNOFF_THREADS=12`` on a clean clone of
commit 46a4771.
It rebuilds the layouts of release 1.2 and of ECO 1 from the committed
files, each final DEF equal byte for byte to that of its release, makes
ECO 2 on ECO 1's database, writes the hand-off views of ECO 2's layout,
runs the project's own checks and the sign-off command's full run with
ECO 2's configuration (``signoff/ipcd_eco2.toml``), and then times the views
alone against that run.
Run 61 ended SIGNOFF PASS with 29 checks passed, and ``make`` exited with
status 0.
The release bars of the sign-off command (``make release``) are not part
of run 61: run 62 ran them on the same clone afterwards and ended SIGNOFF
PASS with 30 checks passed.
Where a figure comes from an earlier run, that run is named.

Release 1.2 is commit 543bb81 (run 46, ``runs/release_1_2.rst``).
It changed only the testbench against release 1.1 (commit 19aced0, runs 41
and 42, ``runs/release_1_1.rst``), and kept its layout, the final DEF equal
byte for byte.
Run 46 and run 47, ``make release`` on the same clone, ended SIGNOFF PASS.
Release 1.1 changed the RTL against release 1.0: it rejects a message cut
by ``s_axis_tlast`` with STREAM_LOST (Design review, R25) and holds the
short-message latency to 24 core cycles at every phase of ``clk_quarter``
(R23).

Hand-off views
==============

``make views`` writes the views of the routed block into
``build/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``ipcd.gds``
     - layout
   * - ``ipcd.lef``
     - abstract
   * - ``ipcd.v``
     - netlist
   * - ``ipcd.spef``
     - parasitics, one set for every corner
   * - ``ipcd_func.sdc``, ``ipcd_shift.sdc``
     - constraints of the functional and the shift mode
   * - ``ipcd_ss.lib``, ``ipcd_tt.lib``, ``ipcd_ff.lib``
     - Liberty timing models at SS, TT and FF
   * - ``ipcd_crossings.csv``, ``ipcd_crossings.txt``
     - crossing report of the synchronous clocks

The views need nothing from the build machine.
The SPEF is extracted with the platform's rules and cut resistances, as at
sign-off, and equals the sign-off command's own extraction.

Constraints
-----------

Each SDC holds every clock, generated clock, uncertainty, derate, case
analysis, port budget and exception of its mode, and sets the clocks
propagated.
The port budgets of ``s_axis_``, ``qe_``, ``apb_`` and the scan ports, and in
shift mode those of every port, count from the clock's arrival at one
register clock pin of the hand-off netlist
(``-reference_pin``), the pin nearest the mean arrival of its clock at SS
and at FF alike.
The SDC therefore reads only with ``ipcd.v`` linked as the top design.
It sets no units, so the kit's cell Liberty must be read first, which gives
ps and fF.

A timer with ``ipcd.v``, the kit's cell Liberty of one corner, the macros'
Liberty, the SDC of one mode and ``ipcd.spef`` reproduces the sign-off
slack, provided that the clock gates pass their clock in shift mode (see
below).
``make views-timing`` does this in OpenSTA, one corner a session, and fails
where a figure differs from the sign-off figure of the same layout by more
than 3 ps.

.. list-table:: Worst slack from the hand-off views alone against sign-off, run 61 (ps)
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Views
     - Sign-off
     - Difference
   * - func
     - setup
     - SS
     - 31.29
     - 31.30
     - -0.01
   * - func
     - hold
     - FF
     - 7.75
     - 7.75
     - 0.00
   * - shift
     - setup
     - SS
     - 560.36
     - 560.36
     - 0.00
   * - shift
     - hold
     - FF
     - 3.63
     - 5.91
     - -2.28

The worst functional setup path runs inside the register file, from
``u_registers.u_core.schemas[0]`` to ``u_registers.u_core.schemas[31]``,
whose counter also feeds the read logic that ECO 1 rebuilt, as in run 56
(31.36 ps there).
The logic of ECO 2 is on none of the worst paths named here.

The shift hold difference comes from the reference pins, which sign-off
chooses afresh at each corner.
In the views the worst hold path is the output ``clk_quarter_out``, sampled
against ``scan_clk`` with its budget counted from the hand-off SDC's
reference pin.
Sign-off times the same output at 5.91 ps from the pin that it chooses at
FF, its worst shift hold of all, and its worst register path in shift mode
at FF has 5.98 ps, from ``u_walker.g_extractor[0].u_extractor.result[51]``
to ``u_walker.u_reorder.entry_head[0][51]``.
The views are the more pessimistic of the two.
The reference pins of the hand-off SDCs change from release to release, so
the chip must take the SDCs, the netlist and the SPEF of one release
together.
In run 61 the sign-off figures are those of the sign-off command's full run
on the same layout (``build/flow/signoff/full/report.json``).
Outside ``make signoff`` the sign-off command's slack check alone gives
them (section Rebuilding the views).

In shift mode ``scan_en`` holds the test enable (SE) of every unit clock gate
at 1.
The kit's Liberty gives the gate's clock arcs a ``when`` condition on its
enables, and OpenSTA then passes no clock through the gate.
On the layout of run 28, with the kit's files as they stand, 4,450 of the
23,994 register clock pins had no arrival in shift mode, and the shift hold
read -2.22 ps instead of -3.07 ps, because the worst path ended behind the
dictionary's line gate.
``make views-timing`` therefore reads run-time copies of the kit's
sequential Liberty without that condition, as sign-off does, and fails
where any register clock pin has no arrival.
The chip's timer must do the same, or check that it times these registers.

Liberty models
--------------

Each Liberty model is written in a session of its own with one corner
loaded, because with several corners loaded the fast model would take the
slow clock-to-output delays.
The models are timed with ``ipcd_func.sdc`` less the driving cell, which a
model would otherwise count into every arc.
They carry the clock insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk_core``.

Placement and abstract
======================

An instance is placed unrotated, or mirrored about its vertical axis, with
its edges facing the logic it serves: the DMA engine on the west, the query
engine on the north and the bridge on the east.
A mirrored instance swaps the west and east pin edges, and its bump sites
must then be checked again against the chip's bump map.

Neither ECO adds a pin or moves a macro.
The abstract checks of runs 56 and 61 give the pins, supply straps and
obstructions of run 41, so the table holds for all three.

.. list-table:: Signal pins of the abstract, runs 41, 56 and 61
   :header-rows: 1
   :widths: 12 12 14 62

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 147
     - ``s_axis_*``
   * - north
     - M5
     - 214
     - ``qe_batch_*``, ``qe_dict_*``
   * - east
     - M4
     - 648
     - ``m_axi_*``, ``clk_quarter_out``
   * - south
     - M5
     - 121
     - ``apb_*``, ``scan_*``, ``test_mode``, ``rst_n``, ``presetn``,
       ``pclk``, and ``clk_core`` at x = 6.0 um

Signals inside the block route on M1 to M7, and M8 and M9 carry its supply
straps.
The abstract obstructs the whole outline on M1 to M9, so the chip may route
over the block on no layer.
``make lef-check`` checks the pin edges and layers against the floorplan,
the supply straps against the bump columns and the obstructions.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 60

   * - Pin
     - Direction
     - Frequency
     - Source and use
   * - ``clk_core``
     - input
     - 1.125 GHz
     - from the chip PLL to the south-west corner pin of each instance,
       which derives ``clk_half`` and ``clk_quarter`` from it
   * - ``pclk``
     - input
     - 100 MHz
     - APB clock, asynchronous to ``clk_core``
   * - ``scan_clk``
     - input
     - 100 MHz
     - scan shift clock, used only with ``test_mode`` high
   * - ``clk_quarter_out``
     - output
     - 281.25 MHz
     - forwarded write master clock toward the bridge

``clk_core`` and ``pclk`` need no phase relation, and the two instances may
share ``clk_core`` or not.
``clk_core`` must run whenever ``rst_n`` is asserted or released.

Insertion delay
---------------

The chip balances its registers that talk to the block against the
insertion delay of ``clk_core`` inside the block.
The table gives the early and late delay from the ``clk_core`` pin to the
block's registers at an input transition of 20 ps, with the 5% derates of
the constraints, as the Liberty models of run 61 carry it (rising edge).

.. list-table:: ``clk_core`` insertion delay to the block's registers, run 61 (ps)
   :header-rows: 1

   * - Corner
     - Early
     - Late
   * - SS
     - 277.99
     - 352.64
   * - TT
     - 215.40
     - 263.86
   * - FF
     - 180.85
     - 217.51

Against run 56 (release 1.3) every figure is the same within 0.02 ps.

At SS the clock report of run 61 gives a mean latency of 319.2 ps over the
``clk_core`` registers (311.9 to 327.4 ps), 360.6 ps over the ``clk_half``
registers and 354.1 ps over the ``clk_quarter`` registers, against 319.2 ps
(311.8 to 328.7 ps), 360.6 ps and 353.9 ps in run 56.
The port budgets of ``s_axis_`` and ``qe_`` ports count from that mean.
A top balanced to the latency of an earlier stage than the routed block
misses hold at the block's edge, so the chip must use these views.

Crossings inside the block
--------------------------

Every crossing among ``clk_core``, ``clk_half`` and ``clk_quarter`` is timed
at its nearest edge pair, and the latency difference between launch and
capture register is held within 80 ps.
``make crossing-report`` writes the table below from the hand-off views,
and fails where a difference exceeds 80 ps or a slack is negative.

.. list-table:: Crossings of the synchronous clocks, run 61 (ps)
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup at SS
     - Hold at FF
     - Largest difference
   * - ``clk_core``
     - ``clk_half``
     - 1,763
     - 128.07
     - 14.62
     - 54.45
   * - ``clk_core``
     - ``clk_quarter``
     - 429
     - 369.84
     - 17.85
     - 42.20
   * - ``clk_half``
     - ``clk_core``
     - 1,896
     - 80.10
     - 34.15
     - -51.17
   * - ``clk_half``
     - ``clk_quarter``
     - 8
     - 1,172.24
     - 30.32
     - -3.08
   * - ``clk_quarter``
     - ``clk_core``
     - 1,556
     - 60.41
     - 34.82
     - -40.73
   * - ``clk_quarter``
     - ``clk_half``
     - 1
     - 1,064.44
     - 50.29
     - 1.00
   * - ``clk_quarter``
     - ``clk_quarter_out``
     - 629
     - 1,384.17
     - 18.98
     - 57.86
   * - ``clk_quarter_out``
     - ``clk_quarter``
     - 160
     - 1,330.05
     - 48.59
     - -57.86

Against run 56 (release 1.3) every endpoint count is the same, and every
slack and difference lies within 0.7 ps of its figure there.

The ``clk_quarter_out`` rows are the write master's port paths, with the
forwarded clock counted from its pin.
The report also lists the paths into the enables of clock gates, which are
not judged on the difference, because a gate's clock pin lies upstream in
the tree.

Forwarded clock and bridge reset
--------------------------------

``clk_quarter_out`` is ``clk_core`` passed by a clock gate at every fourth
rising edge, and it leaves the block from a leaf of the ``clk_quarter``
tree at the east edge, about 58 ps after the ``clk_quarter`` registers at
SS (runs 41 and 56).
It is high for half a core period, 444 ps of its 3,556 ps period, so the
bridge must use its rising edge only.
The bridge's write port of each instance runs on that instance's
``clk_quarter_out``, and the ``m_axi_`` ports are timed against it at the
block's pin.
The chip routes ``clk_quarter_out`` and the ``m_axi_`` bus to the bridge as
one group, so that the skew between them stays within the bridge's share of
the budget.
The crossing from ``clk_quarter_out`` into the memory fabric's clock lies in
the bridge.

``m_axi_aresetn`` is the block's ``clk_quarter`` reset, exported beside
``clk_quarter_out``.
It falls asynchronously with ``rst_n`` and rises on a ``clk_quarter_out``
rising edge.
The bridge must reset its write port for this instance on
``m_axi_aresetn``, cancelling all open bursts and pending write responses.
It must not reset that port by any other means while the block runs,
because the block would then wait for responses that never come.
``clk_quarter_out`` stops low while ``rst_n`` is asserted and restarts on
the fourth core edge after ``rst_n`` rises, with no shortened pulse at
either end (Interface, section Forwarded clock).

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 58

   * - Pin
     - Direction
     - Domain
     - Minimum length and behaviour
   * - ``rst_n``
     - input
     - ``clk_core``, ``clk_half``, ``clk_quarter``
     - low for at least 8 ``clk_core`` cycles with ``clk_core`` running,
       asserted asynchronously and released through a synchronizer in
       each domain
   * - ``presetn``
     - input
     - ``pclk``
     - low for at least 2 ``pclk`` cycles with ``pclk`` running
   * - ``m_axi_aresetn``
     - output
     - ``clk_quarter_out``
     - the block's ``clk_quarter`` reset, toward the bridge

At power-up and for each later reset, the chip applies the resets with
``clk_core`` and ``pclk`` running.
The two may be asserted and released in either order.
After release, ``m_axi_aresetn`` rises within 9 core cycles of ``rst_n``
rising, and the block takes the first stream beat within 12.
Before the DMA engine starts the stream, software writes the dictionary
shares (DICT_VALUES and DICT_OFFSETS), each region that the stream uses
(base, size and offset) and IRQ_ENABLE.

Reset of one domain alone
-------------------------

A reset of ``rst_n`` alone clears the whole stream path and the register
file.
Beats, messages, commands, unreleased descriptors and pending dictionary
reads are dropped, and the sequence number restarts at 0.
The region table is undefined after the reset, so every region in use and
the registers must be written again before the next stream.
The DMA engine must start the stream again from its first message, and the
query engine must be reset with ``rst_n`` or forget the descriptors and
dictionary reads of the old stream and never report its batches finished.
During a core reset and for 2 ``pclk`` edges after its release, every APB
access ends with ``apb_pslverr`` and data 0.

A reset of ``presetn`` alone clears the APB side of the registers,
``apb_prdata`` and ``apb_irq``.
The register file and the stream are not affected.
An access that was pending when ``presetn`` fell is abandoned, and its
write is performed only if the request had reached the ``clk_core`` side.

Port budgets
============

Each budget is the chip's share of the path, for inputs and outputs alike,
and every minimum delay is 0.
The block keeps its side within the clock period less the budget and the
clock uncertainty.

.. list-table:: Budgets outside the block (ps)
   :header-rows: 1
   :widths: 10 22 38 15 15

   * - Edge
     - Ports
     - Reference, func mode
     - func
     - shift
   * - west
     - ``s_axis_*``
     - ``clk_core``, mean arrival at the block's registers
     - 400
     - 3,000
   * - north
     - ``qe_*``
     - ``clk_core``, mean arrival at the block's registers
     - 490
     - 3,000
   * - east
     - ``m_axi_*``
     - ``clk_quarter_out`` at its pin
     - 1,600
     - 3,000
   * - south
     - ``apb_*``
     - ``pclk``, mean arrival at the block's registers
     - 4,000
     - 3,000
   * - south
     - ``scan_in``, ``scan_out``
     - ``clk_core``, mean arrival at the block's registers
     - 100
     - 3,000

In shift mode every budget counts from the mean arrival of ``scan_clk``, and
``clk_quarter_out`` is sampled as an output.
``m_axi_awready``, ``m_axi_wready`` and ``qe_batch_ready`` enter unregistered
logic inside the block, so the chip must drive them straight from registers
near the pin.
All other inputs are registered at the block's edge.
The inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and the
outputs with a 5 fF load, and a heavier load at the chip needs a buffer
outside the block.
The assertion of ``rst_n`` must reach all synchronizers within one
``clk_core`` period, and that of ``presetn`` within one ``pclk`` period.

Revision
========

Software reads REVISION (0x024) to learn which layout an instance was built
from.
Bits 15:8 hold the base-layer revision, bits 7:0 the metal revision, and
bits 31:16 read 0.
Release 1.3 reads 0x00000100.
A new base-layer revision sets the metal revision back to 0, so software
that depends on a fix compares the base-layer revision first and the metal
revision only when the base-layer revisions are equal.
Releases 1.0 to 1.2 have no REVISION, and a read of 0x024 there ends with
``apb_pslverr`` and data 0, which software can take as base-layer revision
0.

Test modes and scan
===================

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - func
     - 0
     - 0
     - functional clocks, resets active
   * - shift
     - 1
     - 1
     - every clock mux selects ``scan_clk``, resets held released

In functional use the chip ties ``test_mode`` and ``scan_en`` low.
``test_mode`` must never change while the clocks run.
Scan is full scan with 16 chains, from ``scan_in[15:0]`` to
``scan_out[15:0]``, shifting at 100 MHz on ``scan_clk``.
Each chain holds 1,532 to 1,534 flops (24,517 in all), and 3 lockup
latches join the clock trees on chains 0, 12 and 13 (Specification, section
Test modes and scan).
ECO 2 adds one flop to chain 11, which grows from 1,533 to 1,534 flops and
now shifts without inversion, and leaves the other chains as they are.
The scan simulation of run 61 shifted every chain of the routed netlist
with its expected length and polarity.
In shift mode ``m_axi_aresetn`` stays high and the ``m_axi_`` outputs toggle
with the chains, so the chip must hold the bridge in its own reset, or
isolate it, while ``test_mode`` is high.

Power and IR drop
=================

The block has one supply pair, VDD and VSS, signed off at 0.63 V at SS.
Its supply pins are the M9 straps of the abstract, 1.6 um wide, seven of
each rail, in pairs 8 um apart under each bump column.
The chip feeds them through flip-chip bumps on a 50 um grid for each rail,
VDD at x = 12.5 + 50 a and y = 12.5 + 50 b um from the core's south-west
corner and VSS offset by 25 um in both directions.
Over the core of 177.50 um by 221.94 um these are 20 VDD and 12 VSS bumps.
The grid assumes three feed points on the strap of each bump, at the bump's
y and 6 um above and below it, 60 on VDD and 36 on VSS.
``scripts/power_sources.py`` derives them from the floorplan and writes them
to ``signoff/ipcd_power.toml``.
A chip bump map that moves a bump off these sites, or a mirrored instance,
needs a new drop analysis.

.. list-table:: Static drop at SS from the feed points, run 61
   :header-rows: 1

   * - Rail
     - Drop
     - Limit
     - Left for the chip within 3%
   * - VDD
     - 1.41% (8.9 mV)
     - 3%
     - 1.59% (10.0 mV)
   * - VSS
     - 2.07% (13.0 mV)
     - 3%
     - 0.93% (5.9 mV)

The drop is counted from the feed points to each cell, at the workload power
of 84.0 mW per instance (run 61).
Both figures are those of run 56 (release 1.3).
The drop in the chip's grid above the bumps, the bumps and the package adds
to it.
Where the chip holds the whole supply path to 3%, its own levels must
therefore stay within the last column.
A larger chip share needs a tighter block grid, agreed between the two
levels.

Macro power
-----------

The sign-off power check gives each macro instance the internal, switching
and leakage power of its Liberty view and adds the Specification's estimate
for its type (``power.macro_mw`` in ``signoff/ipcd.limits.toml``: 1.2 mW a
staging macro, 2.5 mW a dictionary macro, 1.5 mW the metadata SRAM and
0.8 mW a region macro).
The static drop analysis takes the same sum for every macro instance.

.. list-table:: Power of the 13 macros in the workload run at SS, runs 41 and 56
   :header-rows: 1

   * - Part
     - Power
   * - internal power of the Liberty views
     - 33.3 mW
   * - leakage of the Liberty views
     - 1.7 mW
   * - switching power at the macro pins
     - 0.02 mW
   * - the Specification's estimates, added
     - 17.7 mW
   * - macros in all
     - 52.7 mW of 84.0 mW

The two figures describe the same power and differ in how they were made.
The Liberty views of the kit's abstract SRAM models charge an internal
energy on every clock edge, whether the macro is accessed or not, so their
33.3 mW hardly depend on the workload (2.27 to 3.03 mW for every instance).
The Specification's 17.7 mW is a figure for each macro type, set to size
the power grid (Specification, section Power grid and IR drop).
Neither comes from a characterised memory, so both are estimates.
Added together, they count the macros' dynamic power twice.

Neither ECO changes a macro, and run 61 gives the figures of run 41 within
0.01 mW.

The chip should budget 84.0 mW for each instance at SS, the figure that the
drop analysis used, because it bounds both readings.
The logic alone takes 31.3 mW of it.
With the estimates alone the block would take about 49 mW, and with the
Liberty views alone about 66 mW.
When the memories' own views replace the abstract models, power and drop
must be analysed again.

Estimates
=========

The macros have a typical Liberty view only, which every corner reads with
a 10% cell derate.
The following figures rest on those views and are estimates:

* the slack of every path into or out of a macro, in the sign-off figures,
  the hand-off Liberty models and the crossing report
* the macros' power, 52.7 mW of the 84.0 mW workload power of run 61
  (section Macro power), and with it the static drop

Rebuilding the views
====================

From a clone of the repository, with the tools of ``tools/README.rst``:

.. code-block:: sh

   make eco2 THREADS=8
   make views THREADS=8
   signoff run signoff/ipcd_eco2.toml -j 8 --only slack --out build/flow/signoff/slack
   make views-timing lef-check clock-report THREADS=8

``make eco2`` rebuilds the layout of release 1.2 from its committed files,
applies ECO 1 and then ECO 2 to it, and the views are written from ECO 2's
layout (``build/flow/results/asap7/ipcd/eco2``).
The releases were built with ``THREADS=8``, and the layouts are equal byte
for byte to theirs at that count.
The layouts of release 1.2 and of ECO 1 stay in
``build/flow/results/asap7/ipcd/base`` and ``eco1``.
``make views`` also writes the crossing report.
``make views-timing`` reads the sign-off figures from
``build/flow/signoff/slack/report.json`` (``SIGNOFF_SLACK``), with a
tolerance of 3 ps (``SLACK_TOLERANCE``).

Open items
==========

The sign-off command leaves nothing open at release 1.4 (run 61, and run 66 with the
backlog pass of the testbench).
These items stay open for the chip.

* Body latency, unmet with buffers padded only to 8 bytes whenever body
  lines hold buffer tails, and at any padding behind dictionary lines that
  the store has not yet taken: at most 4,444 core cycles for every legal
  stream against 24, and 1,401 at worst in the backlog pass of
  ``padding8`` (run 66, Specification, section Backlog).
  The case is listed in ``signoff/pending``.
* A standard-cell count of about 116,000 placed (115,894 with the spare and
  tie cells, run 61, against 113,479 in run 46), against the 50,000 for
  which the instance was first sized, so the outline is about twice that
  area.
* Figures that rest on the macros' typical-only views and abstract models
  (sections Estimates and Macro power).
* The drc check of run 61 ran its deck on 83 of the die's 414 windows of
  ECO 2's layout, and the other 331 were not checked on it.
  Runs 41, 43, 46 and 51 to 54 checked 290 windows of the layout of
  release 1.2, but ECO 1 placed spare clusters over the whole core, with
  filler cells taken out and put back around them, and routed the wires of
  1,983 nets again, so those runs do not stand for this layout.
* Mutants that the testbench does not catch: 4 of 30 (mutants 7, 14, 19
  and 25) and 3 of 20 in control logic (mutants 93, 99 and 103), in the
  mutant check of run 61, which set control mutant 107 aside by its rule
  and drew another in its place.
* IR drop with the chip's real bump map, package and mirrored placements.
* Chip-level timing of the four interfaces, of ``clk_quarter_out`` into the
  bridge, and flat timing across the block's boundary.
* Scan at the chip level, with 16 chains for each instance.

In release 1.4 the gate-level runs of the synthesized and the routed
netlist pass from all four starts, and the mutant score is 26 of 30 and 17
of 20 in control logic (run 61), as in release 1.3 (run 56).

Release 1.2 closes the two items of release 1.1 that failed its sign-off.
The gate-level runs of both netlists pass from all four starts, the longest
in 616 s against the check's 20 minutes, and the mutant score is 26 of 30
and 16 of 20 in control logic (run 46).

Two items of release 1.0 are closed in release 1.1.
The testbench measures a body latency of 21 core cycles for the workload and
24 for short messages at every phase of ``clk_quarter`` (run 41, Design
review, R23).
A message cut by ``s_axis_tlast`` is rejected with STREAM_LOST, and a cut
record batch yields a descriptor with STREAM_LOST as its error code
(Interface, section Stream format accepted, and Design review, R25).
