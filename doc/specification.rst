====================
ipcd specification
====================

Design
======

The ipcd block deserializes an Arrow IPC stream for the query-offload card.
It takes the stream of an ingress DMA engine as 128-bit AXI4-Stream beats,
parses each encapsulated message, writes the buffers of each record batch
into column regions of card memory through a 512-bit AXI4 write master,
keeps up to 16 dictionaries for the query engine, and hands each record
batch to the query engine as a 128-bit descriptor in stream order.
The card's ASIC holds two instances, one for each ingress DMA engine.

The block is one flat level with top module ``ipcd``.
It is implemented in ASAP7 and signed off at the SS corner (0.63 V, 100 C)
at 1.125 GHz, with hold also checked at the FF corner.
It has 13 SRAM macros and, as synthesized, about 90,000 to 100,000
standard cells (section Data flow).
The ports, registers, stream format and descriptor are specified in the
Interface document.
The parameter ``EXTRACTORS`` sets the number of field extractors (2 to 6
accepted), and it is 4.

Data flow
=========

A message is a continuation marker, a 32-bit metadata length, the
flatbuffer metadata padded to 8 bytes, and the body.
The framer strips the prefix and writes the metadata into the metadata SRAM
as 256-bit rows, two beats to a row.
The walker follows the flatbuffer from its root through the vtables to the
Message table and its header, and feeds the nodes and buffers vectors to the
field extractors, which check one descriptor each per ``clk_half`` cycle.
The buffers of a record batch pass through the buffer queue to the command
builder as soon as their rows are read, while their checks trail, and the
command builder looks up the region of each buffer and turns it into write
commands.
The batch closes once every node and buffer has been checked, and a batch
that fails its checks has its region write offsets restored.
Meanwhile the framer sends the body into the staging macros at 256 bits per
``clk_half`` cycle, and the staging read side delivers 512 bits per
``clk_quarter`` cycle to the realigner.
The realigner starts each buffer at byte 0 of a write beat, and the write
master writes it to its column region, or the scatter passes it to the
dictionary store for a DictionaryBatch.
The sequencer releases the descriptor of a record batch once all writes of
the batch have their write responses and all dictionary batches ahead of it
in the stream are complete.

.. list-table:: Units
   :header-rows: 1
   :widths: 17 33 17 33

   * - Unit
     - Modules
     - Clock
     - Function
   * - clocks and resets
     - ``ipcd_clocks``, ``ipcd_reset_sync``, ``ipcd_sync``,
       ``ipcd_clock_gate``, ``ipcd_clock_mux``
     - all
     - clock gates and phase registers of the divided clocks, test clock
       muxes, forwarded clock, reset synchronizers
   * - framer
     - ``ipcd_framer``
     - ``clk_core``
     - input queue, marker and length, 8-byte realignment,
       metadata rows, body words
   * - walker
     - ``ipcd_walker``, ``ipcd_reorder``, ``ipcd_walker_checker``,
       ``ipcd_buffer_queue``, ``ipcd_ram_metadata``
     - ``clk_core``
     - metadata SRAM, hop engine, header decode, vector reader, reorder
       point, buffer queue
   * - field extractors
     - ``ipcd_extractor``, ``EXTRACTORS`` copies
     - ``clk_half``
     - descriptor and node checks
   * - scatter
     - ``ipcd_scatter``, ``ipcd_command_builder``,
       ``ipcd_scatter_command_queue``, ``ipcd_staging``, ``ipcd_realigner``,
       ``ipcd_write_master``, ``ipcd_ram_staging``, ``ipcd_ram_region``
     - ``clk_core``, ``clk_half``, ``clk_quarter``
     - region table, write commands, staging ring, realignment, AXI4 write
       master
   * - dictionary store
     - ``ipcd_dictionary``, ``ipcd_ram_dictionary``
     - ``clk_core``
     - version state, delta append with rebasing, replacement, query read
       port
   * - slot table and sequencer
     - ``ipcd_slot_table``, ``ipcd_sequencer``
     - ``clk_core``
     - current slot of each id, unfinished batch counts, batch queue,
       message events, in-order release, counters
   * - registers
     - ``ipcd_registers``, ``ipcd_registers_core``
     - ``pclk``, ``clk_core``
     - APB access, configuration, region table access, error capture,
       interrupt

Size
----

The requirements estimate the block at about 50,000 cells, 49,300 by the
units with four extractors.
Synthesis of the RTL gives 97,738 cells, 24,453 of them registers, and no
setting of ``EXTRACTORS`` from 2 to 6 comes near the estimate (89,577 cells
at 2 in the run on the extractor count, before the command path of section
Body latency).
The planned size is therefore that of the specified function, about 98,000
cells, and it is given by unit in the table below beside the estimate and
the synthesized count.
``EXTRACTORS`` stays at 4, where the body latency is lowest.

The counts are those of synthesis at commit 92b2aa3 (``make synth
THREADS=4``, then ``make unit-cells``), with the command path of section
Body latency.
The frozen RTL of commit 236ccf8 gave 94,110 cells, 23,978 of them
registers; the command path added 3,628 cells, 1,542 of them in the walker
and 1,824 in the scatter, whose command builder grew by 1,748.
The cells include the 13 macros.

.. list-table:: Size by unit
   :header-rows: 1
   :widths: 16 10 10 10 10 8 36

   * - Unit
     - Estimate
     - Planned
     - Cells
     - Registers
     - Macros
     - Function that takes the difference
   * - clocks and resets
     - 300
     - 50
     - 46
     - 16
     - 0
     - below the estimate, because the clock gates and muxes are single cells
       and the dividers a few registers
   * - framer
     - 3,000
     - 5,100
     - 5,055
     - 1,280
     - 0
     - two-entry input queue of 128-bit beats, a window of six 8-byte lanes
       for the realignment, and 256-bit registers for the metadata row and
       the body word
   * - walker
     - 4,000
     - 47,000
     - 46,947
     - 11,918
     - 1
     - buffer queue of 128 entries of 68 bits with its read select (review
       row R12), the 256-bit row register and five lanes of the hop engine,
       four extractor slots of 129 bits, and the reorder point
   * - field extractors, 4 copies
     - 24,000
     - 5,300
     - 5,302
     - 1,456
     - 0
     - below the estimate, because the checks are compares and adds behind a
       two-entry queue of 129-bit descriptors
   * - scatter
     - 9,000
     - 19,200
     - 19,244
     - 4,543
     - 10
     - two 512-bit staging lines, the realigner's shift across them and its
       two 512-bit registers, and the region lookups, offset roll-back and
       guards of the command builder
   * - dictionary store
     - 4,000
     - 7,800
     - 7,821
     - 1,751
     - 2
     - 512-bit values line, version state of 16 ids in two slots, and the
       delta rebasing adders
   * - slot table and sequencer
     - 3,000
     - 9,600
     - 9,600
     - 2,509
     - 0
     - batch queue of 16 descriptors with their slot masks, and the slot
       vectors of 32 unfinished batches
   * - registers
     - 2,000
     - 3,700
     - 3,694
     - 980
     - 0
     - dictionary base and row fields of 16 ids (512 bits), counters and
       error capture
   * - top level
     - 0
     - 30
     - 29
     - 0
     - 0
     - tie cells of constant outputs, one for each port
   * - total
     - 49,300
     - 97,780
     - 97,738
     - 24,453
     - 13
     -

A register, a macro or an instantiated clock cell keeps its instance path in
the netlist and counts with that unit.
The other 70,099 cells have generated names, and each of them counts with the
part that most of the cells it drives belong to, so that a cone of logic
counts with the registers and macros it feeds.
The 101 cells that drive only ports count with the part of most of their
inputs, and the 29 of them without inputs, tie cells of constant outputs,
count at the top level.
Every cell of the netlist is therefore in one unit, and ``make unit-cells``
fails where the sum of the units differs from the total that synthesis
reports.
By part, the units count as follows.

.. list-table:: Parts
   :header-rows: 1
   :widths: 40 30 15 15

   * - Instance
     - Unit
     - Cells
     - Registers
   * - ``u_clocks``
     - clocks and resets
     - 46
     - 16
   * - ``u_framer``
     - framer
     - 5,055
     - 1,280
   * - ``u_walker``
     - walker
     - 17,012
     - 2,259
   * - ``u_walker.u_checker``
     - walker
     - 257
     - 52
   * - ``u_walker.u_queue``
     - walker
     - 26,676
     - 8,775
   * - ``u_walker.u_reorder``
     - walker
     - 3,002
     - 832
   * - ``u_walker.g_extractor``
     - field extractors, 4 copies
     - 5,302
     - 1,456
   * - ``u_scatter.u_builder``
     - scatter
     - 6,270
     - 1,101
   * - ``u_scatter.u_command_queue``
     - scatter
     - 1,062
     - 289
   * - ``u_scatter.u_realigner``
     - scatter
     - 7,766
     - 1,426
   * - ``u_scatter.u_staging``
     - scatter
     - 2,466
     - 1,318
   * - ``u_scatter.u_write_master``
     - scatter
     - 1,680
     - 409
   * - ``u_dictionary``
     - dictionary store
     - 7,821
     - 1,751
   * - ``u_sequencer``
     - slot table and sequencer
     - 8,981
     - 2,390
   * - ``u_slot_table``
     - slot table and sequencer
     - 619
     - 119
   * - ``u_registers``
     - registers
     - 347
     - 133
   * - ``u_registers.u_core``
     - registers
     - 3,347
     - 847
   * - top level
     - top level
     - 29
     - 0

The registers of the parts above their estimate are held as follows.

.. list-table:: Registers above the estimate
   :header-rows: 1
   :widths: 22 12 66

   * - Part
     - Registers
     - Contents
   * - buffer queue
     - 8,775
     - 128 entries of 68 bits (8,704), each a 7-bit buffer index, the 29-bit
       offset in 8-byte units and the 32-bit length, in four banks of 32 with
       a one-hot head select.
       The builder takes a buffer only as its body arrives, after all of the
       message's metadata, so a record batch of 128 buffers must fit in the
       queue (review row R12).
       Its other 17,901 cells are the write enables and the read select.
   * - walker, own
     - 2,259
     - the 256-bit row register, five lanes of a 34-bit address and a 64-bit
       value, four extractor slots of 129 bits (516) and the 64-bit carry of
       the vector reader
   * - reorder point
     - 832
     - two entries of 102 bits for each of the four extractors (816)
   * - realigner
     - 1,426
     - two 512-bit data registers, each with 104 bits of strobes, last and
       dictionary fields: the output register, which drives ``m_axi_wdata``
       and the dictionary data, and the skid register, which takes the beat
       offered in the cycle in which the W channel stalls.
       Its other 6,457 cells shift the two-line window by 8-byte steps,
       clear the bytes outside the strobes and select into both registers.
   * - staging read side
     - 1,318
     - two 512-bit lines, the window from which a buffer that starts in one
       line and ends in the next is taken, and the 256-bit write word
   * - write master
     - 409
     - no 512-bit register, because the W channel is driven from the
       realigner.
       It holds the AW output and skid registers of 48 bits each, 32 burst
       tags of 3 bits and eight message entries.
   * - command builder and queue
     - 1,390
     - the region lookup and the write command in work, two queued
       commands of 141 bits, and the 128-bit mask of regions whose write
       offsets a rejected batch advanced
   * - sequencer
     - 2,390
     - the batch queue of 16 entries of 80 bits (counts and length), their
       16-bit valid masks and errors, and the 16-bit slot vectors of 32
       unfinished batches
   * - dictionary store
     - 1,751
     - the 512-bit values line, version entries and rows of 16 ids in two
       slots (576 bits), the 128-bit operation data, and the rebasing and
       response registers of 32 and 64 bits
   * - framer
     - 1,280
     - the two-entry input queue of 128-bit beats, six 67-bit lanes for the
       8-byte realignment (402), the 256-bit metadata row and the 256-bit
       body word
   * - registers
     - 980
     - the dictionary base and row fields of 16 ids (512 bits), the 32-bit
       counters and error capture, and the APB request held for the core
       clock

