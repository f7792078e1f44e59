==========================
ipcd integration notes
==========================

The ipcd block is delivered as a hard macro with the views listed in section
Hand-off views.
The card's ASIC holds two instances, one behind each ingress DMA engine.
The instances are independent.
Each has its own stream input, query engine port, write master port toward
the memory-fabric bridge, APB slave, interrupt and scan chains.
Each instance decodes a 4 KB APB window (``apb_paddr`` has 12 bits), so the
chip's APB decoder gives the two instances separate bases.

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
     - parasitics
   * - ``ipcd.sdc``
     - constraints of the functional mode
   * - ``ipcd_ss.lib``, ``ipcd_tt.lib``, ``ipcd_ff.lib``
     - Liberty timing models at SS, TT and FF

Each Liberty model is written in a session of its own with one corner
loaded, because with several corners loaded the fast model would take the
slow clock-to-output delays.
The models are timed with the hand-off constraints less the driving cell,
which a model would otherwise count into every arc.

The hand-off constraints hold ``test_mode`` and ``scan_en`` at 0.
They define ``clk_half`` and ``clk_quarter`` as generated clocks of the
``clk_core`` port with ``-edges {1 2 5}`` and ``-edges {1 2 9}``, on the
buffers after their clock gates, and ``clk_quarter_out`` as a generated
clock on its port.
They name pins inside the block, so they serve flat timing with the netlist
and SPEF.
They also source ``/opt/signoff/sdc.tcl`` of the build machine for the mean
clock arrival from which the port budgets count, so that script must be
present wherever they are read.

Placement
=========

An instance is placed unrotated, or mirrored about its vertical axis, with
its edges facing the logic it serves: the DMA engine on the west, the query
engine on the north and the bridge on the east.
A mirrored instance swaps the west and east pin edges, and its bump sites
must then be checked again against the chip's bump map.
Signals inside the block route on M1 to M7, and M8 and M9 carry its supply
straps, so the chip routes no signal over the block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Frequency
     - Supply
   * - ``clk_core``
     - 1.125 GHz
     - from the chip PLL to the south-west corner pin of each instance
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to ``clk_core``
   * - ``scan_clk``
     - 100 MHz
     - scan shift clock, used only with ``test_mode`` high

``clk_core`` and ``pclk`` need no phase relation, and the two instances may
share ``clk_core`` or not.
The divided clocks are generated inside the block.
``clk_core`` must run whenever ``rst_n`` is asserted or released.

Forwarded clock and bridge reset
--------------------------------

``clk_quarter_out`` is ``clk_core`` passed by a clock gate at every fourth
rising edge (281.25 MHz), and it leaves the block from a leaf of the
``clk_quarter`` tree at the east edge.
It rises on every fourth ``clk_core`` rising edge and is high for half a
core period, 444 ps of its 3,556 ps period.
The bridge must therefore use its rising edge only.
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

In shift mode ``clk_quarter_out`` carries ``scan_clk``, ``m_axi_aresetn``
stays high and the ``m_axi_`` outputs toggle with the chains.
The chip must therefore hold the bridge in its own reset, or isolate it,
while ``test_mode`` is high.

Port budgets
============

The budgets of each interface are given in the Interface document, section
Timing at the ports.
Each budget is the chip's share of the path, for inputs and outputs alike.
The block keeps its side within the clock period less the budget and
the clock uncertainty.
For ``s_axis_``, ``qe_`` and ``apb_`` ports the budget counts from the
clock's mean arrival at the block's registers, and the block's Liberty views
carry this latency.
For ``clk_core`` it is 300.1 ps after the pin at SS in the routed layout
(Specification, section Clock structure).
For ``m_axi_`` ports it counts from ``clk_quarter_out`` at the block's pin.

``m_axi_awready``, ``m_axi_wready`` and ``qe_batch_ready`` enter unregistered
logic inside the block, so the chip must drive them straight from registers
near the pin.
All other inputs are registered at the block's edge.
The inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver and the
outputs with a 5 fF load, and a heavier load at the chip needs a buffer
outside the block.

Reset sequence
==============

At power-up and for each later reset, the chip applies the resets with
``clk_core`` and ``pclk`` running.

#. Assert ``rst_n`` for at least 8 ``clk_core`` cycles and ``presetn`` for
   at least 2 ``pclk`` cycles.
   The two may be asserted and released in either order.
#. Reset the query engine together with ``rst_n``, or have it drop all
   descriptors and dictionary reads of the old stream and never report those
   batches finished.
#. After release, ``m_axi_aresetn`` rises within 9 core cycles of ``rst_n``
   rising, and the block takes the first stream beat within 12.
   APB accesses end with ``apb_pslverr`` until 2 ``pclk`` edges after the
   core domain has left reset.
#. Before the DMA engine starts the stream, software writes the dictionary
   shares (DICT_VALUES and DICT_OFFSETS), each region that the stream uses
   (base, size and offset) and IRQ_ENABLE.
   The region table is undefined after power-up and after each ``rst_n``,
   so its entries must be written after each ``rst_n``.
#. The DMA engine starts the stream from its first message.

In functional operation ``test_mode`` and ``scan_en`` are tied low.
``test_mode`` must never change while the clocks run.

Power and IR drop
=================

The block has one supply pair (VDD and VSS), signed off at 0.63 V at the SS
corner.
Its supply pins are the M9 straps, which run in pairs under each column of
bump sites of the Specification (section Power grid and IR drop).
The chip places a bump of the stated rail at each site over each instance,
on a 50 um grid for each rail.
Over the core of 177.50 um by 221.94 um these are 20 VDD and 12 VSS
sites.

The block's static drop limit is 3% of the supply on each rail, counted from
the bumps to each cell of the block.
The drop in the package, the bumps and the chip's supply network above
the bumps is outside this share and must fit the chip's remaining budget.
The macros draw an estimated 17.7 mW per instance, and the total power of an
instance is measured on the workload run.

The workload run gives 83.7 mW per instance at SS, and the static drop is
1.3% on VDD and 2.0% on VSS (Specification, section Power grid and IR
drop).

Not yet signed off
==================

The following are open at the time of writing.

* Sign-off of the block as a whole, with its timing, power, IR and layout
  checks.
* Body latency, 24 core cycles at most, which the testbench measures at 31
  for the workload, 34 for short messages and 52 with buffers padded only to
  8 bytes (see the Specification, section Body latency).
* A standard-cell count of about 90,000 to 100,000, against the 50,000 for
  which the instance was first sized, so the outline is about twice that
  area.
* Figures that rest on the macros' typical-only Liberty views and the
  project's macro models, which are estimates.
* IR drop with the chip's real bump map, package and mirrored placements.
* Chip-level timing of the four interfaces, of ``clk_quarter_out`` into the
  bridge, and flat timing across the block's boundary.
* Scan at the chip level, with 16 chains for each instance.
