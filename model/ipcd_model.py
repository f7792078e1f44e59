import struct
from collections import namedtuple

STREAM_LOST = 1
WALK_RANGE = 2
UNSUPPORTED = 3
COMPRESSED = 4
MISALIGNED = 5
OUT_OF_BOUNDS = 6
ORDER = 7
NODE = 8
REGION_LIMIT = 9
DICT_ID = 10
DICT_OVERFLOW = 11
DICT_INVALID = 12
AXI_RESPONSE = 13
TOO_MANY = 14
DICT_LAYOUT = 15

ERROR_NAMES = {
    STREAM_LOST: "STREAM_LOST",
    WALK_RANGE: "WALK_RANGE",
    UNSUPPORTED: "UNSUPPORTED",
    COMPRESSED: "COMPRESSED",
    MISALIGNED: "MISALIGNED",
    OUT_OF_BOUNDS: "OUT_OF_BOUNDS",
    ORDER: "ORDER",
    NODE: "NODE",
    REGION_LIMIT: "REGION_LIMIT",
    DICT_ID: "DICT_ID",
    DICT_OVERFLOW: "DICT_OVERFLOW",
    DICT_INVALID: "DICT_INVALID",
    AXI_RESPONSE: "AXI_RESPONSE",
    TOO_MANY: "TOO_MANY",
    DICT_LAYOUT: "DICT_LAYOUT",
}

CONTINUATION = 0xFFFFFFFF
BEAT_BYTES = 16
LINE_BYTES = 64
BURST_BOUNDARY = 4096
RING_BYTES = 2048
METADATA_LIMIT = 16384
REGIONS = 128
NODE_LIMIT = 64
BUFFER_LIMIT = 128
DICTIONARY_IDS = 16
DICTIONARY_ROWS = 256
VALUES_ROW_BYTES = 16
ADDRESS_MASK = (1 << 48) - 1

OTHER = 0
SCHEMA = 1
DICTIONARY_BATCH = 2
RECORD_BATCH = 3

KIND_ENTRY = 0
KIND_VALUE = 1

# register map
ID_VALUE = 0x49504344
ADDRESS_ID = 0x000
ADDRESS_IRQ_ENABLE = 0x004
ADDRESS_ERROR_STATUS = 0x008
ADDRESS_ERROR_CODE = 0x00C
ADDRESS_MESSAGES = 0x010
ADDRESS_SCHEMAS = 0x014
ADDRESS_RECORD_BATCHES = 0x018
ADDRESS_DICTIONARY_BATCHES = 0x01C
ADDRESS_REJECTED = 0x020
COUNTER_ADDRESSES = {
    ADDRESS_MESSAGES: "messages",
    ADDRESS_SCHEMAS: "schemas",
    ADDRESS_RECORD_BATCHES: "record_batches",
    ADDRESS_DICTIONARY_BATCHES: "dictionary_batches",
    ADDRESS_REJECTED: "rejected",
}
REGION_FIELDS = ("base_low", "base_high", "size", "offset")


def dict_values_address(dictionary_id):
    return 0x100 + 8 * dictionary_id


def dict_offsets_address(dictionary_id):
    return 0x104 + 8 * dictionary_id


def region_address(region, field):
    return 0x800 + 16 * region + 4 * REGION_FIELDS.index(field)


def lines_of(length):
    return (length + LINE_BYTES - 1) // LINE_BYTES


InputBeat = namedtuple("InputBeat", "data keep last flags")
WriteBeat = namedtuple("WriteBeat", "message last address strobe data")
Burst = namedtuple("Burst", "message address beats")
Buffer = namedtuple("Buffer", "index offset length")


def to_beats(streams):
    beats = []
    for stream in streams:
        for start in range(0, len(stream), BEAT_BYTES):
            chunk = stream[start:start + BEAT_BYTES]
            keep = (1 << len(chunk)) - 1
            last = start + BEAT_BYTES >= len(stream)
            beats.append(InputBeat(chunk + bytes(BEAT_BYTES - len(chunk)), keep, last, 0))
    return beats


class Descriptor(namedtuple("Descriptor",
                            "length slot_vector valid_vector buffer_count node_count error sequence")):
    @property
    def value(self):
        return ((self.length & (2 ** 64 - 1))
                | self.slot_vector << 64
                | self.valid_vector << 80
                | (self.buffer_count & 0xFF) << 96
                | (self.node_count & 0xFF) << 104
                | self.error << 112
                | (self.sequence & 0xFF) << 120)