Each extractor takes about 1,230 cells, 364 of them registers, which hold
two descriptor entries of 129 bits and the 102-bit result.

The handling of cut messages (section Cut streams) adds 205 cells, 73 of
them registers, which gives 97,943 cells and 24,526 registers at commit
ed6fa14 (``make synth THREADS=4``).
Most of the registers hold the verdicts of 32 messages in the sequencer and
the queue of 16 dictionary verdicts in the store.
The tables above are not redone for it.

Units
=====

Framer
------

The framer takes each input beat into a two-entry queue loaded straight
from the port, and ``s_axis_tready`` comes from a register that shows a
free entry.
It finds the continuation marker and the metadata length of each message at
byte 0 or byte 8 of a beat, because messages start on 8-byte
boundaries.
One stage realigns the stream by 8 bytes where needed and packs it into
256-bit words.
Metadata words go to the walker as rows, row r holding metadata bytes 32 r
to 32 r + 31 with the bytes past the metadata length set to zero.
The framer announces each message before its first row and holds the first
body byte until the walker has given the body length.
Body words then go to the staging write side on ``clk_half`` edges, word k
holding body bytes 32 k to 32 k + 31.
A body word reaches the staging side at most 5 core cycles after its last
beat was taken at the port.
A body length that is not a multiple of 8 is rounded up to the next
multiple of 8.
The last word of a body is marked, and the staging ring starts the next body
on a new 64-byte line.
The framer counts a message (``count_message``) as it leaves, after its last
body word, so a loss inside a message is recorded with that message's index.

The framer sends each body to staging, whatever the fate of its message,
unless the message is lost.
Lines that no write command claims are discarded by the scatter.
A lost stream is one in which the framer cannot find the next message.
The framer then discards beats up to ``s_axis_tlast`` and records
STREAM_LOST once.
The stream is lost without announcing a message at a bad continuation
marker, at a metadata length that is not a multiple of 8 or is 16,384 bytes
or more (the length passed to the walker has 14 bits), and at a prefix cut
by ``s_axis_tlast``.
It is lost after an announced message when the walker reports the body
length as lost.
A message cut by ``s_axis_tlast`` inside its metadata or body records
STREAM_LOST once, under its own index, and the framer completes its rows and
body words with zero bytes, so that the walker and the scatter finish it.
As the message leaves, the framer marks it cut (``message_cut`` beside
``count_message``) unless its body is lost, and the message is then
rejected (section Error handling).
The framer announces the next message only after the current one has left,
so its verdict always concerns the walker's current message.
After an end-of-stream marker the framer discards the rest of the stream up
to ``s_axis_tlast`` without an error.
A stream that ends at a message boundary without that marker is not an
error either.

Walker and field extractors
---------------------------

The metadata SRAM is clocked by ``clk_core``.
While metadata streams in, the framer writes a row every second core cycle
and the walker reads in the other cycles, so the walk follows the rows as
they arrive.
A framer write takes the port ahead of a walker read.
A hop reads a row, selects the 32-bit offset in it, adds the offset to the
current position and returns the result to the SRAM address.
It takes two core cycles, which is one ``clk_half`` period: the read with
the offset select into a register, then the add.
The walker holds ``md_ready`` low in the add cycle of each header hop, so a
framer write never costs a hop a cycle.
A row that the walk waits for is taken straight from the framer's write,
which saves the read after it.
The bounds check of a hop trails it by one cycle and does not feed the next
address.
The walk starts in the root select, so the root offset taken from the
framer's first row write is the Message table's address without an add
cycle.
The body length goes to the framer in the cycle in which the Message fields
are read, ahead of the message's first body beat.
A one-column record batch with 136 bytes of metadata takes seven header hops
of two core cycles each.

The SRAM holds 64 rows (2,048 bytes).
The walker decodes the Message table, the header table and the nested
RecordBatch table of a DictionaryBatch from the first 2,048 bytes.
Once the batch table has given the positions of the nodes and buffers
vectors, the rows behind the walker are free, and the vectors stream through
the 64 rows as a ring.
The walker reads vector rows in rising address order, at up to twice the
rate at which they arrive, and the framer overwrites only rows that the
walker has passed.
A batch of 64 columns with 128 buffers (about 3.2 KB of metadata) therefore
passes.
The buffers vector of a record batch streams first when the metadata fits
the 64 rows (2,048 bytes or less).
Otherwise, and for a dictionary batch, the vector at the lower position
streams first, and the nodes vector first when both positions are equal.
Both vectors are streamed in full even after a descriptor has failed its
check, so the number of buffers passed on does not depend on timing.
A table access beyond the first 2,048 bytes, an access beyond the metadata
length, a vector access to a row that has already been overwritten, or a
malformed flatbuffer rejects the message with WALK_RANGE and drains it
instead of waiting.
The rows of a finished message that remain in the SRAM are discarded, and
the next message is accepted when the walker is idle.

The walker reads the Message table's header type, header reference and body
length in one step, and passes the body length to the framer.
A body length of 2^32 or more is lost (STREAM_LOST), and so is the body of a
message whose walk fails before this step.
The walker reads a batch table in a fixed order: the length, then the
compression field, then the positions and counts of the vectors.
A compression field rejects the batch with COMPRESSED before the counts are
read, and a vector position beyond the metadata length rejects it with
WALK_RANGE as the positions are read.
Each count is kept, as its low 8 bits, when its vector is set up to stream,
and a count not kept before the batch is rejected is 0.
A vector whose elements run past the metadata length rejects the batch with
WALK_RANGE as its stream starts, after its count has been kept, so none of
its elements is passed on, while a vector that streamed ahead of it has
been.

Once the metadata is complete, the walker reads a row each core cycle.
This gives two 16-byte vector elements per core cycle and four per
``clk_half`` cycle, the rate of four extractors.
With fewer extractors the vectors are checked at ``EXTRACTORS`` elements per
``clk_half`` cycle, and above four the SRAM read rate sets the pace.
Each extractor checks a buffer for alignment (offset a multiple of 8) and
bounds (offset plus length within the body length), and a node for its null
count.
The body length reaches the extractors from a register that is loaded when
the Message table is read, several hops before the first descriptor, and
holds while the message's descriptors are checked.
The reorder point collects the results round-robin, which restores vector
order.
After it, each buffer of nonzero length must start at or after the end of
the previous nonzero buffer, because the staging ring is read once in body
order.
A batch whose buffers go backwards or overlap is rejected with ORDER.
Zero-length buffers are checked for alignment and bounds but take no part
in the ORDER check.

The buffer queue holds up to 128 buffers (index, offset in 8-byte units and
length) on their way to the command builder.
A buffer of a record batch enters it from a register behind the SRAM row,
one core cycle after the row is read, and goes straight to the item
register when the queue and that register are empty.
Only a buffer whose length is nonzero and below 2^32 and whose offset is a
multiple of 8 and below 2^32 enters, so a buffer that fails these checks is
never written.
The stream of a buffers row waits while the queue has fewer than six free
entries, which covers the row's two buffers and the four that may still be
on their way.
A dictionary batch enters only its offsets buffer (index 1) and values
buffer (index 2), after their checks, and passes them only after all nodes
and buffers of the batch have been checked and none has failed, as before.
Zero-length buffers are not passed on.
A Schema is drained once its header type is known.

The walker sends items to the command builder in stream order.
A record batch whose header type was read and whose body is not lost sends
an open item, its buffers, and a close item.
The open item is sent at the header hop and carries the body length in
lines and in bytes.
The close item is sent once every node and buffer of the batch has been
checked, after the batch's last buffer, and carries the error code, which
is STREAM_LOST when the framer has marked the batch cut.
A cut that the framer reports after the close item has been sent reaches the
command builder as a pulse (``batch_cut``), which cannot be mistaken for a
later batch, because the next message is not announced before the verdict.
The walker also passes the framer's verdict on every DictionaryBatch whose
slot was bound to the dictionary store, in stream order.
Every other announced message gives exactly one message item, ahead of its
buffers, which carries the message type, the error code, the number of body
lines and the number of buffers that follow.
A lost message has 0 body lines.
The walker also names the region of a record batch's first buffer to the
builder in the cycle in which the buffer's row leaves the SRAM (the hint),
two cycles ahead of its item.

.. list-table:: Message item types
   :header-rows: 1
   :widths: 15 85

   * - Type
     - Sent for
   * - 2
     - a RecordBatch whose header type was read and whose body is not lost,
       accepted or rejected, which is exactly the case in which the walker
       also allocates the batch in the sequencer; it is sent as the open
       and close items
   * - 1
     - a DictionaryBatch whose slot was bound, accepted or rejected
   * - 0
     - any other message: a Schema (error 0), a drained or lost message, or
       a DictionaryBatch with DICT_ID

The walker binds dictionary slots in stream order through the slot table.
A record batch binds as soon as its header type is read, and takes the
current slot of each id.
A dictionary batch binds when its id and isDelta field are read, before its
buffers are checked.
A delta takes the current slot of its id, and a replacement switches its id
to the other slot.
A dictionary id outside 0 to 15 (DICT_ID) binds nothing, and a lost
message binds nothing.
The walk goes on while a binding waits, and the message ends only after its
binding.

Scatter
-------

The command builder on ``clk_core`` takes the buffers in stream order.
Buffer i of a record batch goes to region i.
The region table holds base, size and write offset for 128 regions in two
128x64 macros.
Macro 0 row r holds the base address bits 47 to 6 of region r.
Macro 1 row r holds the write offset in 64-byte lines (bits 25 to 0) and the
size in lines (bits 51 to 26).
The spare bits hold the write offset from before the last buffer written to
the region, bits 21 to 0 in bits 63 to 42 of macro 0 and bits 25 to 22 in
bits 55 to 52 of macro 1.
An APB write of one field keeps the spare bits of both rows.
A buffer of n bytes takes ceil(n / 64) beats at the region's base plus its
offset, and the offset then advances by that number of lines.
A buffer that would pass the region's size is not written, the offset stays
unchanged, and the batch gets REGION_LIMIT.
The later buffers of that batch are still written.

