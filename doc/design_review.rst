====================
ipcd design review
====================

The plan was worked through case by case before design work, against the
requirements alone, and a second reading of the plan and the requirements
gave six more cases.
Each row gives a case that failed, its severity, the change that followed,
and the test or run that covers it.
Rows R1 to R11 come from the first reading, and rows R12 to R17 from the
second.
Row R18 comes from the gate-level simulation of the synthesized netlist.
Rows R19 to R24 come from a reading of the command path change (trailing
checks, buffers ahead of nodes, write-offset restore and region hint)
against the requirements and the specification, and each was checked
against the RTL of commit a7c0de1 in the simulator before any change.
Row R25 comes from the ``cuts`` run, once it checked only what the
documents define, and is closed by the RTL of commit ed6fa14.
Rows E1 to E3 come from a reading of the plan of ECO 1, the REVISION
register and the spare cells of release 1.3 (Specification, section
Revision and spare cells), before its scripts were written.
The runs named in the last column are those of the testbench unless the row
says otherwise, and ``versions.m`` and ``pipeline.m`` are the two Murphi
models of the protocol models document.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The region table on one single-port macro at ``clk_quarter`` needs a
       read and an offset write-back for each buffer.
       Sixteen one-line buffers need 32 accesses in 16 W cycles, so the W
       channel runs at half rate and the stream stalls.
     - serious
     - The region table moved to ``clk_core`` in the command builder after
       the reorder point, with four core cycles a line for the read, the
       write-back, APB and a spare, and a bypass of an offset just written.
     - ``wide`` (batches of 48 one-line buffers, checked for content only) and
       ``workload`` (throughput figure, 1.0 beat per core cycle)
   * - R2
     - A record batch walked right after a replacement named the slot that
       was current at its walk, which was still the old one, so the query
       engine decoded it with the wrong version.
     - serious
     - Slots are bound in stream order by the slot table.
       A replacement switches its id when its header is walked, deltas and
       descriptors take their slot from the table, and the in-order release
       covers completion.
     - ``dictionary`` (replacement followed at once by a short batch and a
       delta), ``versions.m`` and ``pipeline.m`` variant 1
   * - R3
     - A 2,048-byte metadata limit rejects batches of more than about 40
       nullable columns (41 columns take 2,068 bytes), so regions 80 to 127
       cannot be reached.
       A root offset of 2,200 in 2,400 bytes of metadata waited for a row
       that never came.
     - serious
     - The vectors stream through the metadata SRAM as a ring read in
       rising address order.
       A table beyond the first 2,048 bytes or a row already overwritten
       rejects the message with WALK_RANGE.
     - ``wide`` (all 128 regions, 3.2 KB of metadata) and ``errors`` (root
       offset beyond 2 KB in 2.4 KB of metadata)
   * - R4
     - With ``m_axi_wready`` registered, a beat accepted at edge k is offered
       again at edge k + 1.
     - serious
     - ``m_axi_awready``, ``m_axi_wready`` and ``qe_batch_ready`` drive only
       their output registers' load enables through one logic level, in
       1,856 ps on the east side and 374 ps on the north side.
     - ``random_ready`` with the slave's and the sink's handshake checks, and
       the routed timing of the ready paths, met at SS, TT and FF
   * - R5
     - With 8-byte padding the last body line can hold several buffer tails,
       each needing a separate W beat four core cycles apart.
       Four 8-byte int64 columns of one row take 26 to 29 cycles against 24,
       and eight take about 45.
     - serious
     - None is possible at this bus width.
       The miss stays listed with the bound that the queues give and the
       worst measured figure (Specification, section Backlog).
     - ``padding8`` and its backlog pass, open: unmet whenever body lines
       hold buffer tails, and at any padding behind dictionary lines still being
       stored; bound 4,444 cycles for every legal stream, worst measured
       1,401 (run 66)
   * - R6
     - Dividers reset by ``rst_n`` stop the divided clocks for the whole
       reset, so their synchronous-reset flops see no edge.
       An ``m_axi_awvalid`` held high into reset is taken by the bridge on
       the first edge after the restart.
     - serious
     - The divided resets are released only after two edges of their clocks
       with the clock running, the AXI valid outputs are gated with the
       registered bridge reset, and the minimum reset length is derived from
       this sequence.
     - ``reset_core`` (``rst_n`` in each of eight cycles of a held burst) and
       ``reset_both``, open for a reset of exactly 8 core cycles
   * - R7
     - Buffers out of order or overlapping pass the alignment and bounds
       checks, but the staging ring is read once in body order.
       Buffer 0 at offset 64 and buffer 1 at offset 0 leave line 0
       unclaimed, so the scatter hangs or takes a line of the next message.
     - serious
     - After the reorder point each nonzero buffer must start at or after
       the end of the previous one, or the batch is rejected with ORDER.
       Lines that no buffer claims are discarded.
     - ``errors`` (reversed, overlapping and gapped buffers)
   * - R8
     - Delaying the ``clk_core`` branch by the dividers' full clock-to-output
       (about 80 ps for LVT at SS) on a 300 ps tree gives 380 ps, over the
       350 ps insertion target.
     - serious
     - The divided clocks come from clock gates (R18), and the core branch
       is padded only by its test clock mux.
       The divided trees start behind a gate and a buffer ahead of their
       own test mux, which add about 54 ps at SS and 28 ps at FF.
       Clock buffers are SLVT.
     - clock report of the routed layout, commit 499e100: insertion 309.5,
       364.5 and 354.0 ps against 350, 420 and 420, and a largest latency
       difference of 67.5 ps at a crossing against 80
   * - R9
     - A dictionary macro (84 um) above a staging column (134.4 um) needs
       218 um of a 182 um outline, and the centre zone had no room.
     - serious
     - The floorplan was redrawn with the staging strip on the east edge,
       the sequencer above it, the dictionaries on the north edge west of
       it, and the metadata SRAM on the west edge below them.
     - placement stage with its floorplan picture, and the floorplan check
       in CI
   * - R10
     - The latency table left out the ``clk_half`` staging write register,
       so the path is 19 core cycles, not 17, and the margin 5, not 7.
     - minor
     - Row added and margin restated.
     - ``workload``: 30 to 31 cycles before the command path of section Body
       latency, 21 after it (commit 92b2aa3)
   * - R11
     - The dictionary macros have no write mask, so a delta at an arbitrary
       byte or entry position needs a rotation and a read-modify-write on a
       port that is busy at full rate.
     - minor
     - Entries are stored as start and end pairs in one 64-bit word, so
       values start on a row boundary.
       The offsets row common to two deltas is read, merged and written back, and query
       reads wait while the store writes.
     - ``dictionary`` (delta of three entries followed by another, with
       random reads during the whole stream)
   * - R12
     - A batch of 128 buffers hangs, because its write commands need queue
       space that only the body behind them can free, and the body cannot
       enter while the walker still holds buffers to pass.
     - serious
     - The walker keeps all checked buffers of a message in a 128-entry
       queue of packed offset and length, and passes the message's items on
       only after all of them are checked.
     - ``wide`` (64 columns with 128 buffers)
   * - R13
     - Two replacements of one id without a record batch between them
       deadlock the stream.
       The second waits for the query engine to release the older slot,
       which it releases only on seeing a batch of the new version, and no
       such batch can pass.
     - serious
     - The query engine reports each finished batch with ``qe_batch_done``.
       Unfinished batches are counted per id and slot, queued ones included,
       and a replacement reuses a superseded slot once its count is zero.
       At most 32 batches are unfinished.
     - ``dictionary`` (two replacements of one id in a row), ``versions.m``
       variants 1 and 2
   * - R14
     - A reset during a write burst leaves the bridge's burst open, so data
       written after the reset goes to the old burst's addresses.
     - serious
     - ``m_axi_aresetn`` exports the ``clk_quarter`` reset beside
       ``clk_quarter_out`` and resets the bridge's write port, which cancels
       its open bursts and pending responses.
     - ``reset_core`` (each of eight cycles of a held burst, then a replay
       whose write addresses the slave checks) and ``reset_both``
   * - R15
     - The command path of a short message, through the walk tail, the
       checks, the buffer queue, the region lookup and the queue to
       ``clk_quarter``, can exceed the 24-cycle latency limit.
     - serious
     - The region entry is prefetched and staging lines are read ahead of
       their command.
       The measured figure decides whether the case stays listed as unmet.
     - ``short``: 34 cycles before the command path of section Body latency,
       24 after it (commit 92b2aa3)
   * - R16
     - An asynchronous reset assertion can cut a high phase of
       ``clk_quarter`` and put a runt edge on ``clk_quarter_out``.
     - serious
     - The reset reaches the enables of the divided clocks' gates
       synchronized to ``clk_core``.
       Each gate latches its enable while ``clk_core`` is low, so it passes
       only whole high phases and stops its clock low.
       The AXI valid outputs are forced low by the registered bridge reset.
     - ``reset_both`` (``rst_n`` swept over four core cycles at three points
       of the stream), with the testbench measuring every
       ``clk_quarter_out`` edge against ``clk_core`` around each reset
   * - R17
     - A rejected dictionary batch either blocks later record batches, when
       it never completes, or gives them wrong values, when they read its
       partial version.
     - serious
     - A rejected batch counts as complete, its id has no valid version
       until a replacement is accepted, and each descriptor carries the 16
       valid bits.
     - ``dictionary`` and ``errors`` (rejected replacements and deltas, each
       followed by record batches), ``versions.m`` variants 3 to 6
   * - R18
     - Divider registers clocked by ``clk_core`` race the core registers in
       a zero-delay gate-level simulation.
       The core registers update first at a shared edge, the divided
       registers sample the new values, and the run of the synthesized
       netlist hung after 60 input beats.
     - serious
     - The divided clocks are ``clk_core`` passed by clock gates at every
       second or fourth edge, so one ``clk_core`` edge clocks all three
       domains in the same time step.
     - the sign-off command's gate-level runs of the synthesized netlist
   * - R19
     - A record batch that the walker rejects has already written the
       buffers that pass their own checks, but the interface said so only
       in section Write master, and listed such codes as rejected elsewhere.
     - moderate
     - The interface says it in sections Write master, Error codes, APB
       registers (REGION_OFFSET) and Order where requests meet.
       The RTL is unchanged, because the early writes are what keeps the
       body latency within 24 cycles.
     - ``errors`` (every rejected record batch's writes checked beat by beat
       against the model)
   * - R20
     - The restore of a rejected batch's write offsets held the builder
       for three core cycles a region (read, write and a cycle for the
       registered search), so the next message waited behind it.
       It holds in the RTL of a7c0de1, where a batch of 24 one-line buffers
       rejected at its last node gave the next short message 75 cycles.
     - serious
     - The builder restores on demand.
       A 128-bit mask marks the regions of a rejected batch, the next read
       of a marked row takes the offset from its spare bits, and the row's
       next write-back or APB offset write clears the mark.
       APB reads of REGION_OFFSET make the same choice.
       The search and the roll-back states are gone.
     - ``short`` (the rejected batch, then 8 short batches): 24 cycles after
       the fix
   * - R21
     - After a roll-back, the read-ahead entry or the offset bypass could
       still hold the advanced offset, so the next batch of the region would
       be written one line high.
     - none
     - It does not hold in the RTL of a7c0de1, whose restore write empties
       the entry for any region and can meet no write-back in flight.
       With the restore on demand, the rejected close empties the entry,
       and a read issued in that cycle finds the mark already set.
     - ``errors`` (a one-column batch rejected by its node after its buffer,
       a dictionary batch, then an accepted batch of the same region, twice),
       passing before and after R20
   * - R22
     - A node fault behind a misaligned buffer, or 65 nodes behind one,
       reported MISALIGNED in the block where the model gave NODE or
       TOO_MANY, and the model wrote none of the buffers of the second.
     - serious
     - The RTL follows the interface (section Error codes, elements in the
       order the vectors stream, then a count fault found at the second
       vector), so the model was changed to walk the vectors in that order.
     - ``errors`` (both batches and 65 nodes alone); cases from the earlier
       model fail there with 25 errors
   * - R23
     - After a wrong guess of a batch's first region, the short-message
       latency was said to reach 25 cycles in some phases of ``clk_quarter``.
     - moderate
     - With the stream started at each of the four phases of
       ``clk_quarter``, ``short`` measured 25 cycles at two of them
       (message 117, and message 1 at one phase), because the region entry
       was read a cycle after the buffer's row.
       The walker now names the first region from the buffer's index as its
       row is read, two cycles ahead of its item, and the command builder
       reads that entry into a free macro port at the last address mux
       (commit c1e9e1e).
       ``short`` then measures 24 at every phase.
     - ``short`` and ``workload``, each streamed at all four phases, with
       the phases checked at the ports
   * - R24
     - The workload table in section Body latency gave the realigner's first
       beat at 14 cycles at most, against 17 in the data path table.
     - minor
     - The table says 17 at most.
     - none (text)
   * - R25
     - A record batch cut by ``s_axis_tlast`` inside its metadata or body
       records STREAM_LOST, and the block then releases a descriptor with
       error 0 for it and commits its zero-filled writes, so the query
       engine sees the cut batch as accepted.
     - moderate
     - The outcome of a cut is now defined the same way at every cut point
       (Interface document, section Stream format accepted).
       A cut record batch ends as one that the walker rejected, with
       STREAM_LOST in its descriptor, its writes above the committed write
       offsets and no offset moved, and a cut dictionary batch ends as a
       rejected one.
       Every cut message counts once in REJECTED.
       The framer marks a message cut as it leaves, and the walker, the
       command builder, the dictionary store and the sequencer apply that
       verdict (Specification, section Cut streams).
       The Murphi models cover the verdict, and their three new broken
       variants fail.
     - ``cuts`` (cuts inside a prefix, inside record batch metadata and
       bodies, and inside a delta's and a replacement's body, each checked
       exactly against the reference model)
   * - E1
     - Nothing checks or repairs timing after the ECO's routing. The router
       also moves neighbouring wires, a rerouted block kept its slack only
       within about 7 ps, and hold at release 1.2 is +5.6 ps (shift, FF),
       with register file paths among the shift-mode hold misses that
       created the hold stage.
     - serious
     - The ECO stage ends with a repair after its routing: setup of the new
       logic with every cell of the release held at its size, then the hold
       repair of the release's hold stage at the same 8 ps margin, and a
       slack table of all four scenes for the release, the routed change
       and the repaired block. The stage fails on any negative slack, and
       the repair's buffers count in the cells added.
     - the stage's slack table in runs 55 and 56 (``runs/release_1_3.rst``)
       and sign-off's slack check in run 56
   * - E2
     - CI would run past its 20-minute aim and still leave the patched RTL
       without mutants, coverage or model tests, because the release's RTL
       and testbench are locked and their results cannot move.
     - serious
     - CI runs the lock, design, bench, coverage and mutant checks on
       ``signoff/ipcd_eco1.toml`` and the patched model's tests in place of
       those of ``signoff/ipcd.toml``, and keeps the release's lock check,
       the flow through placement, the equivalence proof, the early checks
       and the floorplan check.
     - the clean-clone CI run and its time in ``runs/release_1_3.rst``
   * - E3
     - Spare flip-flops cannot stand. The frozen check's clock tree keep
       counts an added flop, and a flop with a tied clock is on no scan
       chain, which breaks full scan and the floorplan check's scan rule.
     - minor
     - The spare clusters hold no flip-flop (Specification, section Spare
       cells).
     - sign-off's frozen check (clock tree kept) and the floorplan check's
       scan rules in run 56

Open rows
=========

Row R5 is open, because the RTL misses the target that it protects.
Rows R10 and R15 are closed by the command path of the specification's
section Body latency, with the checks trailing the writes: the bench
measures 21 cycles on ``workload`` (31 before) and 24 on ``short`` (34
before) at commit 92b2aa3, and both runs now fail any message above 24.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - Row
     - Figure
     - Target
     - Measured
     - Cause
   * - R5
     - body latency behind buffer tails and dictionary lines, backlog
       pass of ``padding8``, four phases (core cycles)
     - 24
     - 1,401 (bound 4,444)
     - Each buffer tail needs its own W beat, and the tails and dictionary
       lines ahead of a last body beat wait in the block's queues.

The testbench applies ``rst_n`` for the specified 8 core cycles, alone and
together with ``presetn``, and measures the high and low times of
``clk_quarter_out`` around every reset (R16).
Routed timing at SS, TT and FF in both modes is recorded in the run record
of the first routed layout (``runs/first_routed_layout.rst``), which closes
R4.
The clock tree figures that close R8 are those of the clock report on the
routed layout of commit 499e100 (Specification, section Clock structure).