class WalkError(Exception):
    def __init__(self, code):
        super().__init__(ERROR_NAMES[code])
        self.code = code


# metadata walker

class Metadata:
    def __init__(self, data):
        self.data = data

    def read(self, position, layout, header_phase=True):
        size = struct.calcsize(layout)
        if position < 0 or position + size > len(self.data):
            raise WalkError(WALK_RANGE)
        # tables must lie in the rows held before the vectors stream through the ring
        if header_phase and position + size > RING_BYTES:
            raise WalkError(WALK_RANGE)
        return struct.unpack_from(layout, self.data, position)[0]

    def table(self, position):
        return TableView(self, position)


class TableView:
    def __init__(self, metadata, position):
        self.metadata = metadata
        self.position = position
        self.vtable = position - metadata.read(position, "<i")
        self.vtable_size = metadata.read(self.vtable, "<H")

    def field_position(self, slot):
        entry = 4 + 2 * slot
        if entry + 2 > self.vtable_size:
            return None
        offset = self.metadata.read(self.vtable + entry, "<H")
        if offset == 0:
            return None
        return self.position + offset

    def scalar(self, slot, layout, default=0):
        position = self.field_position(slot)
        if position is None:
            return default
        return self.metadata.read(position, layout)

    def reference(self, slot):
        position = self.field_position(slot)
        if position is None:
            return None
        return position + self.metadata.read(position, "<I")

    def present(self, slot):
        return self.field_position(slot) is not None


class Walk:
    def __init__(self):
        self.message_type = OTHER
        self.body_length = None
        self.lost = False
        self.errors = []
        self.length = 0
        self.nodes = []
        self.buffers = []
        self.node_count = 0
        self.buffer_count = 0
        self.dictionary_id = 0
        self.delta = False
        self.bound = False

    @property
    def error(self):
        return self.errors[0] if self.errors else 0


def read_vector(metadata, position):
    if position is None:
        return 0, 0
    count = metadata.read(position, "<I", header_phase=False)
    return count, position + 4


def vector_counts(metadata, batch, walk):
    # both counts are read in one step, so a fault in either leaves both at 0
    try:
        nodes = read_vector(metadata, batch.reference(1))
        buffers = read_vector(metadata, batch.reference(2))
    except WalkError as error:
        walk.errors.append(error.code)
        return None
    return nodes, buffers


def walk_message(data):
    walk = Walk()
    metadata = Metadata(data)

    # message table
    try:
        message = metadata.table(metadata.read(0, "<I"))
        header_type = message.scalar(1, "<B")
        body_length = message.scalar(3, "<q")
    except WalkError as error:
        walk.lost = True
        walk.errors.append(error.code)
        return walk
    if body_length < 0 or body_length >= 2 ** 32 or body_length % 8:
        walk.lost = True
        walk.errors.append(STREAM_LOST)
        return walk
    walk.body_length = body_length

    if header_type not in (SCHEMA, DICTIONARY_BATCH, RECORD_BATCH):
        walk.errors.append(UNSUPPORTED)
        return walk
    walk.message_type = header_type
    if header_type == SCHEMA:
        return walk

    try:
        walk_header(metadata, message, walk)
    except WalkError as error:
        walk.errors.append(error.code)
    return walk