The builder checks each buffer of a record batch ahead of its write, because
the walker's checks trail it.
A buffer that ends beyond the body length, or starts before the end of the
previous buffer of the batch that passed this check, is not written and
leaves its offset unchanged.
Such a buffer always fails the walker's checks too, so the batch is
rejected with the walker's code.
The check keeps the realigner from waiting for a line outside the message
or below a line that it has dropped.

A rejected record batch has its write offsets restored.
The builder marks every region whose offset a batch advanced, and a close
item with a walker error moves these marks into a 128-bit restore mask and
ends the batch at once.
The next read of a region marked for restore takes the offset from the
spare bits of the row instead of the offset field, and the next write-back
of that region, or an APB write of its offset, clears the mark.
An APB read of REGION_OFFSET makes the same choice.
The restore costs no cycle, so the next message's first buffer meets no
wait after a rejected batch.
A batch with REGION_LIMIT alone, or with AXI_RESPONSE, keeps its advanced
offsets.
The builder keeps the marks of the last record batch past its close, so a
``batch_cut`` that arrives after the close moves them into the restore mask
then and empties the region entry, which may hold an advanced offset.
A ``batch_cut`` that arrives before the close rejects the batch at its
close.

A one-line buffer takes one ``clk_quarter`` cycle on the W channel, which is
four core cycles.
The builder uses two of them for the region read and the offset write-back,
leaves one for an APB access, and keeps one spare.
An offset just written is bypassed to the next buffer of the same region.
The builder reads the region entry of the next buffer as the current buffer
is accepted, so a short message does not wait for the macro read.
The index read ahead is the one that the previous batch used after the
current index, or that batch's first index for a new batch, because
zero-length buffers are not passed on and the batches of one stream share a
layout.
An entry read ahead after a batch's last buffer is dropped at the close
item for the first index.
While the first buffer of a batch has not been accepted, the builder reads
the region that the walker's hint names in the cycle of the hint, if no APB
access or write-back holds the port.
A hint that finds the port busy is dropped, and the buffer's item then reads
its own entry.
An entry is ready in the cycle after its macro read, and the address and
the room left are formed in the accept cycle.

An APB access takes the macro port ahead of the buffers and waits for at
most one write-back.
An APB write to a region empties a prefetched entry of that region, which
is then read again, so a buffer's read and write-back never see an APB
access between them.
The builder answers every APB region access, writes included (with data 0).

Commands cross to ``clk_quarter`` through a queue that holds two commands on
the ``clk_quarter`` side.
Each buffer is one command, and a message's fields ride in its first
command.
A record batch ends with a close command without a buffer, which carries
the batch's error and ends the batch in the realigner, so a record batch of
n buffers takes n + 1 transfers.
Any other message of n buffers takes n transfers, and one with no buffers
takes one.
The commands of a DictionaryBatch wait for its last buffer, because the
first one carries the entry count and the values length.

The eight staging macros form a ring of 128 lines of 64 bytes (8 KB).
A 256-bit word written in one ``clk_half`` cycle fills one half of a line in
four macros, and a line is read from all eight macros in one ``clk_quarter``
cycle.
Staging lines are read ahead of their command, so a command that arrives
after its last line does not wait for the macro read.
The realigner shifts a line by a multiple of 8 bytes and merges it with the
previous line, so that each buffer starts at byte 0 of a write beat.
Buffers padded to 64 bytes need no shift.

The write master sends INCR bursts of 64-byte beats that do not cross a
4 KB boundary and uses a single AXI ID.
It has at most 32 bursts outstanding and 8 messages waiting for their
events, and holds AW beyond that.
At 512 bits per ``clk_quarter`` cycle, the W channel carries the same 128
bits per core cycle of the input, so it has no spare cycle.
Each line must go out as one full beat, so every burst's address is queued
before its first W beat.
The W beats of a buffer start once the address of its first burst is
queued in the write master, which does not wait for the address handshake.
Bytes outside the strobes are driven as zero.
When all bursts of a message have their write responses, the scatter sends the
message's event to the sequencer in stream order.
The event carries one error code, taken from the first of these that has
one: the walker, the command builder (REGION_LIMIT), the write responses
(AXI_RESPONSE) and the dictionary store.

For a DictionaryBatch the scatter sends the realigned offsets and values
lines to the dictionary store instead, through the W data register, and the
event waits for the store's completion.
The store sees a batch as a BEGIN, its offsets lines, its values lines and
an END.
Every transfer carries the id, the slot and the delta flag, and the BEGIN
also carries the entry count and the values length, saturated at 1,023
entries and 8,191 bytes, both beyond any slot.
A batch that the walker rejected after binding is sent as BEGIN, marked as
rejected, and END, and its event waits for the store's completion like any
other.

Dictionary store
----------------

The values macro (256 rows of 16 bytes, 4 KB) and the offsets macro (256
rows of two 64-bit entries, 512 entries) are divided among the 16
dictionary ids by the DICT_VALUES and DICT_OFFSETS registers.
Each id has two version slots, and slot s starts at the id's base row plus
s times its rows per slot.
Each entry holds the start and end byte offsets of one value as a 64-bit
word, so the values of a delta can start on a 16-byte row boundary and need
no byte rotation.

A replacement clears the version state of its slot and writes entries from
0 and values from row 0 of the slot.
A delta appends to the current version of its id, with its values from the
next free row.
The values buffer of a batch is stored from its byte 0 at the batch's first
row r, and entry i of the batch is the pair 16 r + o[i], 16 r + o[i + 1],
modulo 2^32, where o is the batch's offsets buffer.
Each entry therefore selects the bytes that the Arrow format gives the
value, whether or not the offsets start at 0.
The macros have no write mask, so the offsets row that a delta shares with
the previous one is read after the BEGIN has been checked, and its low half
is written back unchanged with the delta's first entry.
Value bytes past the end of a batch's values are written as zero.
An offsets line takes about 9 core cycles and a values line about 5.

The store takes a command only while its writer is idle.
``qe_dict_req_ready`` falls at the edge that takes a command and stays low
while the writer is busy, and a read accepted at that edge reaches the
macro before the first write.
The read latency and what a read returns during a dictionary batch are
given in the Interface document (sections Handshakes and Dictionary read
port).
The store reports the completion of each dictionary batch after its last
line has been written, with DICT_OVERFLOW or DICT_INVALID when it rejects
the batch, and with no error when it accepts it or when the walker had
rejected it, so the event keeps the walker's error.
An END waits for the framer's verdict on its batch, because a body can be
cut after the batch's last line has been written.
The walker places the verdicts in a queue of 16, more than the dictionary
batches that fit between the walker and the store's END.
A cut batch is refused at its END like one that the walker rejected, so a
delta leaves its slot's entry count and rows unchanged and closes the slot,
and a replacement leaves its new slot neither readable nor open.
The lines of a cut batch are written all the same, in rows that no read
reaches.

Slot table and sequencer
------------------------

The slot table keeps the current slot of each id and, for each id and slot,
the number of unfinished record batches that name it.
A record batch counts as unfinished from its walk, while it is queued in the
sequencer, and after its release, until the query engine reports it
finished with ``qe_batch_done``.
At most 32 record batches are unfinished, and the walker waits before the
33rd.
The slot table answers a binding from registered counts, so a finish is
seen one cycle after it, and each binding takes one extra cycle.

The sequencer queues up to 16 allocated batches, takes one event for every
message in stream order, and releases each descriptor once its event has
come.
It takes an event only after its message has left the framer, and keeps the
framer's verdict on each message by its index modulo 32 until then.
Fewer than 32 messages fit between the framer and the sequencer, so the
entries never wrap, which a simulation assertion checks.
The event of a cut message takes STREAM_LOST as its code, which the
sequencer does not record again, because the framer has recorded it.
Because events follow stream order, all dictionary batches ahead of a record
batch are complete by then.
``qe_batch_ready`` drives only the load enable of the descriptor register,
and the queue learns of a load one cycle later, so no descriptor is loaded
in the cycle after a load.
A batch counts for finishing from the cycle after its descriptor's
transfer.
Each ``qe_batch_done`` pulse finishes the oldest such batch that is
unfinished and removes its counts from the slot table, so a pulse finishes
only a batch whose descriptor was transferred in an earlier cycle.
A pulse while no transferred batch is unfinished is ignored.
The sequencer also drives the message counters and the error capture of the
registers.

Registers
---------

The register file lives in the ``clk_core`` domain.
The ``pclk`` side registers the APB access, passes it to ``clk_core``
through a request and acknowledge handshake, and holds ``apb_pready`` low
until ``clk_core`` has performed it.
Region entries are read and written in the region table macros through the
command builder.
``apb_irq`` is the level of ERROR_STATUS nonzero and IRQ_ENABLE set,
synchronized into ``pclk``.
The APB wait states are given in the Interface document (section
Handshakes).
REVISION (Interface document, section APB registers) reads the metal
revision from ``u_metal_revision`` and the base-layer revision as a
constant (section Revision and spare cells).

Dictionary versions and release
===============================

Versions are bound in stream order by the walker and completed in stream
order by the store, and the slot table keeps a slot from being overwritten
while a batch that names it is unfinished.

A record batch names the current slot of each of the 16 ids (the slot
vector of its descriptor).
The binding of a replacement waits until no unfinished batch names the
other slot of its id, including batches still queued in the sequencer, and
then switches the id to that slot.
A replacement may therefore reuse a superseded slot as soon as its count is
zero, and two replacements of one id without a record batch between them
proceed as soon as the query engine has finished the batches that named the
older slot.
The walk of the replacement goes on meanwhile, but the message cannot end
before its binding, so the stream stalls behind it.
A delta never waits.
A record batch that follows a replacement at once names the new slot, and
the sequencer's in-order release keeps its descriptor back until the
replacement is complete.

Each version slot is readable or not, and open or not.
A readable slot answers query reads.
An open slot accepts deltas, and its id has the valid bit set in the
descriptors of later record batches.
The valid bit of an id in a descriptor reflects all messages ahead of the
batch in the stream.
The sequencer keeps these bits from the dictionary events.
An event with error 0 sets the bit of its id, an event with DICT_ID leaves
every bit unchanged, and an event with any other error clears the bit.
A dictionary batch that fails before its binding changes no bit.
A record batch takes the vector when its own event arrives, not at its
release.

.. list-table:: Version state after a dictionary batch
   :header-rows: 1
   :widths: 34 33 33

   * - Outcome
     - Replacement
     - Delta
   * - accepted
     - new slot readable and open
     - entries appended, slot stays readable and open
   * - rejected by the walker, after binding, or cut by ``s_axis_tlast``
     - new slot neither readable nor open
     - slot keeps its data and stays readable, no longer open
   * - DICT_OVERFLOW
     - new slot neither readable nor open
     - delta discarded, slot stays readable, no longer open
   * - DICT_INVALID
     - (does not occur)
     - slot unchanged
   * - DICT_ID
     - no slot bound, nothing changes
     - no slot bound, nothing changes

A rejected dictionary batch counts as complete for the in-order release, so
it does not block later record batches.
Its id has no valid version until a replacement for it is accepted.
A delta's entries become readable when its last line has been written, and a
replacement's slot becomes readable at the same point.

