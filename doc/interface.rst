=================
ipcd interface
=================

The ipcd block has a stream input on the west edge, the query engine port on
the north edge, the write master on the east edge, and the APB registers,
test and reset pins on the south edge.
Each port is timed against the clock of its interface, and the
write master's ports against the forwarded clock at its pin.
The functions behind the ports, the limits and the reset sequence are given
in the Specification.

Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz, south-west corner
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - resets the ``clk_core``, ``clk_half`` and ``clk_quarter`` domains,
       active low
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - resets the ``pclk`` domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` on all internal clocks and holds the resets
       inactive, never changed while the clocks run
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - scan shift enable, also the test enable of all clock gates
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs
   * - ``clk_quarter_out``
     - out
     - 1
     -
     - ``clk_quarter`` forwarded to the memory-fabric bridge, 281.25 MHz,
       high for half a core period (section Forwarded clock)
   * - ``m_axi_aresetn``
     - out
     - 1
     - ``clk_quarter_out``
     - reset of the bridge's write port, active low, asserted
       asynchronously with ``rst_n`` and released on a ``clk_quarter_out``
       rising edge together with the block's ``clk_quarter`` domain

With ``test_mode`` high and ``scan_en`` low, every flop takes its
functional next state on ``scan_clk``, and the reset synchronizers hold
both resets released, so ``rst_n`` and ``presetn`` reset nothing.
The synchronous domains then all take every ``scan_clk`` edge, so the
transfers between them do not work and the functional ports follow no
protocol, whatever ``rst_n`` does.

Stream input (west, ``clk_core``)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``s_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - beat accepted when high with ``s_axis_tvalid``, low in reset
   * - ``s_axis_tdata``
     - in
     - 128
     - stream bytes, byte 0 of the beat in bits 7 to 0
   * - ``s_axis_tkeep``
     - in
     - 16
     - all ones, except on the ``s_axis_tlast`` beat, where it is a run of
       ones from bit 0
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a stream

Query engine (north, ``clk_core``)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``qe_batch_valid``
     - out
     - 1
     - record batch descriptor valid
   * - ``qe_batch_ready``
     - in
     - 1
     - descriptor taken when high with ``qe_batch_valid``
   * - ``qe_batch_data``
     - out
     - 128
     - record batch descriptor
   * - ``qe_batch_done``
     - in
     - 1
     - one-cycle pulse, the query engine has finished the oldest
       transferred, unfinished batch
   * - ``qe_dict_req_valid``
     - in
     - 1
     - dictionary read request valid
   * - ``qe_dict_req_ready``
     - out
     - 1
     - request taken when high with ``qe_dict_req_valid``, low in reset and
       while the store writes
   * - ``qe_dict_req_id``
     - in
     - 4
     - dictionary id
   * - ``qe_dict_req_slot``
     - in
     - 1
     - version slot, from the descriptor's slot vector
   * - ``qe_dict_req_kind``
     - in
     - 1
     - 0 reads an entry, 1 reads a value word
   * - ``qe_dict_req_index``
     - in
     - 9
     - entry index or value word index within the slot
   * - ``qe_dict_rsp_valid``
     - out
     - 1
     - response valid, one cycle for each accepted request
   * - ``qe_dict_rsp_data``
     - out
     - 64
     - entry or value word, 0 with an error
   * - ``qe_dict_rsp_error``
     - out
     - 1
     - the read is out of range or the slot is not readable

Write master (east, ``clk_quarter_out``)
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``m_axi_awvalid``
     - out
     - 1
     - address valid, low while ``m_axi_aresetn`` is low
   * - ``m_axi_awready``
     - in
     - 1
     - address taken
   * - ``m_axi_awaddr``
     - out
     - 48
     - burst address, a multiple of 64
   * - ``m_axi_awlen``
     - out
     - 8
     - beats minus 1, at most 63
   * - ``m_axi_awsize``
     - out
     - 3
     - always 6 (64 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_wvalid``
     - out
     - 1
     - write beat valid, low while ``m_axi_aresetn`` is low
   * - ``m_axi_wready``
     - in
     - 1
     - write beat taken
   * - ``m_axi_wdata``
     - out
     - 512
     - beat data, bits 7 to 0 holding the byte at the beat's address, bytes
       outside the strobes 0, may change while ``m_axi_wvalid`` is low
   * - ``m_axi_wstrb``
     - out
     - 64
     - byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - last beat of a burst
   * - ``m_axi_bvalid``
     - in
     - 1
     - write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - 1 from one ``clk_quarter_out`` cycle after ``m_axi_aresetn`` rises
   * - ``m_axi_bresp``
     - in
     - 2
     - write response, nonzero is an error

A single AXI ID is used, so the interface has no ID ports.

Registers (south, ``pclk``)
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``apb_psel``
     - in
     - 1
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``, 0 after ``presetn``
   * - ``apb_pready``
     - out
     - 1
     - low while the access waits for ``clk_core``
   * - ``apb_pslverr``
     - out
     - 1
     - unmapped address, or access while the ``clk_core`` domain is in reset
       or within 2 ``pclk`` edges after its release
   * - ``apb_irq``
     - out
     - 1
     - level, ERROR_STATUS nonzero and IRQ_ENABLE bit 0 set, 3 ``pclk``
       edges after the change in the register file

Timing at the ports
===================

Each data input is registered at its edge before any logic, and each
output comes from a register at its edge.
The exceptions are ``m_axi_awready``, ``m_axi_wready`` and
``qe_batch_ready``, which drive the load enables of their interface's output
registers through one level of logic, and ``m_axi_awvalid`` and
``m_axi_wvalid``, which are gated with the registered ``m_axi_aresetn``.
Inputs are driven by ``BUFx4_ASAP7_75t_R``, and each output, clocks
included, carries 5 fF.
Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 26 10 36 14 14

   * - Ports
     - Edge
     - Reference
     - Input delay (ps)
     - Output delay (ps)
   * - ``s_axis_*``
     - west
     - ``clk_core``, mean arrival at the block's registers
     - 400
     - 400
   * - ``qe_*``
     - north
     - ``clk_core``, mean arrival at the block's registers
     - 490
     - 490
   * - ``m_axi_*``
     - east
     - ``clk_quarter_out`` at its pin
     - 1,600
     - 1,600
   * - ``apb_*``
     - south
     - ``pclk``, mean arrival at the block's registers
     - 4,000
     - 4,000
   * - ``scan_in``, ``scan_out``
     - south
     - ``scan_clk``, shift mode
     - 3,000
     - 3,000

Sign-off holds ``scan_en`` at 0 in functional mode and at 1 in shift mode,
so it is not timed at the port.
In functional mode ``scan_in`` and ``scan_out`` are timed against
``clk_core`` with a maximum delay of 100 ps and a minimum of 0, only so
that every port is constrained.
The assertion of ``rst_n`` must reach all synchronizers within one
``clk_core`` period, and that of ``presetn`` within one ``pclk`` period.
Their release is retimed by the synchronizers.

Forwarded clock
===============

``clk_quarter_out`` is ``clk_core`` passed by a clock gate at every fourth
rising edge.
It rises on every fourth ``clk_core`` rising edge and is high for half a
core period, 444 ps of its 3,556 ps period, and low for the rest.
The bridge must use its rising edge only.

.. list-table:: ``clk_quarter_out`` around a reset
   :header-rows: 1
   :widths: 50 50

   * - Event
     - ``clk_quarter_out``
   * - ``rst_n`` falls
     - last rising edge at most 4 ``clk_core`` edges later, then low
   * - ``rst_n`` held low
     - low
   * - ``rst_n`` rises
     - first rising edge 4 or 5 ``clk_core`` edges later, then on every
       fourth
   * - ``m_axi_aresetn`` rises
     - on the second rising edge after the restart

Every high phase lasts the full half core period, also at the stop and at
the restart, because the clock gate changes state only while ``clk_core`` is
low.

Handshakes
==========

The stream input, the descriptor port, the dictionary request and the AXI
channels are valid and ready interfaces.
A transfer happens on a rising edge of the interface clock when valid and
ready are both high.
The sender keeps valid high and the payload stable until the transfer.
The block raises its valid outputs without waiting for ready, and its ready
outputs come from registers, so they do not depend on valid in the same
cycle.
The block may hold any of its ready outputs low for any number of cycles.

No descriptor is loaded in the cycle after a load, because
``qe_batch_ready`` drives only the load enable of the descriptor register.

``qe_batch_done`` is pulsed for one cycle for each finished batch, in
release order.
A pulse finishes only a batch whose descriptor was transferred in an earlier
cycle, and a pulse while no transferred batch is unfinished is ignored.
At most 32 record batches are unfinished, counting those not yet released,
so the stream stops if the query engine does not finish them.

The dictionary response has no ready.
Each accepted request gets one response, in request order, and the query
engine must take each response.
The response is valid in the cycle that begins at the third edge after the
edge that accepts the request.

The write master queues a burst's address before it offers the burst's
first W beat, but it does not wait for the address to be offered or taken on
AW.
While AW is stalled, the W beats of the burst behind the one on the port can
go out, so the bridge may take W beats ahead of their address, as AXI4
allows.
W beats follow the order of the addresses.
At most 32 bursts are outstanding.
``m_axi_bready`` is 1 from one ``clk_quarter_out`` cycle after
``m_axi_aresetn`` rises, so the bridge does not wait to return a response.
A write response while no burst is outstanding, such as one offered in the
first cycle after a reset, is ignored.

An APB access takes the usual setup and access phases.
``apb_pready`` stays low until ``clk_core`` has performed the access, and
``apb_pslverr`` and ``apb_prdata`` are valid with it.
With ``clk_core`` running, every access has 5 wait states, to a register,
mapped or not, and to a region entry, read or write, also when the region
access waits for a buffer's write-back.

Stream format accepted
======================

The input is the Arrow IPC streaming format of encapsulated messages, all
fields little endian.
A stream is the beats from its first beat up to and including the
``s_axis_tlast`` beat, and it starts at byte 0 of its first beat.
Of the ``s_axis_tlast`` beat only whole 8-byte words are taken: the bytes
of a partly kept word read as zero, and the stream still ends at its last
kept byte.

.. list-table:: Encapsulated message
   :header-rows: 1
   :widths: 22 20 58

   * - Byte offset
     - Field
     - Rule
   * - 0
     - continuation, uint32
     - 0xFFFFFFFF
   * - 4
     - metadata length L, int32
     - a multiple of 8, padding included, at most 16,376 bytes
   * - 8
     - metadata
     - L bytes, a flatbuffer with root table Message
   * - 8 + L
     - body
     - Message.bodyLength bytes, a multiple of 8

A message therefore starts at byte 0 or byte 8 of a beat.
A body length that is not a multiple of 8 is rounded up to the next multiple
of 8.
A stream may end with the end-of-stream marker (0xFFFFFFFF followed by a
length of 0), after which the rest of the stream is ignored without an
error.
A stream that ends at a message boundary without that marker is not an
error.

A stream that ends inside a message is outside the accepted format, and the
block never lets the cut message reach the query engine as accepted.
When the stream ends inside a message's 8-byte prefix or right after it, no
message is announced, STREAM_LOST is recorded under the index of the next
message, and nothing is written, no descriptor is released and no
dictionary changes.
When it ends inside the metadata or body, the cut message records
STREAM_LOST once under its own index, and the block completes its metadata
and body with zero bytes and walks the completed metadata.
The message then ends as the table gives.

.. list-table:: Messages cut inside their metadata or body
   :header-rows: 1
   :widths: 30 70

   * - Walk of the completed metadata
     - Outcome
   * - fails before the body length is known
     - lost like any message whose walk fails there (section Error codes),
       with no descriptor
   * - reads a RecordBatch and its body length
     - rejected like a record batch that the walker rejects (section Write
       master), with one descriptor in stream order whose error code is
       STREAM_LOST, whatever else the walk finds, and whose other fields
       are those that the walk reached
   * - reads a DictionaryBatch and binds its slot
     - ends as a dictionary batch that the walker rejects, as the query
       engine reads it (section Write master)
   * - reads any other message
     - rejected with STREAM_LOST

Apart from a lost message, a cut message records no code but STREAM_LOST.
Every announced cut message counts once in MESSAGES and once in REJECTED,
and a cut record batch's descriptor counts in RECORD_BATCHES.
A record batch cut ahead of its header type is read from the zero bytes as
another message and yields no descriptor.
DICTIONARY_BATCHES does not count a cut dictionary batch.
A cut Schema that is not lost counts in SCHEMAS, because the walk has read
its header type, and it also counts in REJECTED.
The next beat after ``s_axis_tlast`` starts a new stream, and the good
streams before and after a cut are decoded as any other stream.

Flatbuffer fields read
----------------------

The walker uses these flatbuffer rules.
Offset 0 of the metadata holds a uint32 root offset to the Message table.
A table at position T starts with an int32 soffset, and its vtable is at
T - soffset.
The vtable holds its size in bytes (uint16), the table size (uint16) and
one uint16 offset per field.
A field whose offset is 0, or lies beyond the vtable size, is absent and
takes its default.
A table must lie on a multiple of 4, a vtable on a multiple of 2, and each
field on a multiple of its own size.
A field's value is at T plus its offset, and a uint32 reference field points
to a position relative to the field itself.
A vector at position P holds a uint32 count, and element i of a 16-byte
struct vector is at P + 4 + 16 i.
A vector with a nonzero count must have P mod 8 equal to 4, so that its
elements lie on 8-byte boundaries.

.. list-table::
   :header-rows: 1
   :widths: 18 8 26 48

   * - Table
     - Field
     - Name and type
     - Use
   * - Message
     - 0
     - version, int16
     - not checked
   * - Message
     - 1
     - header_type, uint8
     - 1 Schema (drained), 2 DictionaryBatch, 3 RecordBatch, other values
       UNSUPPORTED
   * - Message
     - 2
     - header, reference
     - header table
   * - Message
     - 3
     - bodyLength, int64
     - body length, read as unsigned, below 2^32 or STREAM_LOST
   * - Message
     - 4
     - custom_metadata
     - ignored
   * - RecordBatch
     - 0
     - length, int64
     - descriptor bits 63 to 0
   * - RecordBatch
     - 1
     - nodes, vector of FieldNode (length int64, null_count int64)
     - checked, at most 64
   * - RecordBatch
     - 2
     - buffers, vector of Buffer (offset int64, length int64)
     - checked and written, at most 128
   * - RecordBatch
     - 3
     - compression
     - present gives COMPRESSED
   * - RecordBatch
     - 4
     - variadicBufferCounts
     - ignored
   * - DictionaryBatch
     - 0
     - id, int64
     - dictionary id, 0 to 15
   * - DictionaryBatch
     - 1
     - data, reference to a RecordBatch
     - its buffers are the dictionary
   * - DictionaryBatch
     - 2
     - isDelta, bool, default false
     - delta or replacement

Each table and vtable that the walker visits must lie in the first 2,048
bytes of the metadata.
The nodes and buffers vectors may lie anywhere within the metadata length.
A flatbuffer that breaks these rules is malformed and gives WALK_RANGE.
So does a vtable entry that the walker needs outside the metadata, and an
absent Message.header or DictionaryBatch.data.
Both are found after the body length is known, so the message is rejected,
not lost.
A RecordBatch without its header still yields its descriptor, and a
DictionaryBatch without its data is bound first.

Checks on a batch
-----------------

A node passes when its length and null count are not negative and the null
count is not above the length.
A buffer passes when its offset is a multiple of 8, its offset and length
are not negative, and offset plus length is not above the body length as
written.
Each buffer of nonzero length must also start at or after the end of the
previous buffer of nonzero length.
Zero-length buffers are checked for alignment and bounds only.
Buffer offsets count from the first byte of the body.
Every element of both vectors is checked, also after an earlier element
has failed.

A dictionary batch holds a variable-length dictionary with exactly three
buffers (validity, int32 offsets and values).
Its offsets buffer of n bytes gives n / 4 - 1 entries.
The validity buffer is checked but not stored.

Write master
============

Buffer i of a record batch that passes the walker's checks is written to
region i.
A buffer of n bytes (n above 0) is written as ceil(n / 64) beats starting at
the region's base plus its write offset, and the offset then advances by the
same number of 64-byte lines.
Zero-length buffers are not written and leave the offset unchanged.
A buffer that would pass the region's size is not written, its offset stays
unchanged, and the batch gets REGION_LIMIT.
The later buffers of the batch are still written.
Dictionary batches produce no writes on the write channel.

The block writes a record batch's buffers while the walker's checks are
still running, so a record batch that the walker rejects can leave writes
in memory.
Each of its buffers that the walker streams is written as above if its
length is nonzero and below 2^32, its offset is a multiple of 8 and below
2^32, it ends within the body length, it starts at or after the end of the
previous buffer that met the other conditions, whether or not it fitted its
region, and it fits its region.
Every other buffer of the batch is not written.
Once the batch is rejected, the write offset of every region it advanced is
set back to its value before the batch, so its writes lie in the lines
above the committed write offsets, and the next batch that passes writes
over them.
This holds for every code of the walker that rejects a record batch,
including TOO_MANY and WALK_RANGE found at the second vector, after the
buffers vector has streamed, and for a record batch cut by
``s_axis_tlast`` (section Stream format accepted), whose missing bytes are
written as zero.
Its descriptor carries the walker's error code, or STREAM_LOST for a cut
batch, and no write offset moves.
The data in the lines above a region's write offset is therefore not
defined for the query engine.

A dictionary batch that the walker rejects writes nothing into the
dictionary store's memories, whether it is a delta or a replacement.
A rejected delta leaves its slot's entries and values as they were, and a
rejected replacement leaves the new slot's memory as it was, with the slot
neither readable nor open (Specification, section Dictionary versions and
release).
To the query engine, a dictionary batch cut by ``s_axis_tlast`` ends the
same way.
A cut delta leaves its slot readable with exactly its entries and values
from before the delta and closed for later deltas, and later descriptors
carry a valid bit of 0 for the id.
A cut replacement leaves the slot that was current before it as it was,
and its new slot neither readable nor open.
A cut batch may have written its lines into rows of its slot that no read
returns.

Each buffer is written by one or more INCR bursts.
A burst does not cross a 4 KB boundary and does not hold bytes of two
buffers.
How a buffer is split into bursts is otherwise free.
A beat has all 64 strobes set, except the last beat of a buffer whose
length is not a multiple of 64, which has strobes set for its n mod 64
bytes from bit 0.
Bytes whose strobe is 0 are driven as 0.
The beats of a message go out in buffer order, and messages in stream order.
A nonzero ``m_axi_bresp`` gives the message AXI_RESPONSE.

Record batch descriptor
=======================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - RecordBatch.length (rows)
   * - 79:64
     - slot vector, bit k holding the current slot of id k when the batch
       was walked
   * - 95:80
     - valid vector, bit k set when id k had an open version in its named
       slot after all messages ahead of the batch
   * - 103:96
     - buffer count, the low 8 bits of the buffers vector's count
   * - 111:104
     - node count, the low 8 bits of the nodes vector's count
   * - 115:112
     - error code of the batch, 0 when accepted
   * - 119:116
     - 0
   * - 127:120
     - sequence number, counting descriptors from reset modulo 256

Descriptors are released in stream order.
A field that the walker did not reach before rejecting the batch is 0.
The walker reads the batch length, then the compression field, then the
positions and counts of the vectors, and then streams one vector after the
other.
Each count is kept, as its low 8 bits, when its vector is set up to stream,
and a count not kept before the batch is rejected is 0.
A batch rejected with COMPRESSED, or with WALK_RANGE for a vector position
beyond the metadata length, therefore has both counts 0, and one rejected
with TOO_MANY at the first vector has the other count 0.
A vector whose elements run past the metadata length rejects the batch with
WALK_RANGE as its stream starts, after its count has been kept, so a
buffers vector rejected this way writes nothing.

Dictionary read port
====================

A request names an id, a slot and either an entry or a value word.
Slot s of id k holds the values in the DICT_VALUES rows from
base + s x rows, and the entries in the DICT_OFFSETS rows from the
corresponding base, two entries a row.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - Data
     - Error when
   * - 0 entry
     - bits 31:0 start byte, bits 63:32 end byte of the value, relative to
       the first byte of the slot's values
     - index not below the slot's entry count
   * - 1 value word
     - bytes 8 i to 8 i + 7 of the slot's values, byte 8 i in bits 7:0
     - index not below twice the slot's values rows in use

A read of a slot that is not readable also gives an error.
With an error, ``qe_dict_rsp_data`` is 0.
``qe_dict_rsp_data`` and ``qe_dict_rsp_error`` carry a response only in a
cycle with ``qe_dict_rsp_valid`` high, and their value in other cycles is
not defined.
The bytes of a values row after the end of a dictionary batch's values
read as 0.
Requests wait while the store writes, so ``qe_dict_req_ready`` can stay low
for the whole of a dictionary batch.
During a delta, the entries and value words from before it read as before,
and the indices that it adds give an error until its last line has been
written.
A slot that a replacement writes gives an error from one cycle after the
replacement starts in the store until its last line has been written.

Error codes
===========

.. list-table::
   :header-rows: 1
   :widths: 7 18 55 20

   * - Code
     - Name
     - Cause
     - Message
   * - 1
     - STREAM_LOST
     - bad continuation marker, a metadata length that is negative, not a
       multiple of 8 or 16,384 bytes or more, a walk that fails before the
       body length is known, a body length of 2^32 or more, or a stream that
       ends inside a message or its prefix
     - lost, or rejected when the stream ends inside a message's metadata
       or body (section Stream format accepted)
   * - 2
     - WALK_RANGE
     - an access beyond the metadata length, a table beyond the first 2,048
       bytes, a vector row already overwritten, or a malformed flatbuffer
       (section Flatbuffer fields read)
     - rejected
   * - 3
     - UNSUPPORTED
     - header type other than 1, 2 and 3
     - drained
   * - 4
     - COMPRESSED
     - RecordBatch.compression present
     - rejected
   * - 5
     - MISALIGNED
     - buffer offset not a multiple of 8
     - rejected
   * - 6
     - OUT_OF_BOUNDS
     - buffer offset plus length beyond the body length, or a negative
       offset or length
     - rejected
   * - 7
     - ORDER
     - a nonzero buffer starts before the end of the previous nonzero buffer
     - rejected
   * - 8
     - NODE
     - node null count above its length, or either negative
     - rejected
   * - 9
     - REGION_LIMIT
     - buffer would pass its region's size
     - partly written
   * - 10
     - DICT_ID
     - a dictionary id outside 0 to 15
     - rejected
   * - 11
     - DICT_OVERFLOW
     - dictionary entries or values do not fit the slot
     - rejected
   * - 12
     - DICT_INVALID
     - delta on an id whose current slot is not open
     - rejected
   * - 13
     - AXI_RESPONSE
     - nonzero ``m_axi_bresp``
     - written
   * - 14
     - TOO_MANY
     - more than 128 buffers or 64 nodes
     - rejected
   * - 15
     - DICT_LAYOUT
     - dictionary batch without exactly 3 buffers
     - rejected

A record batch with a code whose message is "rejected" can still have
written some of its buffers, in lines above the committed write offsets of
their regions (section Write master).
Its write offsets read as they were before the batch once the batch has
been rejected.

A message with several faults reports the first of them in this order.

#. A fault found before the first vector element, in the Message table,
   the header tables or the position and count of the first vector.
   It stops the walk.
#. The faults of the vector elements, in the order in which the vectors
   stream (the buffers vector first in a record batch whose metadata is
   2,048 bytes or less, otherwise the vector at the lower position first
   and nodes first at equal positions), and within one buffer MISALIGNED,
   then OUT_OF_BOUNDS, then ORDER.
#. A TOO_MANY, DICT_LAYOUT or WALK_RANGE found while the vectors stream,
   for example at the count of the second vector.
#. REGION_LIMIT.
#. AXI_RESPONSE.
#. DICT_OVERFLOW or DICT_INVALID.

A walk that fails before the body length is known records both its code
and STREAM_LOST.

APB registers
=============

.. list-table::
   :header-rows: 1
   :widths: 16 20 9 10 45

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x49504344
     - block identifier
   * - 0x004
     - IRQ_ENABLE
     - RW
     - 0
     - bit 0 enables ``apb_irq``
   * - 0x008
     - ERROR_STATUS
     - RW1C
     - 0
     - bit e set when error code e occurred (bits 15 to 1), bit 0 reads 0
   * - 0x00C
     - ERROR_CODE
     - RO
     - 0
     - bits 3:0 the first error code since ERROR_STATUS was last all clear,
       bits 31:8 the index of its message, kept until the next capture
   * - 0x010
     - MESSAGES
     - RO
     - 0
     - messages announced by the framer, each counted as it leaves the
       framer
   * - 0x014
     - SCHEMAS
     - RO
     - 0
     - Schema messages
   * - 0x018
     - RECORD_BATCHES
     - RO
     - 0
     - descriptors released to the descriptor register, rejected batches
       included
   * - 0x01C
     - DICTIONARY_BATCHES
     - RO
     - 0
     - dictionary batches accepted
   * - 0x020
     - REJECTED
     - RO
     - 0
     - announced messages that end with a nonzero error code
   * - 0x024
     - REVISION
     - RO
     - 0x00000100
     - bits 7:0 metal revision, bits 15:8 base-layer revision
   * - 0x100 + 8 k
     - DICT_VALUES
     - RW
     - 0
     - id k, bits 7:0 base row, bits 15:8 rows per slot (16-byte rows of the
       values macro)
   * - 0x104 + 8 k
     - DICT_OFFSETS
     - RW
     - 0
     - id k, bits 7:0 base row, bits 15:8 rows per slot (two entries a row
       of the offsets macro)
   * - 0x800 + 16 r
     - REGION_BASE_LO
     - RW
     - none
     - region r, base address bits 31:6 in bits 31:6
   * - 0x804 + 16 r
     - REGION_BASE_HI
     - RW
     - none
     - region r, base address bits 47:32 in bits 15:0
   * - 0x808 + 16 r
     - REGION_SIZE
     - RW
     - none
     - region r, size in bytes, bits 31:6
   * - 0x80C + 16 r
     - REGION_OFFSET
     - RW
     - none
     - region r, write offset in bytes, bits 31:6, advanced by each buffer
       written and set back for a record batch that the walker rejects or
       that is cut by ``s_axis_tlast``

The counters count modulo 2^32 and are cleared only by ``rst_n``.
Bits not listed read 0 and ignore writes.
A write to a read-only register is ignored without an error.
Any other address gives ``apb_pslverr``, reads 0 and ignores writes.
The reset values apply after ``rst_n``, because the register file lives in
the ``clk_core`` domain, and ``presetn`` leaves them unchanged.

The message index in ERROR_CODE counts messages from 0 after reset, as
MESSAGES counts them.
Every error of a message is captured with that message's index, also when
it is found after later messages have been counted (AXI_RESPONSE, for
example).
For a STREAM_LOST found at a continuation marker or at a metadata length of
16,384 bytes or more it is the index that the next message would have had,
because such a message is not counted.
An error that arrives in the cycle in which a write clears the last set bit
of ERROR_STATUS is recorded after the clear, so it sets its bit and is
captured in ERROR_CODE.
When a message's own error and a lost stream arrive in the same cycle,
ERROR_CODE captures the message's error.
Otherwise the two codes of a lost message are captured in the order in
which they arrive, and that order is free.

REVISION identifies the layout that the block was built from, and its value
never changes.
Release 1.3 reads 0x00000100, base-layer revision 1 and metal revision 0.
A change of the base layers counts up the base-layer revision and sets the
metal revision to 0.
A change of the metal and via layers alone counts up the metal revision,
which the layout can change without new base layers because every one of
its bits is taken from a tie cell of either polarity (Specification, section
Revision and spare cells).

The region entries are held in the region table macros, whose contents are
undefined after power-up and after every ``rst_n``.
Each region that a stream uses must have its base, size and offset written
after the reset and before the stream.
The dictionary shares must not overlap, and each id's base plus twice its
rows per slot must not exceed 256, or the rows wrap modulo 256 into another
share.

Order where requests meet
=========================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - APB access to a region entry while the command builder updates that
       entry's offset
     - An APB access and the read and write-back of one buffer do not
       interleave, so the result is that of the two in one order or the
       other, and the order is free.
       A write to one field does not change another field.
       A read returns the offset before or after the buffer's advance.
       While a record batch that the walker later rejects, or that is cut,
       is in the block, a read can return an offset that the batch advanced.
       From the cycle in which the batch is rejected, a read returns the
       offset from before the batch, and an offset written by APB after
       that point replaces it.
       An APB access waits for at most one buffer's write-back.
       A region is changed safely only while no message that uses it is in
       the block.
   * - write of a record batch's buffer while the walker still checks the
       batch
     - The buffer is written if it passes its own checks (section Write
       master), whatever the walker finds later.
       If the batch is rejected, its lines stay in memory above the
       committed write offset until the next accepted batch of the region
       writes over them.
   * - two buffers of one region in consecutive batches
     - The second buffer starts at the offset left by the first, through the
       builder's bypass.
   * - query engine read accepted at the edge at which the store takes a
       dictionary command
     - The read reaches the macro before the first write of that batch, so
       it returns the state before the batch.
   * - query engine read of a slot while a delta writes it
     - The read waits while the store writes.
       Entries and value words that existed before the delta read the same
       before, during and after it.
       The delta's entries become readable when its last line has been
       written, and they are readable when the descriptor of any later
       record batch is released.
       A read of an index that the delta adds gives an error before that
       point and the new data after it.
   * - query engine read of a slot that a rejected or cut delta was writing
     - The slot keeps its data and stays readable with its entries from
       before the delta.
       It is closed for later deltas, and later descriptors carry a valid
       bit of 0 for the id.
   * - query engine read of a slot that a replacement is writing
     - The replacement starts only when no unfinished batch names the slot,
       so such a read is outside the protocol.
       It gives an error or data of either version, and which is free.
   * - ``qe_batch_done`` while a replacement waits
     - The replacement writes nothing into the slot before the pulse that
       finishes the last batch naming it.
       It proceeds a few cycles after that pulse, because the pulse is
       registered and the binding is answered from registered counts, and
       the stream input can stall meanwhile.
   * - ``qe_batch_done`` in the cycle of a descriptor transfer
     - The pulse finishes an earlier transferred batch, not the one
       transferred in that cycle.
   * - metadata of two messages in the metadata SRAM
     - The next message is accepted only when the walker is idle, and
       ``s_axis_tready`` can fall meanwhile.
       The rows of a finished message are discarded, so the two messages do
       not share the SRAM.
   * - tails of several buffers in one body line
     - Each tail gets a separate W beat, in buffer order.
   * - error in the cycle of the ERROR_STATUS clear
     - The error is recorded after the clear.
   * - APB read of a counter while it counts
     - The value before or after the count, which is free.
   * - APB access while the ``clk_core`` domain is in reset, or within 2
       ``pclk`` edges after its release
     - The access ends with ``apb_pslverr``, reads 0 and has no effect.
   * - ``rst_n`` during an APB access
     - The access ends with ``apb_pslverr`` and data 0, unless its
       acknowledgement had already reached ``pclk``, in which case it ends
       normally.
       A write in an access that ends with ``apb_pslverr`` may or may not
       have been performed, and the access is never performed after the
       reset.
   * - ``presetn`` during an access, ``clk_core`` running
     - The access is abandoned.
       Its write is performed if the request had reached the ``clk_core``
       side, and not otherwise.
       The first access after ``presetn`` rises is performed normally.
   * - stream beats, descriptors and dictionary requests during ``rst_n``
     - ``s_axis_tready``, ``qe_dict_req_ready`` and ``qe_batch_valid`` are
       low until all synchronous domains have left reset, and the readies
       rise one cycle after the core reset is released (Specification,
       section Reset sequence).
       A request accepted before the reset gets no response, a descriptor
       not yet transferred is dropped, and ``qe_batch_done`` pulses are
       ignored.
   * - ``rst_n`` during an AXI write burst
     - ``m_axi_aresetn``, ``m_axi_awvalid`` and ``m_axi_wvalid`` fall at
       once, and the burst stays open with fewer beats than its length.
       The bridge must reset its write port on ``m_axi_aresetn``, which
       cancels the open bursts and drops all pending responses.
       Beats taken before the reset may have reached memory, and the rest
       never arrive.
       ``m_axi_bready`` is low in reset, and ``m_axi_bvalid`` is ignored.
   * - first cycle after ``m_axi_aresetn`` rises
     - The bridge sees no request on that edge.
       The first AW after the reset starts a new burst, and no response to
       a burst from before the reset may arrive.
   * - bridge reset without ``m_axi_aresetn``
     - Not allowed, because the block would wait for responses that never
       come.
   * - shift mode
     - The functional outputs, ``m_axi_awvalid`` and ``m_axi_wvalid``
       included, toggle with the chains, and ``clk_quarter_out`` carries
       ``scan_clk``.