def walk_header(metadata, message, walk):
    header = message.reference(2)
    if header is None:
        raise WalkError(WALK_RANGE)
    header = metadata.table(header)

    if walk.message_type == DICTIONARY_BATCH:
        walk.dictionary_id = header.scalar(0, "<q")
        walk.delta = bool(header.scalar(2, "<B"))
        if not 0 <= walk.dictionary_id < DICTIONARY_IDS:
            walk.errors.append(DICT_ID)
            return
        # the slot is bound here, so later walker errors leave the binding in place
        walk.bound = True
        data = header.reference(1)
        if data is None:
            raise WalkError(WALK_RANGE)
        batch = metadata.table(data)
    else:
        batch = header

    walk.length = batch.scalar(0, "<q")

    # the walker stops at a header fault before it reaches the vector counts
    if batch.present(3):
        walk.errors.append(COMPRESSED)
        return

    counts = vector_counts(metadata, batch, walk)
    if counts is None:
        return
    (node_count, node_start), (buffer_count, buffer_start) = counts
    walk.node_count = node_count
    walk.buffer_count = buffer_count

    # the vectors stream one after the other, and their element faults come
    # in that order, ahead of a count fault found at the second vector
    dictionary = walk.message_type == DICTIONARY_BATCH
    node_position = batch.reference(1)
    buffer_position = batch.reference(2)
    if node_position is None or buffer_position is None:
        buffers_first = node_position is None
    else:
        buffers_first = ((len(metadata.data) <= RING_BYTES and not dictionary)
                         or buffer_position < node_position)
    order = ("buffers", "nodes") if buffers_first else ("nodes", "buffers")

    element_errors = []
    for vector in order:
        if vector == "nodes":
            if node_count > NODE_LIMIT:
                walk.errors += element_errors[:1] + [TOO_MANY]
                return
        elif buffer_count > BUFFER_LIMIT:
            walk.errors += element_errors[:1] + [TOO_MANY]
            return
        elif dictionary and buffer_count != 3:
            walk.errors += element_errors[:1] + [DICT_LAYOUT]
            return
        try:
            if vector == "nodes":
                read_nodes(metadata, node_count, node_start, walk)
            else:
                read_buffers(metadata, buffer_count, buffer_start, walk)
        except WalkError as error:
            walk.errors += element_errors[:1] + [error.code]
            return
        code = node_fault(walk.nodes) if vector == "nodes" else buffer_fault(walk.buffers, walk.body_length)
        if code:
            element_errors.append(code)
    walk.errors += element_errors[:1]


def read_nodes(metadata, count, start, walk):
    for index in range(count):
        position = start + 16 * index
        length = metadata.read(position, "<q", header_phase=False)
        nulls = metadata.read(position + 8, "<q", header_phase=False)
        walk.nodes.append((length, nulls))


def read_buffers(metadata, count, start, walk):
    for index in range(count):
        position = start + 16 * index
        offset = metadata.read(position, "<q", header_phase=False)
        length = metadata.read(position + 8, "<q", header_phase=False)
        walk.buffers.append(Buffer(index, offset, length))


def node_fault(nodes):
    for length, nulls in nodes:
        if nulls < 0 or length < 0 or nulls > length:
            return NODE
    return 0


def buffer_fault(buffers, body_length):
    previous_end = 0
    for buffer in buffers:
        if buffer.offset < 0 or buffer.length < 0:
            return OUT_OF_BOUNDS
        if buffer.offset % 8:
            return MISALIGNED
        if buffer.offset + buffer.length > body_length:
            return OUT_OF_BOUNDS
        if buffer.length == 0:
            continue
        if buffer.offset < previous_end:
            return ORDER
        previous_end = buffer.offset + buffer.length
    return 0


# dictionary store

class Version:
    def __init__(self):
        self.clear()

    def clear(self):
        self.entries = 0
        self.rows = 0
        self.readable = False
        self.open = False
        self.spans = []

    def word_defined(self, index):
        # the bytes of a row after the end of a delta's values are undefined
        return any(start <= 8 * index and 8 * index + 8 <= end for start, end in self.spans)