This version and release protocol is model-checked (``make model``) in a
message model and a cycle model of the pipeline, each with two slots, two
unfinished batches and a capacity of two entries.
They check that each released batch reads a complete version, that the
counts match the unfinished batches, that order is kept and that the stream
progresses, also with messages cut by ``s_axis_tlast`` whose verdict comes
late, and that no cut dictionary batch becomes readable.
Each broken variant that drops one of the rules above must fail one of
these checks.
The models, their state counts and run times, and what they leave out are
given in the Protocol models document.

Limits
======

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Quantity
     - Limit
     - Beyond it
   * - metadata length
     - 16,376 bytes, a multiple of 8
     - STREAM_LOST
   * - tables and vtables of a message
     - within the first 2,048 bytes of metadata
     - WALK_RANGE
   * - body length
     - below 2^32 bytes
     - STREAM_LOST
   * - buffers of a batch
     - 128
     - TOO_MANY
   * - nodes of a batch
     - 64
     - TOO_MANY
   * - buffers of a dictionary batch
     - exactly 3
     - DICT_LAYOUT
   * - dictionary ids
     - 0 to 15
     - DICT_ID
   * - version slots of an id
     - 2
     - replacement waits
   * - entries of a slot
     - 2 times the id's DICT_OFFSETS rows per slot
     - DICT_OVERFLOW
   * - values of a slot
     - 16 bytes times the id's DICT_VALUES rows per slot
     - DICT_OVERFLOW
   * - unfinished record batches
     - 32
     - walker waits
   * - regions
     - 128
     - (buffer i goes to region i)
   * - region size
     - the REGION_SIZE register, in 64-byte lines
     - REGION_LIMIT
   * - burst length
     - 64 beats, within one 4 KB page
     - (split)
   * - bursts outstanding
     - 32
     - AW waits
   * - messages waiting for their events in the write master
     - 8
     - AW waits
   * - allocated batches in the sequencer queue
     - 16
     - walker waits
   * - sequence number
     - modulo 256
     - (wraps)

Error handling
==============

A message ends in one of four ways.
An accepted message is written in full.
A rejected message is checked and found faulty, or is cut by
``s_axis_tlast``, and nothing of it is committed, except that a
REGION_LIMIT, DICT_OVERFLOW or AXI_RESPONSE error may follow part of its
writes.
A record batch that the walker rejects may leave writes above the committed
write offsets of its regions, because its checks trail its writes, but it
moves no offset (Interface document, section Write master).
A drained message is a Schema or an unsupported message (UNSUPPORTED), and
its body is discarded.
A lost message leaves the framer unable to find the next message, so the
rest of the stream up to ``s_axis_tlast`` is discarded and STREAM_LOST is
recorded.
The next beat after ``s_axis_tlast`` starts a new stream.

A record batch that is not lost yields one descriptor with its error code,
accepted or rejected, so the query engine sees each such batch of the
stream.
A message whose body is lost, because its walk fails before the body length
is known or its body length is 2^32 or more, records the walker's code and
STREAM_LOST and yields no descriptor.

A message with several faults reports one of them.
The error codes, their order of precedence, their capture in ERROR_CODE and
the interrupt are listed in the Interface document.

Cut streams
-----------

A stream that ends inside a message is outside the accepted format, and the
cut message never reaches the query engine as accepted.
A cut inside the 8-byte prefix or right after it announces no message,
records STREAM_LOST under the index of the next message, and writes,
releases and changes nothing.
A message cut inside its metadata or body records STREAM_LOST once under its
own index and is completed with zero bytes.
If its walk fails before the body length is known, it is lost like any other
such message.
Otherwise it is walked as completed and ends rejected with STREAM_LOST,
whatever else its walk finds, and no other code of it is recorded.
Either way it counts once in MESSAGES and once in REJECTED.
A cut record batch whose walk reads header type 3 and the body length is
rejected like a record batch that the walker rejects.
Its writes lie above the committed write offsets of its regions, no offset
moves, and it yields one descriptor in stream order with STREAM_LOST in
bits 115:112, the fields that its walk reached, and a count in
RECORD_BATCHES.
A record batch cut ahead of its header type reads as another message from
the zero bytes and yields no descriptor.
A cut DictionaryBatch whose slot was bound ends as one that the walker
rejected after binding (section Dictionary versions and release), and
DICTIONARY_BATCHES does not count it.

The block learns that a message is cut only when the message leaves the
framer, which can be after the batch's writes, its dictionary lines or its
close item.
The sequencer therefore takes a message's event only after the message has
left the framer, and the dictionary store ends a dictionary batch only after
the framer's verdict on it has arrived.
Both waits keep stream order, and for a message that is not cut they end a
few cycles after its last byte has been taken at the port.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 17 28 13 14 28

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ps)
     - Domain holds
   * - ``clk_core``
     - port ``clk_core``, south-west corner, 1.125 GHz
     - 0.888889
     - 25
     - framer, walker, command builder and region table, dictionary store,
       slot table, sequencer, register file
   * - ``clk_half``
     - port ``clk_core`` through a clock gate at every second edge
     - 1.777778
     - 50
     - field extractors, staging write side
   * - ``clk_quarter``
     - port ``clk_core`` through a clock gate at every fourth edge
     - 3.555556
     - 100
     - staging read side, realigner, write master
   * - ``clk_quarter_out``
     - output port, from the ``clk_quarter`` tree
     - 3.555556
     - 100
     - forwarded to the memory-fabric bridge
   * - ``pclk``
     - port ``pclk``, asynchronous, 100 MHz
     - 10.0
     - 300
     - APB side of the registers
   * - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 10.0
     - 300
     - all scan flops, through the test clock muxes

Hold uncertainty is 8 ps on all clocks.
A path between two clocks takes the larger setup uncertainty of the two.

Divided clocks and phase
------------------------

``clk_half`` and ``clk_quarter`` are the ``clk_core`` port passed by a clock
gate, ahead of the test clock mux of ``clk_core``.
Each gate is an ``ipcd_clock_gate`` on ``ICGx1_ASAP7_75t_R``
(``u_clocks.u_half_gate`` and ``u_clocks.u_quarter_gate``) and is followed by
a buffer (``u_clocks.u_half_buf`` and ``u_clocks.u_quarter_buf``).
The generated clocks are defined on the buffer outputs against the
``clk_core`` port, with ``-edges {1 2 5}`` for ``clk_half`` and
``-edges {1 2 9}`` for ``clk_quarter``.
A gate passes a whole high phase of ``clk_core`` or none, so each divided
clock rises on a ``clk_core`` rising edge and is high for half a core
period.

.. list-table:: Divided clock waveforms
   :header-rows: 1
   :widths: 30 17 13 40

   * - Clock
     - Period (ps)
     - High (ps)
     - Rises on
   * - ``clk_half``
     - 1,777.8
     - 444.4
     - every second ``clk_core`` rising edge
   * - ``clk_quarter``, ``clk_quarter_out``
     - 3,555.6
     - 444.4
     - every fourth ``clk_core`` rising edge

Each rising edge of ``clk_quarter`` coincides with a rising edge of
``clk_half`` and of ``clk_core``.
Registers in the divided domains use rising edges only, because a falling
edge comes only half a core period after the rising edge.

The divided clocks are not made by divider registers.
In a zero-delay gate-level simulation, a clock from a divider register on
``clk_core`` changes only after the core registers have updated at a shared
edge, so the divided registers sample the new core values.
The gate-level run of the synthesized netlist hung for this reason.
With the gates, one ``clk_core`` edge clocks all three domains in the same
time step (Design review, row R18).

The gate enables are the phase signals ``core_half_next`` and
``core_quarter_next``, registers on ``clk_core`` that are high in the core
cycle that ends on a ``clk_half`` rising edge, and on a ``clk_quarter``
rising edge respectively.
They are decoded from two phase registers that count the core cycles.
The gate latches its enable while ``clk_core`` is low.
Units use the same phase signals in the ``clk_core`` domain, and no unit
uses the divided clocks as data.
In ``clk_half``, ``half_quarter_next`` marks a half cycle that ends on a
``clk_quarter`` rising edge.

The divided clocks stop while ``rst_n`` is asserted.
``rst_n`` is synchronized to ``clk_core`` by a two-flop synchronizer
(``u_stop_sync``), and the resulting stop request clears both gate enables
and sets the stop register.
A stop, once begun, lasts until both phase registers rest low, so the
divided clocks always restart in the same phase.
Because the gates change state only while ``clk_core`` is low, neither a
stop nor a restart can shorten a high phase, and no shortened pulse reaches
``clk_quarter_out``.
Both clocks stop low.
The last divided rising edge comes at most 4 core edges after ``rst_n``
falls, and the phase registers are at rest within 6, both counting one edge
for the asynchronous arrival of ``rst_n``.
Both clocks restart together on the fourth core edge after ``rst_n`` rises.

Crossings among the synchronous clocks
--------------------------------------

A transfer from one of ``clk_core``, ``clk_half`` and ``clk_quarter`` to
another uses a valid and ready pair with data.
Valid and data are registers of the sender, and ready is a register of the
receiver.
A transfer happens on a rising edge of the slower clock when valid and ready
were both 1 in the preceding cycle of the faster clock.
Both sides compute this from the same registered values, and the faster side
uses its phase signal.
The sender never drops valid or changes data without a transfer.

The staging ring is the exception.
Its fill state crosses from ``clk_half`` to ``clk_quarter`` as the write
pointer, sampled on ``clk_quarter`` edges, and the read pointer crosses back
as a sample on ``clk_half`` edges.
Both pointers are registers on each side.
A line whose last word is transferred on a ``clk_quarter`` edge is counted
at once, because its macro write lands two core cycles later and its
earliest read is a full ``clk_quarter`` cycle away.

Each crossing is timed at its nearest edge pair, which is one period of the
faster clock.
None is false, and none needs a multicycle path.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pair (either direction)
     - Setup window (ps)
     - Setup uncertainty (ps)
   * - ``clk_core`` and ``clk_half``
     - 888.9
     - 50
   * - ``clk_core`` and ``clk_quarter``
     - 888.9
     - 100
   * - ``clk_half`` and ``clk_quarter``
     - 1,777.8
     - 100

Crossings with pclk
-------------------

``pclk`` is asynchronous to the other clocks.
Single bits cross through two-flop synchronizers (``ipcd_sync``) and data
through a request and acknowledge handshake that samples the bus two
receiving edges after the request.
Each of these paths is bounded to one ``clk_core`` period with
``set_max_delay -ignore_clock_latency``, so the data settles before the
synchronized request arrives, and its hold check is removed because the two
clocks have no edge pair.

Resets
======

``rst_n`` resets the ``clk_core``, ``clk_half`` and ``clk_quarter`` domains
together, and ``presetn`` resets the ``pclk`` domain.
Each is asserted asynchronously and released through a two-stage
synchronizer in each domain it reaches.
Datapath flops use synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset.
Only the synchronizer stages are asynchronous flops.
They are inferred in the RTL and mapped by synthesis onto ``DFFASRHQNx1``,
the kit's only flop with asynchronous clear and preset, and they stay off
the scan chains.
In ``test_mode`` they are preset, so the resets are held released.
The half and quarter synchronizers are cleared by ``rst_n`` itself, not by
the stop, because a clear gated with the stop could sit low from power-up
with no edge to act on.

Reset sequence
--------------

When ``rst_n`` falls, the core, half and quarter resets and
``m_axi_aresetn`` assert at once.
``m_axi_awvalid`` and ``m_axi_wvalid`` are gated with the registered
``m_axi_aresetn``, so they fall at once too, and the bridge cannot take a
stale request on the first edge after the restart.
The divided clocks then stop low, and ``clk_quarter_out`` stops with
them.
Core flops are reset on each core edge while the reset lasts.

When ``rst_n`` rises, the core reset synchronizer is released after two
core edges and the divided clocks restart on the fourth.
The half and quarter resets are released only after two edges of their
clocks with the clock running, so the synchronous-reset flops of those
domains see at least two edges in reset.
The core domain stays in reset until ``all_released`` is set, which happens
one core edge after both divided resets are released.
Until their clocks have run, the half and quarter registers hold unknown
values, and the core logic that samples them must not act on them.

.. list-table:: Release after ``rst_n`` rises, in core cycles
   :header-rows: 1
   :widths: 60 40

   * - Event
     - At most
   * - core reset synchronizer released
     - 2
   * - first ``clk_half`` and ``clk_quarter`` edges
     - 4
   * - half reset released
     - 6
   * - quarter reset and ``m_axi_aresetn`` released
     - 8
   * - ``all_released`` set, core reset released
     - 9
   * - ``s_axis_tready``, ``qe_dict_req_ready`` and the internal readies
       high
     - 10
   * - first beat taken on ``s_axis``
     - 11

One extra core cycle may be added to each figure for the asynchronous
arrival of ``rst_n``, so the first beat is taken at most 12 core edges after
``rst_n`` rises.
Every ready of the core domain comes up one cycle after the core reset is
released, so no port accepts a transfer while the logic behind it is in
reset.
The APB side refuses accesses for 2 more ``pclk`` edges (section Reset of
one side alone).

Minimum lengths
---------------

``rst_n`` must stay low for at least 8 ``clk_core`` cycles with
``clk_core`` running.
The stop request takes two cycles, the stop register one and the phase
registers up to two more to come to rest, with one cycle for the
asynchronous arrival of ``rst_n``.
These 6 cycles and a margin of 2 give the 8.
The divided domains need no edge while their clocks are stopped, because
their synchronizers assert asynchronously and hold the reset over two edges
after the restart.
No length in ``pclk`` cycles is needed, because the APB side catches a core
reset of any length in its own reset synchronizer and holds it for two
``pclk`` edges.

``presetn`` must stay low for at least 2 ``pclk`` cycles with ``pclk``
running, so that the synchronous-reset flops of the APB side see an edge in
reset.

Reset of one side alone
-----------------------

A reset of ``rst_n`` alone clears the whole stream path.
Beats, messages, commands, unreleased descriptors and pending dictionary
reads are dropped.
The slot table returns all ids to slot 0 with no unfinished batch, all
versions become unreadable and closed, and the sequence number restarts at
0.
The register file is cleared to its reset values, so the dictionary shares
and IRQ_ENABLE must be written again.
The region table is undefined after the reset, so every region in use
must be written again before the next stream.
The DMA engine must start the stream again from its first message.
The query engine must forget the descriptors and dictionary reads of the old
stream, and never report its batches finished.

During a core reset and for 2 ``pclk`` edges after its release, every APB
access ends with ``apb_pslverr`` and data 0.
An access pending when ``rst_n`` falls ends the same way, unless its
acknowledgement had already reached ``pclk``.
A request still raised after the core reset is never performed, because the
core side takes its request flop out of reset as already seen.

A reset of ``presetn`` alone clears the APB side of the registers,
``apb_prdata`` and ``apb_irq``.
The register file and the stream are not affected.
An access that was pending when ``presetn`` fell is abandoned.
Its write is performed only if the request had reached the ``clk_core``
side, which then finishes the access on its own.

Test modes and scan
===================

The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - ``func``
     - 0
     - 0
     - functional clocks, resets active
   * - ``shift``
     - 1
     - 1
     - all clock muxes select ``scan_clk``, resets held inactive

``test_mode`` must not change while the clocks run.
The kit has no clock mux cell, so ``ipcd_clock_mux`` holds one
``AO22x2_ASAP7_75t_R`` (``u_cell``) that takes both polarities of the select,
with ports ``clk0``, ``clk1``, ``select`` and ``clk_out``.
The block has four such muxes, on ``clk_core``, ``clk_half``,
``clk_quarter`` and ``pclk``.

Scan is full scan with 16 chains shifting at 100 MHz through ``scan_in``
and ``scan_out``.
The scan ports stand in the RTL, with ``scan_out`` tied low until the flow
stitches the chains.
After the floorplan, every ``DFFHQN`` flop is swapped for the ``SDFH`` scan
flop of the same drive and threshold flavour, with its test enable on
``scan_en``.
The reset synchronizer stages (``DFFASRHQNx1``) have no scan twin and are
the only flops left off the chains.
The phase registers, the stop register and the stop synchronizer of the
divided clocks are on the chains.

The chains are stitched by location after the first global placement.
The flops of each domain are ordered along horizontal bands 10.8 um tall
that alternate in direction, the domains follow in the order ``pclk``,
``clk_core``, ``clk_half``, ``clk_quarter``, and the list is cut into 16
chains of equal length.
A chain therefore changes clock tree only where the list does, and a lockup
latch (``DLLx1``, named ``scan_lockup_N`` after chain N) on the launching
flop's clock joins the two trees, because their skew in shift mode is not
balanced.
``pclk`` is placed next to ``clk_core``, whose crossings with it are bounded,
and never next to a divided clock.
No chain ends on a synchronizer stage.
Each ``scan_in`` and ``scan_out`` port meets its chain through a
``BUFx4_ASAP7_75t_R`` port buffer beside its pin, as the functional ports
do.

.. list-table:: Scan chains of the routed layout, release 1.4 (run 61)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - scan flops
     - 24,517
   * - chains
     - 16 of 1,532 to 1,534 flops each
   * - flops by domain
     - ``pclk`` 131, ``clk_core`` 19,456, ``clk_half`` 1,763,
       ``clk_quarter`` 3,167
   * - lockup latches
     - 3, on chains 0, 12 and 13
   * - flops off the chains
     - 10 reset synchronizer stages, two in the reset synchronizer of each
       of the four domains and two in the ``pclk`` synchronizer of the core
       reset

The chains are those of the layout of release 1.2, ECO 1 adding no flop,
with the one flop of ECO 2 in chain 11 (section Release 1.4).
The scan simulation of the routed netlist in run 61 measured every chain at
its length in the table.

``scan_en`` reaches every scan flop and the clock gates of the units, so it
gets a buffer tree.
The layout times it against ``clk_core`` with an input delay of 0
(``constraints/ipcd_layout.sdc``), so that the tree is built and hold is
repaired on the scan paths between neighbouring flops.
The layout also leaves ``test_mode`` free, so that its net to the muxes and
reset synchronizers is buffered.
Functional sign-off holds both at 0.

Clock gates (``ipcd_clock_gate`` on ``ICGx1_ASAP7_75t_R``) in the units take
``scan_en`` as their test enable.
The gated groups are the extractors, the staging write and read registers,
the realigner and the dictionary write path.
The gates of the divided clocks have their test enable tied low.
They stay on the ``clk_core`` port in shift mode, where the phase registers
that drive their enables shift on ``scan_clk``, and their outputs reach no
register, because every test clock mux then selects ``scan_clk``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 15 22 7 17 18 21

   * - Role
     - Macro
     - Count
     - Size (um)
     - Clocks
     - Wrapper
   * - metadata
     - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - ``clk_core``
     - ``ipcd_ram_metadata``
   * - body staging
     - ``fakeregfile_128x64``
     - 8
     - 8.36 x 33.6
     - write ``clk_half``, read ``clk_quarter``
     - ``ipcd_ram_staging``
   * - region table
     - ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6
     - ``clk_core``
     - ``ipcd_ram_region``
   * - dictionary values and offsets
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.0
     - ``clk_core``
     - ``ipcd_ram_dictionary``

The kit ships no usable simulation model for these macros, so the project
has one behind each wrapper, with the pin names of the LEF.
The single-port macros read with one cycle of latency and hold their output
otherwise.
The staging register file writes under a bit mask on ``clk_half`` and reads
on ``clk_quarter``.
All macro pins lie on the left edge on M4.
The Liberty views are typical only, so the macros carry a 10% derate at
all corners, and figures that rest on them are estimates.
The macro instance inside each wrapper is named ``u_macro``.

Body latency
============

The target is at most 24 core cycles from the last body beat in to the last
W beat out, with no backpressure.
The last line of a body takes the path below, which meets the target when
nothing waits ahead of that line: buffers padded to 64 bytes and no lines
of a dictionary batch still being stored.
Buffer tails in the body lines and dictionary batches ahead make the block
miss it (section Backlog).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Clock
     - Core cycles, at most
   * - 8-byte realignment and packing, and the ``clk_half`` crossing
     - ``clk_core``
     - 2
   * - staging write into the macro
     - ``clk_half``
     - 2
   * - wait for the ``clk_quarter`` read edge
     - ``clk_quarter``
     - 2
   * - macro read into the line register
     - ``clk_quarter``
     - 4
   * - realignment into the W register
     - ``clk_quarter``
     - 4
   * - W handshake
     - ``clk_quarter``
     - 4
   * - total
     -
     - 18

The plan counted 19 cycles with two packing stages in the framer, where the
RTL has one, and the line register is one ``clk_quarter`` stage more than
the plan had.
The data path alone would therefore meet the target with a margin of 6
cycles.

Command path
------------

The data path has 6 cycles to spare, and the command path has no budget of
its own in the plan.
A W beat goes out one ``clk_quarter`` cycle after the realigner fires it,
and the realigner fires the first beat of a buffer at the quarter edge
after its command has entered the quarter queue.
The command path therefore has to bring the command into the quarter queue
by the edge at which the line reaches the line register, and every cycle
that it takes beyond that adds to the body latency.

The two tables follow the worst message of each run of commit f70e650
through the command path, as that RTL takes it, as the microarchitecture
below budgets it, and as the RTL of commit 616f3c4 takes it.
The messages are message 3 of ``workload`` (a record batch of 5 nodes and
11 buffers with 3,072 body bytes, the first record batch of its stream) and
message 1 of ``short`` (the first record batch after the reset).
Each step gives the core cycle in which it ends, counted from the body beat
named in the table's title.
The cycles were read from a simulator build of the bench with internal
signals printed (``+test=workload`` and ``+test=short``).
A command enters the quarter queue at the first quarter edge after the
cycle in which the builder accepts its buffer, which is 1 to 4 cycles
later, and the realigner fires and the W handshake follow at the next two
quarter edges.