class DictionaryStore:
    def __init__(self):
        self.values = [bytes(VALUES_ROW_BYTES) for _ in range(DICTIONARY_ROWS)]
        self.offsets = [[0, 0] for _ in range(DICTIONARY_ROWS)]
        self.values_share = [(0, 0)] * DICTIONARY_IDS
        self.offsets_share = [(0, 0)] * DICTIONARY_IDS
        self.versions = {(i, s): Version() for i in range(DICTIONARY_IDS) for s in (0, 1)}

    def values_row(self, dictionary_id, slot, row):
        base, rows = self.values_share[dictionary_id]
        return (base + slot * rows + row) % DICTIONARY_ROWS

    def offsets_row(self, dictionary_id, slot, row):
        base, rows = self.offsets_share[dictionary_id]
        return (base + slot * rows + row) % DICTIONARY_ROWS

    def load(self, dictionary_id, slot, delta, offsets, values):
        version = self.versions[(dictionary_id, slot)]
        entries = len(offsets) - 1
        rows = (len(values) + VALUES_ROW_BYTES - 1) // VALUES_ROW_BYTES
        entry_share = 2 * self.offsets_share[dictionary_id][1]
        row_share = self.values_share[dictionary_id][1]

        if not delta:
            version.clear()
        elif not version.open:
            return DICT_INVALID
        if version.entries + entries > entry_share or version.rows + rows > row_share:
            version.open = False
            return DICT_OVERFLOW

        first_row = version.rows
        for row in range(rows):
            chunk = values[VALUES_ROW_BYTES * row:VALUES_ROW_BYTES * (row + 1)]
            chunk = chunk + bytes(VALUES_ROW_BYTES - len(chunk))
            self.values[self.values_row(dictionary_id, slot, first_row + row)] = chunk

        rebase = VALUES_ROW_BYTES * first_row - offsets[0]
        for index in range(entries):
            entry = version.entries + index
            start = (offsets[index] + rebase) & 0xFFFFFFFF
            end = (offsets[index + 1] + rebase) & 0xFFFFFFFF
            row = self.offsets[self.offsets_row(dictionary_id, slot, entry // 2)]
            row[entry % 2] = start | end << 32

        version.spans.append((VALUES_ROW_BYTES * first_row, VALUES_ROW_BYTES * first_row + len(values)))
        version.entries += entries
        version.rows += rows
        version.readable = True
        version.open = True
        return 0

    def read(self, dictionary_id, slot, kind, index):
        version = self.versions[(dictionary_id, slot)]
        if not version.readable:
            return 1, 0
        if kind == KIND_ENTRY:
            if index >= version.entries:
                return 1, 0
            return 0, self.offsets[self.offsets_row(dictionary_id, slot, index // 2)][index % 2]
        if index >= 2 * version.rows:
            return 1, 0
        row = self.values[self.values_row(dictionary_id, slot, index // 2)]
        return 0, int.from_bytes(row[8 * (index % 2):8 * (index % 2) + 8], "little")


# the block

class Ipcd:
    def __init__(self, apb_writes=()):
        self.irq_enable = 0
        self.error_status = 0
        self.error_code = 0
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.region_base = [0] * REGIONS
        self.region_size = [0] * REGIONS
        self.region_offset = [0] * REGIONS
        self.store = DictionaryStore()
        self.current_slot = [0] * DICTIONARY_IDS
        self.message_index = 0
        self.sequence = 0
        self.writes = []
        self.bursts = []
        self.descriptors = []
        self.beats = []
        self.log = []
        for address, data in apb_writes:
            if self.apb_write(address, data):
                raise ValueError("configuration write to unmapped address 0x%03x" % address)

    # registers

    def apb_mapped(self, address):
        address &= 0xFFC
        return (address <= ADDRESS_REJECTED or 0x100 <= address < 0x180
                or 0x800 <= address < 0x800 + 16 * REGIONS)

    def apb_write(self, address, data):
        # returns pslverr, and a write to a read-only register is ignored
        if not self.apb_mapped(address):
            return 1
        address &= 0xFFC
        if address == ADDRESS_IRQ_ENABLE:
            self.irq_enable = data & 1
        elif address == ADDRESS_ERROR_STATUS:
            self.error_status &= ~data & 0xFFFE
        elif 0x100 <= address < 0x180:
            dictionary_id = (address - 0x100) // 8
            share = (data & 0xFF, data >> 8 & 0xFF)
            if address % 8 == 0:
                self.store.values_share[dictionary_id] = share
            else:
                self.store.offsets_share[dictionary_id] = share
        elif 0x800 <= address:
            region = (address - 0x800) // 16
            field = REGION_FIELDS[(address % 16) // 4]
            if field == "base_low":
                high = self.region_base[region] & ~0xFFFFFFFF
                self.region_base[region] = high | (data & 0xFFFFFFC0)
            elif field == "base_high":
                low = self.region_base[region] & 0xFFFFFFFF
                self.region_base[region] = (data & 0xFFFF) << 32 | low
            elif field == "size":
                self.region_size[region] = data >> 6
            else:
                self.region_offset[region] = data >> 6
        return 0

    def apb_read(self, address):
        if not self.apb_mapped(address):
            return 0
        address &= 0xFFC
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_IRQ_ENABLE:
            return self.irq_enable
        if address == ADDRESS_ERROR_STATUS:
            return self.error_status
        if address == ADDRESS_ERROR_CODE:
            return self.error_code
        if address in COUNTER_ADDRESSES:
            return self.counters[COUNTER_ADDRESSES[address]] & 0xFFFFFFFF
        if 0x100 <= address < 0x180:
            dictionary_id = (address - 0x100) // 8
            shares = self.store.values_share if address % 8 == 0 else self.store.offsets_share
            base, rows = shares[dictionary_id]
            return base | rows << 8
        region = (address - 0x800) // 16
        field = REGION_FIELDS[(address % 16) // 4]
        if field == "base_low":
            return self.region_base[region] & 0xFFFFFFC0
        if field == "base_high":
            return self.region_base[region] >> 32
        if field == "size":
            return self.region_size[region] << 6 & 0xFFFFFFFF
        return self.region_offset[region] << 6 & 0xFFFFFFFF

    @property
    def irq(self):
        return int(bool(self.error_status) and self.irq_enable)

    def record_error(self, code, message):
        if not self.error_status:
            self.error_code = code | (message & 0xFFFFFF) << 8
        self.error_status |= 1 << code

    def dictionary_read(self, dictionary_id, slot, kind, index):
        return self.store.read(dictionary_id, slot, kind, index)

    # stream

    def run(self, stream):
        if isinstance(stream, (bytes, bytearray)):
            beats = to_beats([bytes(stream)])
        elif stream and isinstance(stream[0], (bytes, bytearray)):
            beats = to_beats([bytes(part) for part in stream])
        else:
            beats = list(stream)

        current = []
        first_beat = 0
        for index, beat in enumerate(beats):
            kept = beat.keep.bit_length()
            assert beat.keep == (1 << kept) - 1
            if kept < BEAT_BYTES:
                assert beat.last
            current.append(beat.data[:kept])
            if beat.last:
                flags = self.frame(b"".join(current))
                for offset in range(len(current)):
                    self.beats.append(beats[first_beat + offset]._replace(flags=flags.get(offset, 0)))
                current = []
                first_beat = index + 1
        assert not current, "stream without tlast"
        return self

    def frame(self, data):
        flags = {}
        position = 0
        while position < len(data):
            if position + 8 > len(data):
                self.lose(self.message_index)
                break
            marker, meta_length = struct.unpack_from("<Ii", data, position)
            if marker != CONTINUATION:
                self.lose(self.message_index)
                break
            if meta_length == 0:
                break
            # the framer's length field holds 14 bits, so a longer message is never announced
            if meta_length < 0 or meta_length % 8 or meta_length >= METADATA_LIMIT:
                self.lose(self.message_index)
                break

            # announced once the prefix is in, even if the stream ends inside the message
            index = self.message_index
            self.message_index += 1
            self.counters["messages"] += 1

            # a message cut by tlast is completed with zero bytes and walked as it stands
            body_start = position + 8 + meta_length
            metadata = data[position + 8:body_start].ljust(meta_length, b"\0")
            walk = walk_message(metadata)
            if walk.lost:
                self.lose(index, walk.error)
                break

            body_end = body_start + walk.body_length
            if body_end > len(data):
                self.cut(walk, data[body_start:body_end].ljust(walk.body_length, b"\0"), index)
                break
            if walk.body_length:
                for beat in range(body_start // BEAT_BYTES, (body_end - 1) // BEAT_BYTES + 1):
                    flags[beat] = flags.get(beat, 0) | 1
                flags[(body_end - 1) // BEAT_BYTES] |= 2

            self.handle(walk, data[body_start:body_end], index)
            position = body_end
        return flags

    def lose(self, index, error=0):
        # the framer cannot find the next message, so it discards to tlast
        self.record_error(STREAM_LOST, index)
        self.log.append((index, "lost", STREAM_LOST))
        if error:
            self.finish_message(error, index)

    def cut(self, walk, body, index):
        # the cut records STREAM_LOST once, and the message then ends as one that the walker rejected
        self.lose(index)
        if walk.message_type == RECORD_BATCH:
            self.record_batch(walk, body, index, STREAM_LOST)
        elif walk.message_type == DICTIONARY_BATCH:
            self.dictionary_batch(walk, body, index, STREAM_LOST)
        else:
            # a cut Schema counts, because its walk reads the header type
            if walk.message_type == SCHEMA:
                self.counters["schemas"] += 1
            self.finish_message(STREAM_LOST, index)

    def finish_message(self, error, index):
        self.counters["rejected"] += 1
        self.record_error(error, index)

    def handle(self, walk, body, index):
        if walk.message_type == SCHEMA:
            self.counters["schemas"] += 1
            self.log.append((index, "schema", 0))
        elif walk.message_type == RECORD_BATCH:
            self.record_batch(walk, body, index)
        elif walk.message_type == DICTIONARY_BATCH:
            self.dictionary_batch(walk, body, index)
        else:
            self.finish_message(walk.error, index)
            self.log.append((index, "other", walk.error))

    def record_batch(self, walk, body, index, cut_error=0):
        slot_vector = sum(slot << i for i, slot in enumerate(self.current_slot))
        error = cut_error or walk.error
        if not error:
            error = self.scatter(walk, body, index)
        else:
            self.rejected_writes(walk, body, index)

        valid_vector = 0
        for dictionary_id in range(DICTIONARY_IDS):
            if self.store.versions[(dictionary_id, self.current_slot[dictionary_id])].open:
                valid_vector |= 1 << dictionary_id
        self.descriptors.append(Descriptor(walk.length, slot_vector, valid_vector,
                                           walk.buffer_count, walk.node_count, error,
                                           self.sequence))
        self.sequence += 1
        self.counters["record_batches"] += 1
        if error:
            self.finish_message(error, index)
        self.log.append((index, "record_batch", error))

    def scatter(self, walk, body, index):
        error = 0
        first_write = len(self.writes)
        for buffer in walk.buffers:
            if buffer.length == 0:
                continue
            region = buffer.index
            lines = lines_of(buffer.length)
            if self.region_offset[region] + lines > self.region_size[region]:
                error = error or REGION_LIMIT
                continue
            address = self.region_base[region] + self.region_offset[region] * LINE_BYTES
            self.region_offset[region] += lines
            self.write_buffer(index, address, body[buffer.offset:buffer.offset + buffer.length])
        if len(self.writes) > first_write:
            self.writes[-1] = self.writes[-1]._replace(last=True)
        return error

    def rejected_writes(self, walk, body, index):
        # the block writes a batch's buffers ahead of the checks that reject
        # it, except those that fail their own checks, and then restores the
        # write offsets, so the writes land above them
        saved = list(self.region_offset)
        previous_end = 0
        first_write = len(self.writes)
        for buffer in walk.buffers:
            if not (0 < buffer.length < 2 ** 32 and 0 <= buffer.offset < 2 ** 32 and buffer.offset % 8 == 0):
                continue
            if buffer.offset + buffer.length > walk.body_length or buffer.offset < previous_end:
                continue
            previous_end = buffer.offset + buffer.length
            region = buffer.index
            lines = lines_of(buffer.length)
            if self.region_offset[region] + lines > self.region_size[region]:
                continue
            address = self.region_base[region] + self.region_offset[region] * LINE_BYTES
            self.region_offset[region] += lines
            self.write_buffer(index, address, body[buffer.offset:buffer.offset + buffer.length])
        if len(self.writes) > first_write:
            self.writes[-1] = self.writes[-1]._replace(last=True)
        self.region_offset = saved

    def write_buffer(self, index, address, data):
        for line in range(lines_of(len(data))):
            chunk = data[LINE_BYTES * line:LINE_BYTES * (line + 1)]
            strobe = (1 << len(chunk)) - 1
            beat_address = (address + LINE_BYTES * line) & ADDRESS_MASK
            if line == 0 or beat_address % BURST_BOUNDARY == 0:
                self.bursts.append(Burst(index, beat_address, 0))
            self.bursts[-1] = self.bursts[-1]._replace(beats=self.bursts[-1].beats + 1)
            self.writes.append(WriteBeat(index, False, beat_address, strobe,
                                         chunk + bytes(LINE_BYTES - len(chunk))))

    def dictionary_batch(self, walk, body, index, cut_error=0):
        # a cut batch records no code of its own
        error = cut_error or walk.error
        if walk.bound:
            dictionary_id = walk.dictionary_id
            if not walk.delta:
                self.current_slot[dictionary_id] ^= 1
            slot = self.current_slot[dictionary_id]
            version = self.store.versions[(dictionary_id, slot)]
            if error and walk.delta:
                version.open = False
            elif error:
                version.clear()
            else:
                offsets_buffer = walk.buffers[1]
                values_buffer = walk.buffers[2]
                raw = body[offsets_buffer.offset:offsets_buffer.offset + offsets_buffer.length]
                offsets = [value for (value,) in struct.iter_unpack("<i", raw[:len(raw) // 4 * 4])]
                if not offsets:
                    offsets = [0]
                values = body[values_buffer.offset:values_buffer.offset + values_buffer.length]
                error = self.store.load(dictionary_id, slot, walk.delta, offsets, values)
        if error:
            self.finish_message(error, index)
        else:
            self.counters["dictionary_batches"] += 1
        self.log.append((index, "dictionary_batch", error))