.. list-table:: Command path of a workload message, cycles after its first body beat
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - RTL of f70e650
     - Budget
     - RTL of 616f3c4
   * - message item (the open item in the budget, sent at the header hop)
     - 18
     - -11
     - -9
   * - row of the first buffer read from the metadata SRAM (nodes first in
       the RTL of f70e650, buffers first after it)
     - 4
     - -2
     - 0
   * - region hint from the row's read data, and its entry read
     - none
     - -1
     - 1
   * - first buffer out of the extractor and the order check
     - 11
     - (trails)
     - (trails)
   * - first buffer item at the builder
     - 19
     - 1
     - 3
   * - first buffer accepted (3 cycles of region read after a wrong index
       guess in the RTL of f70e650, read from the hint after it)
     - 22
     - 2
     - 3
   * - first command in the quarter queue
     - 26
     - 6 at most
     - 6
   * - first line in the line register (data path, line complete at 3)
     - 13
     - 13
     - 13
   * - realigner fires the first beat
     - 30
     - 17 at most
     - 18
   * - first W beat
     - 34
     - 18 to 21
     - 22

With the command in the quarter queue ahead of the first line, the data
path sets the figure, and the last W beat of the message follows its last
body beat by the 18 cycles of the data path table and the wait for the
quarter edge.
A W stream that starts late keeps the delay to its last beat, because the
W channel has no spare cycle, so the first W beat of f70e650, 34 cycles
after the first body beat, gave 31 at the last.

For a short message the metadata is still being walked when the body has
arrived, so the command path is counted from the last body beat, which
comes with the last metadata row.

.. list-table:: Command path of a short message, cycles after its last body beat
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - RTL of f70e650
     - Budget
     - RTL of 616f3c4
   * - last metadata row written
     - 0
     - 0
     - 0
   * - header vtable and fields, batch fields, counts and vector set-up
       (four hops of two cycles)
     - 8
     - 8
     - 8
   * - row of the last buffer read (nodes first in the RTL of f70e650,
       buffers first after it)
     - 11
     - 9
     - 9
   * - region hint from the row's read data, and its entry read
     - none
     - 10
     - 10
   * - last check and message end
     - 19
     - (trails)
     - (trails)
   * - buffer item at the builder (message item, then buffer item in the
       RTL of f70e650; stream register and item register after it)
     - 21
     - 12
     - 12
   * - buffer accepted, after a wrong index guess in all three
     - 24
     - 12
     - 12
   * - command in the quarter queue
     - 26
     - 16 at most
     - 16
   * - realigner fires the beat
     - 30
     - 20 at most
     - 20
   * - last W beat
     - 34
     - 24 at most
     - 24

The entry of the batch's first buffer is ready in cycle 12, in which the
buffer's item arrives, both when the builder guessed it, as for every later
batch of a stream with one layout, and when the hint corrects a wrong
guess.
The buffer is therefore accepted in cycle 12 at every phase of
``clk_quarter``, and the last W beat comes 21 to 24 cycles after the last
body beat, depending on where the next quarter edge falls.
In the committed run the accept cycle ends at a quarter edge, which is the
latest case, and message 1 measures 24.
The wait for the quarter edge cannot be budgeted closer, because a path
from the command register straight into the realigner would have one core
period for the line select and the 512-bit shift.

Microarchitecture of the command path
-------------------------------------

The checks trail the writes.
The walker queues each buffer of a record batch for the command builder one
cycle after it has read the buffer's row, and sends the same descriptor
through the extractors and the order check as before.
A buffer that finds the queue and the item register empty reaches the
builder a cycle later.
The walker queues only buffers that can pass their own alignment and size
checks, and the builder writes a buffer only if it lies within the body and
after the previous one (section Scatter), so a buffer that fails its own
checks is never written.
The region limit check stays in the builder ahead of each AW, so no write
leaves its region.

The open item of a record batch goes ahead of its buffers at the header
hop, and the close item with the error follows its last buffer once every
node and buffer has been checked.
The close command ends the batch in the realigner and gives the write
master the error for the batch's event, so the descriptor is released, as
before, only after the batch has passed or been rejected.

Region pointers advance for good only when the batch has passed.
The builder writes each advanced offset back at once and keeps the previous
one in the spare bits of the region's rows, and a batch rejected by the
walker marks its regions, whose next read takes the previous offset.
A rejected record batch therefore leaves writes only above the committed
write offsets of its regions, where the next accepted batch writes over
them, and no descriptor names them as accepted data.
A batch with REGION_LIMIT alone keeps its other pointers advanced, as
before.

The buffers vector streams ahead of the nodes vector when the metadata fits
the SRAM, because the commands depend on it.
The walker names the region of a batch's first buffer from the metadata
SRAM's read data, in the cycle after the buffer's row is read, and the
builder reads that entry in the same cycle.
The entry is then ready in the cycle in which the buffer's item arrives, two
cycles later, so a wrong guess of the first index costs no cycle.
An entry is ready in the cycle after its macro read, with the address and
the room formed in the accept cycle.

The hint runs in one core cycle from the metadata SRAM's read data through
the descriptor select and the queue checks of the walker to the address of
the region macros.
To keep that path short, the builder reads a hint without comparing it with
the entry, takes it into the macro address at the last mux, and takes it
only when no APB access or write-back holds the port.
A hint that finds the port busy is dropped, and the item then reads its own
entry, two cycles later than the hint would have.

Dictionary batches keep their order and their commands.
Their buffers still wait in the queue until the batch has been checked, and
their commands wait for the last buffer, because the first one carries the
entry count and the values length.
A dictionary batch that the walker rejects is sent as BEGIN, marked as
rejected, and END, and nothing of it is written into the dictionary macros.
The dictionary store sees exactly what it saw before, so the order of
dictionary writes, completions and releases does not change, and the
protocol models stand as they are.

The 128-entry buffer queue stays as the queue of buffers toward the
builder, and no second store was added.
A batch of 128 buffers that lie ahead of its nodes (run ``wide``) passes,
because its buffers leave the queue as the builder takes them, and the
walker waits only while the queue has fewer than six free entries.

Measured figures
----------------

The figures below are those of commit 616f3c4, each from one run of the
bench in the simulator that the sign-off command runs it in, built as the
testbench notes give (``+test=workload``, ``+test=short`` and
``+test=padding8``, with ``+period_ns=0.888889``).
The RTL of commit f70e650 measured 31, 34 and 52 cycles on the same runs.

.. list-table:: Measured on the testbench runs, ``EXTRACTORS`` = 4, commit 616f3c4
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run
     - Target
     - Measured
   * - body latency, 64-byte padding (core cycles)
     - ``workload``
     - 24
     - 21
   * - body latency, one-column batches of 64 bytes (core cycles)
     - ``short``
     - 24
     - 24
   * - body latency, 8-byte padding (core cycles)
     - ``padding8``
     - 24
     - 49
   * - throughput, 64-byte padding (beats per core cycle)
     - ``workload``
     - 1.0
     - 1.0

Both figures of the target are met on these runs, which hold no tail ahead
of a last body line and no dictionary batch large enough to fall behind
(section Backlog).
The worst workload message (message 7) follows the data path, and the worst
short message is the first record batch after the reset, whose region entry
is read from the hint.
The twelve runs of the sign-off list pass, and every FIGURE line of them is
the same as on the RTL of commit 3f2f41e.

The RTL and cases of commit 9632e12, whose ``short`` case adds a rejected
batch of 24 one-line buffers and 48 batches that alternate a validity
buffer and none, give 21 on ``workload``, 24 on ``short`` and 49 on
``padding8`` in the same simulator.
The worst ``short`` message is still the first record batch after the
reset, which now meets a later phase of ``clk_quarter`` because the case
configures 128 regions ahead of the stream.
Synthesis of that commit gives 97,738 cells (``make synth``), and placement
gives a worst setup slack of +17.9 ps at SS on ``clk_core``
(``make place``, endpoint ``u_walker.previous_valid``).
With the handling of cut messages, commit ed6fa14 gives +21.6 ps there
(``make place THREADS=4``, endpoint ``u_walker.released[0]``), and the same
command on commit 3f2f41e, before it, gives +15.2 ps (endpoint
``u_walker.released[2]``).
The paths through the new logic keep about 30 ps, as they did before it, so
the difference lies in the placement.
The twelve testbench runs of the sign-off list, built by hand as the
testbench notes give, print the same lines at commit ed6fa14 as at commit
3f2f41e, FIGURE lines included.

The figure of ``short`` depends on the phase of ``clk_quarter`` at which the
stream starts.
The table gives the worst message of ``short`` with the stream started 0 to
3 core cycles after the configuration writes, and started behind a
read-back of the configuration with the same delays.
The committed ``short`` and ``workload`` runs now stream their case at each
of the four phases of ``clk_quarter`` and fail any message above 24 cycles
(testbench notes, section Phases of clk_quarter); the starts of the table
were run with a copy of the testbench that adds the delay and
the read-back to ``short``, which is not a committed run, on the RTL of
commit 616f3c4 and on that of commit 3f2f41e, whose hint came from the
stream register a cycle later.

.. list-table:: Worst body latency of ``short`` by start of the stream (core cycles)
   :header-rows: 1
   :widths: 40 30 30

   * - Start of the stream
     - RTL of 3f2f41e
     - RTL of 616f3c4
   * - after the configuration writes (the committed run)
     - 24
     - 24
   * - 1 core cycle later
     - 23
     - 23
   * - 2 core cycles later
     - 25 (message 117)
     - 22
   * - 3 core cycles later
     - 25 (messages 1 and 117)
     - 21
   * - behind the read-back
     - 25 (message 117)
     - 22
   * - behind the read-back, 1 core cycle later
     - 25 (messages 1 and 117)
     - 21
   * - behind the read-back, 2 core cycles later
     - 24
     - 24
   * - behind the read-back, 3 core cycles later
     - 23
     - 23

With the hint from the stream register, the entry of a batch's first buffer
was ready a cycle after its item after a wrong guess.
Message 117, the first batch behind the rejected batch of 24 buffers, and
message 1 were then accepted in cycle 13, and where that cycle ended at a
quarter edge the command waited a further quarter cycle, for 25 cycles.
``workload``, whose committed run starts behind the read-back, measures 21
at all four delays on both commits.

Synthesis of commit 616f3c4 gives 99,202 cells, 24,453 of them registers
(``make synth``), against 97,738 for commit 3f2f41e.
The hint adds a few gates and no register.
Most of the difference lies in the buffer queue (1,194 cells), which the
change does not touch, and comes from synthesis mapping it otherwise in the
new netlist.
Placement (``make place THREADS=4``) gives a worst setup slack at SS on
``clk_core`` of +20.4 ps, at ``u_walker.last_row_index[6]`` from
``u_walker.lane_value[3][0]``, against +15.2 ps for commit 3f2f41e, at
``u_walker.released[2]`` from ``u_walker.vector_position[0][0]``.
The path of the hint, from the read data of the metadata SRAM to the
address of the region macros, has +57.0 ps.

Backlog
-------

With buffers padded only to 8 bytes, every body line can hold the tails of
up to eight buffers.
Each tail goes to its region and needs a W beat of its own, one a
``clk_quarter`` cycle (four core cycles), while the input goes on taking a
line every four core cycles.
The block queues those W beats and slows the input only when its queues
fill, so a body's last beat waits behind every tail ahead of it, in its own
batch and in earlier ones.
Dictionary batches ahead add to the wait at any padding, because the
dictionary store takes a values line in 8 core cycles and an offsets line
in 12.

The ``padding8`` run measures k tails in the last body line, for k from 1
to 8, with none, one or two whole lines ahead of the tails, at the four
phases of ``clk_quarter``.

.. list-table:: Body latency with tails in the last line only, worst over the four phases (``padding8``, run 66)
   :header-rows: 1
   :widths: 40 60

   * - Tails in the last line
     - Core cycles
   * - 1
     - 25 (24 with no whole line ahead)
   * - 2, 3, 4
     - 28, 31, 35
   * - 5, 6, 7
     - 39, 42, 46
   * - 8
     - 49

The latency has a bound for every legal stream, because everything that
the realigner still has to do when a record batch's last body beat is
taken lies in queues of fixed size.
That beat is the last data of the messages up to the batch, so their data
still to go is held in the block: at most 131 lines (128 in the staging
macros, the line being read from them and line registers a and b).
The buffers with beats still to go are those that the buffer queue and the
stages behind it held when the walker took the batch's message, at most
135 (128 in the queue, the item register, two dictionary buffers held by
the command builder, the command register, the two entries of the quarter
command queue and the realigner's buffer in progress), and the batch's own,
at most 128.
A buffer of w 8-byte words that are still held goes out in at most
floor(w / 8) + 1 items (W beats or dictionary lines), so the held lines
give at most 131 items and each buffer at most one more.
The bound sums the longest time of each item, with the write channel and
the descriptor port ready, write responses returned at once and no APB
access or dictionary read during the stream.

.. list-table:: Bound on the body latency of a record batch
   :header-rows: 1
   :widths: 58 14 14 14

   * - Term
     - Count
     - Core cycles each
     - Core cycles
   * - held lines, each at most a dictionary offsets line
     - 131
     - 12
     - 1,572
   * - buffers ahead, each at most a third of a dictionary batch (its
       BEGIN of 8 cycles, END of 20, a partial offsets line of 12 and a
       partial values line of 8)
     - 135
     - 16
     - 2,160
   * - the batch's own buffers, each a partial W beat, and its close
     - 129
     - 4
     - 516
   * - items already formed in the realigner's output stage
     - 3
     - 20
     - 60
   * - messages without buffers in the item register, the command
       register and the quarter command queue, each at most a rejected
       dictionary batch (BEGIN and END)
     - 4
     - 28
     - 112
   * - the data path ahead of the first item (section Body latency)
     - 1
     - 24
     - 24
   * - total
     -
     -
     - 4,444

Each cost is read from the RTL, and the store's were also seen in a
simulator trace of its handshakes: the write master issues one burst a
``clk_quarter`` cycle and keeps 32 open, which responses returned at once
never fill, and the dictionary store raises its ready at the quarter edge
after it has written a line (two edges for a values line, three for an
offsets line) or begun or ended a batch (two and five edges).
Where a holder is counted twice, as the quarter command queue is among the
buffers and among the messages, the bound only grows, and it takes every
queue full of the costliest item at once, which no stream reaches.
The backlog pass of ``padding8`` measures streams that approach it from
each side, each stream started at the four phases of ``clk_quarter`` from
a quiet block.

.. list-table:: Body latency behind a backlog, worst over the four phases (backlog pass of ``padding8``, run 66)
   :header-rows: 1
   :widths: 60 40

   * - Stream
     - Core cycles
   * - one record batch of 8, 16, 32, 64 and 128 tails
     - 49, 77, 133, 245 and 469
   * - six record batches of 128 tails, by batch
     - 469, 722, 778, 777, 778, 777
   * - four record batches of 122 tails and two strings, one of
       7,168 bytes, first and last in turn, by batch
     - 459, 702, 946, 1,091
   * - eight dictionary replacements of 254 one-character values, then a
       record batch of 128 tails
     - 1,401
   * - the same replacements with 64-byte padding, then a record batch of a
       validity buffer and a 64-byte line
     - 1,138

The 24-cycle target is therefore unmet with 8-byte padding whenever body
lines hold buffer tails, in the last line or in the lines and batches ahead
of it, and at any padding behind dictionary batches whose lines the store
has not yet taken.
The worst figure for every legal stream is the bound of 4,444 core cycles
(3.95 us), and the worst measured is 1,401.
This stays listed as an unmet part of the latency requirement with these
figures and this cause.

Throughput is one 128-bit input beat per core cycle when buffers are padded
to 64 bytes, which the W channel matches.
The workload run measures 1.0 beats per core cycle, because the body length
reaches the framer before the first body beat of every message.

Floorplan
=========

Outline
-------

The core is a rectangle 1.25 times as tall as wide, at 54% starting
utilization counting cells and macros.
With A the synthesized standard-cell area in um2, the core area is
(A + 7,335) / 0.54, its width is the square root of that area over 1.25, and
its height is 1.25 times the width.
The macro area is the sum over the 13 macros.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram7_64x256``
     - 1
     - 1,556.1
     - 1,556.1
   * - ``fakeregfile_128x64``
     - 8
     - 280.9
     - 2,247.2
   * - ``fakeram7_128x64``
     - 2
     - 361.2
     - 722.3
   * - ``fakeram_256x128``
     - 2
     - 1,404.5
     - 2,809.0
   * - total
     - 13
     -
     - 7,334.6

At about 0.14 um2 a cell, the plan's 50,000 cells occupy about 6,900 um2.
The core area is then 26,360 um2, which gives about 145 um by 182 um.
Width and height are rounded up to the site (0.054 um) and row (0.27 um)
grid.
Positions below are for this estimate and scale with the outline.

The synthesized block has about 90,000 to 100,000 cells (section Data flow),
so the outline that the floorplan derives from the synthesized area by the
rule above is about twice the area of this estimate.

The frozen RTL synthesizes to 13,925.5 um2 of cells beside the macros'
7,334.5 um2.
At 54% utilization and an aspect ratio of 1.25 the core is 177.498 um by
221.940 um (39,394 um2), and with the margin of 1.08 um on each side the
die is 179.658 um by 224.100 um (40,261 um2).
This outline is fixed from the RTL freeze on, as the block's place on the
chip's floorplan, and the die area is held at 40,262 um2 at most.
A later change that adds cells raises the utilization inside the same die.
With the command path of section Body latency the synthesized cells take
14,286.7 um2, and the utilization at the floorplan is 54.9%.
The routed layout of release 1.2 holds 113,479 standard cells of
17,444.2 um2 (runs 41 and 46).
ECO 1 adds 2,477 cells, the spare and tie cells among them, which gives
115,956 cells of 17,673.1 um2 (release 1.3, run 56).
ECO 2 adds 84 cells and removes 146, which gives 115,894 cells of
17,666.9 um2, and the sign-off command reports a utilization of 64.0%
(release 1.4, run 61).

Macro placement
---------------

The macros cannot be rotated, because their pins lie on M4 along one
vertical edge.
They are placed unrotated or mirrored about the vertical axis, so that each
pin edge faces the logic that uses it.
The tall macros set the zones: a dictionary macro is 84 um tall and a column
of four staging macros 134.4 um.

Each input pin needs room for about five hold buffers.
With five ``BUFx2`` cells (0.073 um2 each) on each input, the pin edge of
the metadata SRAM (265 inputs on 46.8 um) needs 2.1 um of full rows, a
staging macro (146 inputs on 33.6 um) 1.6 um, a region macro (74 inputs on
21.6 um) 1.3 um and a dictionary macro (139 inputs on 84 um) 0.6 um.
At a local density of 50% this is at most 4.1 um, so a 5 um strip in front
of each pin edge is kept for the hold buffers and the logic of that
macro's port.
The macros of a column are stacked without gaps, and any channel beside a
macro is either at least 14 um wide or blocked, because a shorter row
segment gets no tap cell.

.. list-table:: Zones at 145 um by 182 um (origin at the south-west corner)
   :header-rows: 1
   :widths: 16 34 50

   * - Zone
     - Place
     - Contents
   * - east
     - x from 93 um to the east edge, y from the south edge to about 137 um
     - staging macros in two columns of four, the west column mirrored,
       facing each other across a 20 um channel that holds the staging
       write, read and realign registers, then a 15 um band along the east
       edge with the W, AW and B registers, the ``m_axi_`` pins and
       ``clk_quarter_out``
   * - north-east
     - above the east zone
     - sequencer, slot table, ``qe_batch_`` registers and pins
   * - north
     - north edge, x from about 40 um to 93 um, y from 98 um
     - the two dictionary macros, the west one mirrored, facing each other
       across a 20 um channel, the dictionary logic, ``qe_dict_`` registers
       and pins
   * - west
     - west edge
     - metadata SRAM mirrored with its pins facing east, its top edge below
       the dictionary macros (y about 50 um to 97 um), ``s_axis_`` pins,
       input registers and framer below it
   * - north-west
     - west edge above the metadata SRAM
     - extractors that do not fit the centre
   * - centre
     - east of the metadata SRAM, below the dictionaries
     - walker, extractors, reorder point, buffer queue, the command builder
       between the two region table macros, clock generator
   * - south
     - south edge
     - APB registers and crossings, scan and reset pins, ``clk_core`` pin at
       the south-west corner

The east zone is 2 x 8.36 + 20 + 15 = 51.7 um wide.
The north zone is 2 x 16.72 + 20 = 53.4 um wide.
The staging columns leave 45 um above them for the north-east zone.
Signals route on M1 to M7.

Ports and boundary registers
----------------------------

Each data input is registered at its edge before any logic, and each
output comes from a register at its edge.
A ready input of an interface on which the block sends (``m_axi_awready``,
``m_axi_wready``, ``qe_batch_ready``) cannot be registered first, because
the beat it accepts must not be offered again on the next edge.
Such a ready drives only the load enables of its interface's output
registers, through one level of logic.
On the east side this leaves 3,555.6 - 1,600 - 100 = 1,856 ps for the
fan-out to about 580 enables.
On the north side it leaves 888.9 - 490 - 25 = 374 ps for about 130.

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps that
are the block's supply pins (VDD and VSS).
The macros' supply pins lie on M4, and each macro is crossed by at least
two M5 straps of each rail, which needs a pitch of at most 4 um over the
staging macros.
M9 straps are 1.6 um wide.
M8 carries no signal, so its straps are 2.0 um wide, the widest the layer
allows, at a pitch of 6.4 um for the pair.
Every M9 strap then meets an M8 strap of its rail within 3.2 um of any feed
point.

The chip feeds the block through flip-chip bumps on its M9 straps.
The static drop is judged with feed points that stand for those bumps, at
most 3% of 0.63 V on each rail at SS.
Each rail's bumps sit on a 50 um square grid, and the VSS grid is offset
from the VDD grid by 25 um in both directions, so the nearest bumps of
opposite rails are 35 um apart.
VDD bumps lie at x = 12.5 + 50 a and y = 12.5 + 50 b um from the core's
south-west corner, and VSS bumps at x = 37.5 + 50 a and y = 37.5 + 50 b um.
The bump columns therefore alternate between the rails every 25 um.
M9 straps run in pairs under each bump column, VDD at x - 4 um and VSS at
x + 4 um, so both lie under a 16 um pad, which connects to the strap of its
rail.
The feed points of a bump are three points on its rail's M9 strap, at the
bump's y and 6 um above and below it.
``scripts/power_sources.py`` derives them from the floorplan's rows and
writes them to ``signoff/ipcd_power.toml``.

The core of the frozen netlist is 177.50 um by 221.94 um.
Four VDD columns (x = 12.5 to 162.5 um) of five bumps (y = 12.5 to 212.5 um)
and three VSS columns (x = 37.5 to 137.5 um) of four bumps (y = 37.5 to
187.5 um) lie over it, which gives 20 VDD bumps with 60 feed points and 12
VSS bumps with 36.

The pitch follows from the power density.
The macros take 1.2 mW for each staging macro, 2.5 mW for each dictionary
macro, 1.5 mW for the metadata SRAM and 0.8 mW for each region macro, 17.7
mW in all.
With the cells, the block is expected below 1.6 W/mm2.
On an ASAP7 grid up to M9 at that density, bumps of one rail 50 um apart
fed over the straps under a 16 um pad drop about 1.3%, against 2.7% for a
single point per bump (notes of the sign-off tool, closing, section on
ASAP7 at 20,000 cells and more).
Drop grows with the square of the pitch, so 50 um keeps the block under
half of its 3% share, and 100 um would exceed it.
The package and the bumps themselves lie outside the block's share.

``flow/pdn.tcl`` sets the M9 straps to a width of 1.6 um, a spacing of
6.4 um and a pitch of 25.0 um, with the first strap centred 8.5 um from the
core's west edge and each pair starting with VDD.
Each VDD strap then lies 4 um west and each VSS strap 4 um east of a bump
column, and every feed point lies on the centre line of its rail's strap.

The workload run gives 83.7 mW at SS, about 2.1 W/mm2 over the core, more
than the density assumed above.
With M8 straps at a pitch of 21.6 um the drop was 3.3% on VDD and 5.9% on
VSS, and no point dropped less than about 11 mV, because the current of a
feed point ran up to 10 um along its M9 strap before it met M8.
With the grid above, the drop is 1.3% on VDD and 2.0% on VSS (run record
``runs/first_routed_layout.rst``).
The VSS rail drops more because its bumps are fewer and its southern row
lies 37.5 um from the core's south edge, beside the staging macros.
In release 1.4 (run 61) the workload run gives 84.0 mW, and the drop is
1.41% on VDD and 2.07% on VSS, as in release 1.3 (run 56), against 1.41%
and 2.06% in release 1.2 (run 46).

Clock structure
===============

``clk_core`` enters at the south-west corner.
A buffered trunk takes it to the clock generator, whose test clock muxes,
clock gates and root buffers are placed together at the centroid of the
flops, in the centre.
These cells and ``u_quarter_out_buf`` are kept single, so that each clock
has one root for the tree builder and ``scan_clk`` reaches exactly four mux
inputs.
The three synchronous register trees start at the test clock muxes, so the
divided trees start after a gate, a buffer and a mux, and the core tree
after its mux alone.
The test clock mux is the only pad on the core branch.
In the routed layout of commit 499e100 the gate and buffer take about
54 ps at SS and 28 ps at FF, and the divided clocks reach their registers
52 ps (``clk_half``) and 42 ps (``clk_quarter``) after ``clk_core`` on
average, inside the crossing target.
The upper levels of the trees are routed with a non-default rule of double
spacing.
Macro clock pins hang on the register trees of their domains, so macros and
their registers are clocked together.
``clk_quarter_out`` is driven by a buffer (``u_quarter_out_buf``) on a leaf
of the ``clk_quarter`` tree at the east edge, which also clocks registers
of the write master.

Clock buffers are SLVT (``BUFx4`` to ``BUFx24``).
With RVT clock buffers the insertion delays at SS were 444.3 ps
(``clk_core``), 463.9 ps (``clk_half``) and 448.5 ps (``clk_quarter``), all
over their targets.

.. list-table:: Clock targets at SS
   :header-rows: 1
   :widths: 55 25 20

   * - Figure
     - Target (ps)
     - Plan (ps)
   * - insertion delay, ``clk_core``
     - 350
     - about 330
   * - insertion delay, ``clk_half`` and ``clk_quarter``
     - 420
     - about 380
   * - skew within each domain
     - 80
     - (tree)
   * - latency difference, launch to capture, at each crossing among the
       three synchronous clocks
     - 80
     - about 50

The project's clock report gives, for each directed pair of synchronous
clocks, the path count, the worst setup and hold slack and the latency
difference.
The hand-off is complete when sign-off passes and that report meets the
crossing skew target.

.. list-table:: Clock latency from the ``clk_core`` port at SS, routed layout
   :header-rows: 1
   :widths: 20 12 12 12 14 12 18

   * - Clock
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Target (ps)
     - Skew (ps)
     - Skew target (ps)
   * - ``clk_core``
     - 290.5
     - 300.1
     - 309.5
     - 350
     - 19.0
     - 80
   * - ``clk_half``
     - 330.9
     - 352.1
     - 364.5
     - 420
     - 33.5
     - 80
   * - ``clk_quarter``
     - 326.9
     - 341.6
     - 354.0
     - 420
     - 27.1
     - 80

The largest latency difference at a crossing among the three synchronous
clocks is 67.5 ps (``clk_half`` to ``clk_core``), against 80 ps.
The figures are those of the clock report (``make clock-report``) on the
routed layout of commit 499e100.
At commit 00c7850, before the clock generator was placed at the centroid of
the flops, the report gave maximum insertion delays of 320.6, 355.1 and
364.3 ps, skews of 19.6, 13.1 and 18.6 ps and a largest crossing difference
of 57.0 ps (``clk_quarter`` to ``clk_core``).

ECO 1 leaves the clock trees of release 1.2 as they are, and ECO 2 adds
one register to a leaf of the ``clk_core`` tree.
On the layout of release 1.4 (run 61) the report gives a mean latency of
319.2, 360.6 and 354.1 ps, a maximum of 327.4, 371.9 and 371.0 ps and a
skew of 15.5, 18.6 and 15.6 ps for ``clk_core``, ``clk_half`` and
``clk_quarter``, and a largest crossing difference among the three of
53.4 ps (``clk_core`` to ``clk_half``), against a maximum of 328.7 ps and a
skew of 16.9 ps for ``clk_core`` in release 1.3 (run 56).

Revision and spare cells
========================

Release 1.3 is the first change of the block after hand-off.
It is made as an ECO on the routed database of release 1.2, whose cells all
stay where they are, and it adds the REVISION register and spare cells for
later changes of the metal layers alone.

Revision register
-----------------

REVISION holds the base-layer revision in bits 15:8 and the metal revision
in bits 7:0.
The base-layer revision is a constant of the register file's read logic,
since a change of the base layers builds that logic again.
Each bit of the metal revision comes from ``ipcd_metal_revision``, a
wrapper that instantiates a TIELO and a TIEHI cell for every bit
(``u_metal_revision.low[i].u_cell`` and ``u_metal_revision.high[i].u_cell``)
and connects the bit to one of them.
The tie cells are kept by name through synthesis, and the ECO places each
pair beside the gate of the read logic that its bit drives.
A metal-only change sets a bit by moving that gate's input from one tie
cell to the other on the metal and via layers, and the RTL then changes the
wrapper's ``VALUE`` to match.
Release 1.3 reads 0x00000100.

Spare cells
-----------

A metal-only fix of this block would rewire its control logic: the command
builder, the walker's control, the sequencer and slot table, and the
register file.
The 512-bit data paths of the staging buffer, the realigner and the
dictionary store are wide, regular and fed from SRAM macros, so a fault
there would change many bits at once and could not be mended with a few
gates.
The spare cells therefore stand in small clusters over the whole core,
with more of them near the control logic.

Each cluster holds one cell of each type below and three TIELO cells.
Every input of the cluster is tied to one of its own tie cells, at most 10
inputs to a tie cell, and every output is left open.
The kit has no multiplexer cell, so the AO22 with the second inverter for
its select stands in for a two-input multiplexer.
The cluster holds no flip-flop, because a spare flip-flop with a tied clock
would be on no scan chain and would break full scan, and every added flop
would change the clock tree that the ECO must keep.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cell
     - Per cluster
     - Use
   * - INVx1
     - 2
     - inversion, the multiplexer's select
   * - BUFx2
     - 1
     - buffering, delay
   * - NAND2x1, NAND3x1, NOR2x1, NOR3x1
     - 1 each
     - gating and decode terms
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - two-level terms
   * - AO22x1
     - 1
     - two-input multiplexer with one inverter
   * - TIELOx1
     - 3
     - ties of the cluster's inputs

The clusters are placed by ``flow/eco1_spares.tcl`` from where the control
logic stands, which it finds by the names of the units' registers.
The control cells are split along the longer side into groups of about 96
cells, with a cluster at each group's centroid.
Any control cell that is then more than 10 um from a cluster gets a cluster
of its own, the farthest first.
A 20 um grid covers the rest of the core, where no control cluster lies
within half a pitch and no macro keep-out is.
Clusters stay out of the macro halos and the rows at the core's edge, and
are legalized on free sites with every other cell locked.
Every spare cell and tie net is named ``spare_*`` and has ``dont_touch``,
so later repair leaves them alone.

A metal-only change takes the cells of the nearest cluster.
It cuts the tie net at the inputs that it uses, wires those inputs and the
chosen output to the logic on the metal layers, and leaves the other
inputs tied.

.. list-table:: Spare cells of release 1.3 (run 56)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - clusters
     - 156
   * - spare gates
     - 1,716 (1.51% of 113,564 logic cells)
   * - tie cells
     - 468
   * - largest distance of a control cell to the nearest cluster
     - 9.86 um (mean 4.45 um)
   * - largest distance of a data path cell to the nearest cluster
     - 19.32 um (mean 8.08 um)

Release 1.4
===========

Release 1.4 is an ECO on the routed database of release 1.3, whose cells
all stay where they are, at their size.
It changes the rebase register and the value row count of the dictionary
store (section Dictionary store) and the count of transferred, unfinished
batches in the sequencer (section Slot table and sequencer).
The count reads a new register, ``transfer_registered``, which holds
whether a descriptor was transferred in the cycle before.
It is a scan flop on the ``clk_core`` leaf and test enable of
``u_sequencer.done_registered`` and follows that register in scan chain
11, which grows to 1,534 flops.
The new logic is placed as new cells beside the logic that it reads, not
made from the spare cells: it needs six full adders and a flip-flop, which
the clusters do not hold.

Implementation targets
======================

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Limit
   * - setup and hold, both modes, SS (hold also FF), 5% OCV
     - met
   * - SLVT share of cells
     - at most 35%
